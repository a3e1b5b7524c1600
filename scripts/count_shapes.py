#!/usr/bin/env python3
"""Count the routed shapes of a DEF and the obstructions of its macros."""

import argparse
import collections
import re


def count_def(path):
    """Count wire segments and vias by layer, for signal and supply nets."""
    counts = collections.Counter()
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS"):
            section = "signal" if words[0] == "NETS" else "supply"
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
            section = None
            continue
        if section is None:
            continue
        match = re.search(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(M\d+|Pad)\b(.*)", line)
        if not match:
            continue
        layer, rest = match.groups()
        points = len(re.findall(r"\(", rest))
        vias = re.findall(r"\)\s+([A-Za-z]\w*)", rest)
        if points > 1:
            counts[(section, "wire", layer)] += points - 1
        for via in vias:
            counts[(section, "via", via)] += 1
    return counts


def count_lef(path):
    """Count each macro's obstruction rectangles."""
    counts = collections.Counter()
    macro = None
    in_obs = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] in ("RECT", "POLYGON") and in_obs:
            counts[macro] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="macro abstracts")
    args = parser.parse_args()

    # Report the routed shapes
    counts = count_def(args.def_file)
    print("shapes of %s" % args.def_file)
    for key in sorted(counts):
        print("  %-7s %-5s %-18s %9d" % (key[0], key[1], key[2], counts[key]))
    for section in ("signal", "supply"):
        for kind in ("wire", "via"):
            total = sum(value for key, value in counts.items() if key[0] == section and key[1] == kind)
            print("  %-7s %-5s %-18s %9d" % (section, kind, "all", total))

    # Report the obstructions of every macro placed in the DEF
    placed = collections.Counter(re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED)", open(args.def_file).read(), re.M))
    for lef in args.lef:
        for macro, rectangles in sorted(count_lef(lef).items()):
            if placed[macro]:
                print("  obstructions of %s: %d rectangles, %d placed, %d in all"
                      % (macro, rectangles, placed[macro], rectangles * placed[macro]))


if __name__ == "__main__":
    main()
