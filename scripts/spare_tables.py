#!/usr/bin/env python3
"""Spare cluster and revision pair tables from the spare-cell reports."""

import argparse
import re
import sys
import textwrap

from doc_splice import splice

CLUSTER = re.compile(r"^spares: (\S+)\s+(.+?)\s+(\d+)\s+\(\s*(-?[\d.]+), (-?[\d.]+)\)\s+(\d+)\s+([\d.]+) um\s+\S+$")
PAIR_PLACE = re.compile(r"^spares: (\S+\.g_revision\[(\d+)\]\S*)\s+\d+\s+\((-?[\d.]+), (-?[\d.]+)\)\s+\((-?[\d.]+), (-?[\d.]+)\)$")
PAIR_LOAD = re.compile(r"^spares: (\S+\.g_revision\[(\d+)\]\S*)\s+\d+ (u_high/H|u_low/L)\s+(\S+)/(\S+) \((\S+)\)\s+([\d.]+) um\s")
RULE = re.compile(r"^spares: (PASS|FAIL) (\w+):")
VERDICT = re.compile(r"^spares: (mde_tile|mde_top) (PASS|FAIL)")
SIZED = re.compile(r"^spares:   sized up: (\S+) is (\S+)$")
READ = re.compile(r"^spares: revision pairs read MAJOR (\d+), MINOR (\d+) \((0x[0-9A-F]+)\)$")


def read_report(path):
    """Parse one level's report into its clusters, pairs, rules and sized flops."""
    report = {"clusters": [], "places": {}, "loads": {}, "rules": [], "sized": [], "verdict": None, "read": None,
              "reach": None}
    in_clusters = False
    for line in open(path):
        line = line.rstrip("\n")
        if re.match(r"^spares: cluster\s+unit\s+registers", line):
            in_clusters = True
            continue
        if in_clusters:
            match = CLUSTER.match(line)
            if match:
                name, unit, _, x, y, _, distance = match.groups()
                report["clusters"].append((name, unit.strip(), float(x), float(y), float(distance)))
                continue
            in_clusters = False
        match = PAIR_PLACE.match(line)
        if match:
            report["places"][int(match.group(2))] = tuple(float(value) for value in match.groups()[2:])
        match = PAIR_LOAD.match(line)
        if match:
            report["loads"].setdefault(int(match.group(2)), []).append(match.groups()[2:])
        match = RULE.match(line)
        if match:
            report["rules"].append(match.groups())
            reach = re.search(r"\(limit ([\d.]+) um\)", line)
            if match.group(2) == "distance" and reach:
                report["reach"] = float(reach.group(1))
        match = SIZED.match(line)
        if match:
            report["sized"].append(match.groups())
        match = VERDICT.match(line)
        if match:
            report["verdict"] = match.group(2)
        match = READ.match(line)
        if match:
            report["read"] = match.groups()
    if report["verdict"] is None:
        sys.exit("spare_tables: %s has no verdict line" % path)
    if report["reach"] is None:
        sys.exit("spare_tables: %s gives no distance limit" % path)
    if not report["clusters"]:
        sys.exit("spare_tables: %s lists no clusters" % path)
    return report


def unit_text(unit):
    """Turn a report's unit label into the table's words."""
    unit = re.sub(r" \(.*\)$", "", unit)
    unit = re.sub(r"\b(dec|ahb)_\* ports", r"``\1_*`` ports", unit)
    match = re.match(r"^u_(\w+)\*$", unit)
    return "``%s``" % match.group(1) if match else unit


