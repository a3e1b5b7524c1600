#!/usr/bin/env python3
"""Pin positions of a routed level, by port group, as a reStructuredText table."""

import argparse
import re
import sys
from collections import OrderedDict

from doc_splice import splice

PIN = re.compile(r"^    - (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+).*?\+ LAYER (\w+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;",
                 re.S | re.M)


def group_of(name):
    """Return the port group of a port name: its bus, and for candidate links the tile."""
    base = re.sub(r"\[\d+\]$", "", name.replace("\\", ""))
    link = re.match(r"cand(\d)_", base)
    if link:
        return "cand%s_*" % link.group(1)
    for prefix in ("src_", "dec_", "above_rd_", "above_wr_", "ahb_h"):
        if base.startswith(prefix):
            return prefix + "*"
    return base


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--title", default="Pin positions")
    parser.add_argument("--splice", help="replace the text between the pin table markers of this document")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;\n(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit("pin_table: no PINS section in %s" % args.def_file)
    groups = OrderedDict()
    for entry in section.group(1).split(";\n"):
        if "+ SPECIAL" in entry:
            continue
        match = PIN.search(entry.rstrip() + " ;")
        if not match:
            if "+ USE SIGNAL" in entry:
                sys.exit("pin_table: unread pin %r" % entry[:80])
            continue
        name, direction, layer, x, y, _ = match.groups()
        x, y = float(x) / units, float(y) / units
        edge = ("west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else
                "south" if y <= die[1] + 1 else "north" if y >= die[3] - 1 else "inside")
        if edge == "inside":
            sys.exit("pin_table: %s lies off the die edges" % name)
        group = groups.setdefault(group_of(name), {"edges": set(), "layers": set(), "along": [], "count": 0})
        group["edges"].add(edge)
        group["layers"].add(layer)
        group["along"].append(x if edge in ("north", "south") else y)
        group["count"] += 1
    if not groups:
        sys.exit("pin_table: no signal pins in %s" % args.def_file)

    lines = [".. list-table:: %s (die %.2f x %.2f um)" % (args.title, die[2] - die[0], die[3] - die[1]),
             "   :header-rows: 1", "",
             "   * - Ports\n     - Pins\n     - Edge\n     - Layer\n     - From (um)\n     - To (um)"]
    for name, group in groups.items():
        lines.append("   * - ``%s``\n     - %d\n     - %s\n     - %s\n     - %.2f\n     - %.2f" % (
            name, group["count"], ", ".join(sorted(group["edges"])), ", ".join(sorted(group["layers"])),
            min(group["along"]), max(group["along"])))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.splice:
        splice(args.splice, "pin_table", text, ".. pin table begins\n", ".. pin table ends\n")
        print("pin_table: rewrote the table of %s" % args.splice, file=sys.stderr)
    print("pin_table: %d pins in %d groups" % (sum(g["count"] for g in groups.values()), len(groups)), file=sys.stderr)


if __name__ == "__main__":
    main()
