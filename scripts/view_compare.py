#!/usr/bin/env python3
"""Tile ports timed by the tile's view against flat timing."""

import argparse
import collections
import re
import sys


def read_mean(path):
    """Return the mean register clock arrival that a session printed."""
    for line in open(path):
        match = re.search(r"compare: mean clock arrival (-?[0-9.]+) ps", line)
        if match:
            return float(match.group(1))
    sys.exit("view_compare FAIL: no mean clock arrival in %s" % path)


def read_ports(path):
    """Return each port's direction and worst setup and hold paths."""
    ports = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            sys.exit("view_compare FAIL: %s line %d has %d fields" % (path, number, len(fields)))
        ports[fields[0]] = fields[1:]
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with CORNER_flat and CORNER_view results")
    args = parser.parse_args()

    for corner in ("SS", "FF"):
        flat = read_ports("%s/%s_flat.tsv" % (args.folder, corner))
        view = read_ports("%s/%s_view.tsv" % (args.folder, corner))
        flat_mean = read_mean("%s/%s_flat.log" % (args.folder, corner))
        view_mean = read_mean("%s/%s_view.log" % (args.folder, corner))
        if set(flat) != set(view):
            sys.exit("view_compare FAIL: %s, the two sessions timed different ports" % corner)
        print("%s: mean register clock arrival %.1f ps flat, %.1f ps with the view" % (corner, flat_mean, view_mean))

        # Group the bits of each bus
        groups = collections.defaultdict(list)
        for name in flat:
            groups[re.sub(r"\[\d+\]$", "", name)].append(name)

        # Print the worst slack of each group and the spread of view minus flat
        print("%-14s %-6s %4s %9s %9s %15s %9s %9s %15s  %s" % (
            "port", "dir", "bits", "setup", "view", "view-flat", "hold", "view", "view-flat", "between"))
        for group in sorted(groups):
            rows = []
            for name in groups[group]:
                direction, flat_start, flat_end, flat_setup, _, _, flat_hold = flat[name]
                _, _, _, view_setup, _, _, view_hold = view[name]
                if not flat_setup or not view_setup:
                    continue
                rows.append((direction, float(flat_setup), float(view_setup), float(flat_hold), float(view_hold),
                             "/" in flat_start and "/" in flat_end))
            if not rows:
                print("%-14s untimed in this mode" % group)
                continue
            setup_diff = [row[2] - row[1] for row in rows]
            hold_diff = [row[4] - row[3] for row in rows]
            start = "registers" if rows[0][5] else "a top port"
            print("%-14s %-6s %4d %9.1f %9.1f %7.1f..%6.1f %9.1f %9.1f %7.1f..%6.1f  %s" % (
                group, rows[0][0], len(rows), min(row[1] for row in rows), min(row[2] for row in rows),
                min(setup_diff), max(setup_diff), min(row[3] for row in rows), min(row[4] for row in rows),
                min(hold_diff), max(hold_diff), start))
        print()


if __name__ == "__main__":
    main()
