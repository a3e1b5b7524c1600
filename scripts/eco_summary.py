#!/usr/bin/env python3
"""What a metal change altered in a routed DEF, and its sign-off verdict."""

import argparse
import collections
import json
import os
import sys


def say(text):
    print("eco: " + text, flush=True)


def read_def(path):
    """Give the components and the nets, each with its pins and wire segments, of a DEF."""
    if not os.path.isfile(path):
        raise SystemExit("eco: FAIL no DEF %s" % path)
    say("reading %s" % path)
    components = {}
    nets = {}
    section = None
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            components[words[1]] = " ".join(words[2:])
        elif section == "NETS":
            if words[0] == "-":
                pins = []
                index = 2
                while index + 3 < len(words) and words[index] == "(":
                    pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
                    index += 4
                current = {"pins": tuple(sorted(pins)), "segments": []}
                nets[words[1]] = current
            elif words[:2] == ["+", "ROUTED"] or words[0] == "NEW":
                segment = words[2:] if words[0] == "+" else words[1:]
                current["segments"].append(" ".join(word for word in segment if word != ";"))
            elif words[0] == "(" and not current["segments"]:
                pins = list(current["pins"])
                for index in range(0, len(words) - 3, 4):
                    if words[index] == "(":
                        pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
                current["pins"] = tuple(sorted(pins))
    if not components or not nets:
        raise SystemExit("eco: FAIL %s has no components or no nets" % path)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--report", help="sign-off report.json of the final layout")
    parser.add_argument("--checks", default="frozen,drc,lvs")
    args = parser.parse_args()

    start_components, start_nets = read_def(args.start)
    final_components, final_nets = read_def(args.final)

    # Compare cells and nets
    cells_changed = [name for name in set(start_components) | set(final_components)
                     if start_components.get(name) != final_components.get(name)]
    rewired = []
    rerouted = []
    removed = 0
    added = 0
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, {"pins": (), "segments": []})
        after = final_nets.get(name, {"pins": (), "segments": []})
        if before["pins"] != after["pins"]:
            rewired.append(name)
        old = collections.Counter(before["segments"])
        new = collections.Counter(after["segments"])
        if old != new:
            rerouted.append(name)
            removed += sum((old - new).values())
            added += sum((new - old).values())
    say("%d cells added, removed, moved or resized" % len(cells_changed))
    for name in cells_changed[:5]:
        say("  cell %s: %s -> %s" % (name, start_components.get(name), final_components.get(name)))
    say("%d nets rewired: %s" % (len(rewired), " ".join(rewired[:5])))
    for name in rewired[:5]:
        before = set(start_nets.get(name, {"pins": ()})["pins"])
        after = set(final_nets.get(name, {"pins": ()})["pins"])
        say("  %s: off %s, on %s" % (name, " ".join("%s/%s" % pin for pin in sorted(before - after)) or "nothing",
                                     " ".join("%s/%s" % pin for pin in sorted(after - before)) or "nothing"))
    say("%d nets rerouted, %d wire and via segments removed and %d added: %s"
        % (len(rerouted), removed, added, " ".join(rerouted[:5])))
    status = 0 if not cells_changed else 1

    # Read the verdicts of the checks that judge the change
    if args.report:
        if not os.path.isfile(args.report):
            say("FAIL no sign-off report %s" % args.report)
            return 1
        report = json.load(open(args.report))
        for name in args.checks.split(","):
            check = report.get("checks", {}).get(name)
            if check is None:
                say("FAIL %s: not in %s" % (name, args.report))
                status = 1
                continue
            figures = ", ".join("%s %s" % (key, value.get("value")) for key, value in check.get("figures", {}).items())
            say("%s %s: %s" % (check["status"].upper(), name, figures or "no figures"))
            for item in check.get("items", []):
                say("  %s %s: %s" % (item["status"], item["name"], item.get("text", "")))
            if check["status"] != "pass":
                status = 1
        say("sign-off verdict %s" % report.get("verdict"))
    say("PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
