#!/usr/bin/env python3
"""What a metal change altered in a routed DEF, and its sign-off verdict."""

import argparse
import json
import os
import sys

from layout_db import Changes, Failure, Layout, level_library


def say(text):
    print("eco: " + text, flush=True)


def describe(layout, name):
    component = layout.components.get(name)
    if component is None:
        return "none"
    return "%s %s at (%.3f, %.3f) %s" % (component.master, component.status, component.x, component.y,
                                         component.orient)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--report", help="sign-off report.json of the final layout")
    parser.add_argument("--checks", default="frozen,drc,lvs")
    parser.add_argument("--tile-lef", default="build/mde_tile/mde_tile.lef")
    args = parser.parse_args()

    # Read both layouts with their routing
    try:
        library = level_library("mde_top", say, args.tile_lef)
        start = Layout(library, args.start, say, routes=True)
        final = Layout(library, args.final, say, routes=True)
    except Failure as failure:
        say("FAIL %s" % failure)
        return 1

    # Compare cells and nets
    changes = Changes(start, final)
    say("%d cells added, removed, moved or resized" % len(changes.cells))
    for name in changes.cells[:5]:
        say("  cell %s: %s -> %s" % (name, describe(start, name), describe(final, name)))
    say("%d nets rewired: %s" % (len(changes.rewired), " ".join(changes.rewired[:5])))
    for name in changes.rewired[:5]:
        off, on = changes.moved_pins(name)
        say("  %s: off %s, on %s" % (name, " ".join(off) or "nothing", " ".join(on) or "nothing"))
    say("%d nets rerouted, %d wire and via segments removed and %d added: %s"
        % (len(changes.rerouted), changes.removed, changes.added, " ".join(changes.rerouted[:5])))
    status = 0 if not changes.cells else 1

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
