#!/usr/bin/env python3
"""Draw a static IR drop map from a sign-off voltage file."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off IR run")
    parser.add_argument("output", help="picture to write, as PPM")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the voltage itself")
    parser.add_argument("--bin", type=float, default=2.0, help="size of a map cell in um")
    parser.add_argument("--scale", type=float, default=5.0, help="drop in percent of the supply drawn as full red")
    args = parser.parse_args()

    # Read the worst drop in each map cell
    worst = {}
    width = height = 0.0
    rows = 0
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            percent = 100.0 * drop / args.supply
            key = (int(x / args.bin), int(y / args.bin))
            worst[key] = max(worst.get(key, 0.0), percent)
            width = max(width, x)
            height = max(height, y)
            rows += 1
    if rows == 0:
        sys.exit("ir_map: no rows in %s" % args.voltages)

    # Write black where nothing is connected, blue to red with the drop
    columns = int(width / args.bin) + 1
    lines = int(height / args.bin) + 1
    with open(args.output, "w") as out:
        out.write("P3\n%d %d\n255\n" % (columns, lines))
        for line in range(lines - 1, -1, -1):
            pixels = []
            for column in range(columns):
                if (column, line) not in worst:
                    pixels.append("0 0 0")
                    continue
                level = min(1.0, worst[(column, line)] / args.scale)
                pixels.append("%d %d %d" % (int(255 * level), 0, int(255 * (1 - level))))
            out.write(" ".join(pixels) + "\n")
    print("ir_map: %d points, worst %.2f%%, %d x %d cells of %.1f um, full red at %.1f%%"
          % (rows, max(worst.values()), columns, lines, args.bin, args.scale))


if __name__ == "__main__":
    main()