def row(cells):
    return "   * - " + "\n     - ".join(cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="report of make spare-cells-tile")
    parser.add_argument("--top", required=True, help="report of make spare-cells-top")
    parser.add_argument("--run", required=True, help="the run that made the layouts, such as \"run 53\"")
    parser.add_argument("--splice", help="replace the text between the spare table markers of this document")
    args = parser.parse_args()

    levels = {"mde_tile": read_report(args.tile), "mde_top": read_report(args.top)}
    top = levels["mde_top"]
    if top["read"] is None:
        sys.exit("spare_tables: %s gives no word read from the revision pairs" % args.top)
    if sorted(top["places"]) != list(range(16)) or sorted(top["loads"]) != list(range(16)):
        sys.exit("spare_tables: the top's report gives %d pair places and %d pair loads, not 16"
                 % (len(top["places"]), len(top["loads"])))

    # Sum up both reports
    farthest = {level: max(cluster[4] for cluster in report["clusters"]) for level, report in levels.items()}
    verdicts = ", ".join("%s %s with %d rules" % (level, report["verdict"], len(report["rules"]))
                         for level, report in levels.items())
    text = ["The tables below are from both reports on the layouts of %s (%s). The centre is the" % (args.run, verdicts),
            "middle of a cluster's 23 cells, and the distance is from that centre to the nearest register",
            "of its unit. Every tile cluster lies within %.2f um of its unit (limit %g um) and every top"
            % (farthest["mde_tile"], levels["mde_tile"]["reach"]),
            "cluster within %.2f um (limit %g um)." % (farthest["mde_top"], levels["mde_top"]["reach"])]
    sized = [(level, name, master) for level, report in levels.items() for name, master in report["sized"]]
    if sized:
        names = ["``%s`` to ``%s``" % (name, master) for _, name, master in sized]
        text[-1] += " Repair sized up %s." % (names[0] if len(names) == 1 else
                                               ", ".join(names[:-1]) + " and " + names[-1])
    lines = textwrap.wrap(" ".join(text), 76, break_on_hyphens=False) + ["",
             ".. list-table:: Spare clusters of %s, from make spare-cells-tile and make spare-cells-top" % args.run,
             "   :header-rows: 1", "",
             row(["Level", "Cluster", "Unit", "Centre (um)", "Distance (um)"])]
    for level, report in levels.items():
        for name, unit, x, y, distance in report["clusters"]:
            lines.append(row(["``%s``" % level, "``%s``" % name, unit_text(unit), "%.2f, %.2f" % (x, y),
                              "%.2f" % distance]))

    # List the pairs of the top
    lines += ["", ".. list-table:: Revision tie pairs of %s, from make spare-cells-top" % args.run,
              "   :header-rows: 1", "",
              row(["Bit", "Field", "TIEHI at (um)", "TIELO at (um)", "Connected", "Load", "Gap (um)"])]
    for bit in range(16):
        high_x, high_y, low_x, low_y = top["places"][bit]
        loads = top["loads"][bit]
        connected = sorted(set(load[0] for load in loads))
        cells = sorted(set(load[1] for load in loads))
        if len(connected) != 1 or len(cells) != 1:
            sys.exit("spare_tables: bit %d drives %d loads from %d outputs, not one from one"
                     % (bit, len(cells), len(connected)))
        pins = ", ".join(load[2] for load in loads)
        master = loads[0][3]
        field = "MINOR[%d]" % bit if bit < 8 else "MAJOR[%d]" % (bit - 8)
        lines.append(row(["%d" % bit, "``%s``" % field, "%.3f, %.3f" % (high_x, high_y), "%.3f, %.3f" % (low_x, low_y),
                          "``%s``" % connected[0], "``%s`` %s (%s)" % (cells[0], pins, master),
                          "%.2f" % max(float(load[4]) for load in loads)]))
    lines += ["", "The pairs read ``MAJOR`` %s and ``MINOR`` %s (%s)." % top["read"]]
    output = "\n".join(lines) + "\n"
    print(output, end="")

    if args.splice:
        splice(args.splice, "spare_tables", output, ".. spare tables begin\n", ".. spare tables end\n")
        print("spare_tables: rewrote the tables of %s" % args.splice, file=sys.stderr)


if __name__ == "__main__":
    main()
