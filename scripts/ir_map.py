#!/usr/bin/env python3
"""Draw a static IR drop map from a sign-off voltage file."""

import argparse
import csv
import os
import sys

# Colours from no drop to the full-scale drop
RAMP = [(0.0, (20, 30, 160)), (0.25, (0, 120, 255)), (0.5, (0, 200, 110)), (0.75, (250, 210, 0)), (1.0, (230, 0, 0))]
EMPTY = (0, 0, 0)
MARK = (255, 255, 255)
TEXT = (0, 0, 0)
PAPER = (255, 255, 255)


class Failure(Exception):
    pass


def colour(level):
    level = min(1.0, max(0.0, level))
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if level <= high:
            part = (level - low) / (high - low)
            return tuple(int(round(a + (b - a) * part)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def rgb_word(rgb):
    return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]


def read_points(path, supply, ground):
    """Return (instance, x, y, drop in % of the supply) for each row of a voltage file."""
    if not os.path.isfile(path):
        raise Failure("no voltage file %s" % path)
    points = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise Failure("%s:%d: unread row %r" % (path, number, row))
            drop = volts if ground else supply - volts
            name = row.get("Instance", "").replace("\\", "")
            points.append((name, x, y, 100.0 * drop / supply))
    if not points:
        raise Failure("no rows in %s" % path)
    return points


def bin_points(points, size):
    """Return the worst drop in each map cell, and the count of columns and lines."""
    worst = {}
    width = height = 0.0
    for name, x, y, percent in points:
        # Rails sit on multiples of the row height, so round before cutting
        key = (int(x / size + 1e-6), int(y / size + 1e-6))
        worst[key] = max(worst.get(key, 0.0), percent)
        width = max(width, x)
        height = max(height, y)
    return worst, int(width / size + 1e-6) + 1, int(height / size + 1e-6) + 1


def write_ppm(path, worst, columns, lines, scale):
    with open(path, "w") as out:
        out.write("P3\n%d %d\n255\n" % (columns, lines))
        for line in range(lines - 1, -1, -1):
            pixels = []
            for column in range(columns):
                rgb = colour(worst[(column, line)] / scale) if (column, line) in worst else EMPTY
                pixels.append("%d %d %d" % rgb)
            out.write(" ".join(pixels) + "\n")


def worst_of(points, names=None):
    """Return the row of the worst drop, among the instances named if a set is given."""
    chosen = None
    for point in points:
        if names is not None and point[0] not in names:
            continue
        if chosen is None or point[3] > chosen[3]:
            chosen = point
    return chosen


def netlist_cells(netlist, module, clocks):
    """Return the clock cells and the logic cells of a level, as scripts/ir_sum.py finds them."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import ir_sum
    try:
        clock, cells = ir_sum.clock_cells(netlist, module, clocks)
    except ir_sum.Failure as failure:
        raise Failure(str(failure))
    logic = {name for name, master in cells.items() if not ir_sum.PHYSICAL_CELL.match(master)}
    return clock, logic


def write_png(path, args, worst, columns, lines, marks):
    import klayout.db as db
    import klayout.lay as lay

    size = args.bin
    width = columns * size
    height = lines * size
    um = size / args.pixel
    line = 16 * um
    bottom = -(6.0 + 1.3 * len(marks)) * line
    letter = 8 * um
    right = width

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("map")
    view = lay.LayoutView()
    view.show_layout(layout, False)
    for key, value in (("background-color", "#%02x%02x%02x" % PAPER), ("grid-visible", "false"),
                       ("text-visible", "true"), ("text-lazy-rendering", "false"), ("text-font", "0"),
                       ("apply-text-trans", "false")):
        view.set_config(key, value)

    # Fill the map and the colour bar, one image each
    def image(pixels_wide, pixels_high, pixel_of, left, base, step_x, step_y):
        red, green, blue = [], [], []
        for y in range(pixels_high):
            for x in range(pixels_wide):
                rgb = pixel_of(x, y)
                red.append(float(rgb[0]))
                green.append(float(rgb[1]))
                blue.append(float(rgb[2]))
        picture = lay.Image(pixels_wide, pixels_high, db.DCplxTrans(), red, green, blue)
        picture.min_value = 0.0
        picture.max_value = 255.0
        # The matrix places the image's centre, not its corner
        picture.matrix = db.Matrix3d(step_x, 0, left + pixels_wide * step_x / 2, 0, step_y,
                                     base + pixels_high * step_y / 2, 0, 0, 1)
        view.insert_image(picture)

    image(columns, lines, lambda x, y: colour(worst[(x, y)] / args.scale) if (x, y) in worst else EMPTY,
          0.0, 0.0, size, size)
    steps = 200
    image(steps, 1, lambda x, y: colour((x + 0.5) / steps), 0.0, -3.0 * line, width / steps, line)

    # Write the title, the scale and the bar's quarters
    shapes = cell.shapes(layout.layer(2, 0))

    def text(string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom, layer=shapes):
        nonlocal right
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = halign
        label.valign = valign
        layer.insert(label)
        if halign == db.HAlign.HAlignLeft:
            right = max(right, x + len(string) * letter)

    if args.title:
        text(args.title, 0.0, height + 0.4 * line)
    text("drop in %% of %.2f V, full red at %.3g%% and above, black where no cell is connected"
         % (args.supply, args.scale), 0.0, -1.6 * line)
    for quarter in range(5):
        align = (db.HAlign.HAlignLeft, db.HAlign.HAlignCenter, db.HAlign.HAlignCenter,
                 db.HAlign.HAlignCenter, db.HAlign.HAlignRight)[quarter]
        text("%.4g%%" % (args.scale * quarter / 4), width * quarter / 4, -4.2 * line, align)

    # Ring each marked cell, tag it and name it below the bar
    # The tags go to opposite sides, because the marked cells are often neighbours.
    rings = cell.shapes(layout.layer(3, 0))
    radius = 7 * um
    for number, (label, point) in enumerate(marks):
        name, x, y, percent = point
        outer = db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 32)
        inner = db.DPolygon.ellipse(db.DBox(x - radius + 2 * um, y - radius + 2 * um,
                                            x + radius - 2 * um, y + radius - 2 * um), 32)
        rings.insert(db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu)))
        tag = str(number + 1)
        if number % 2 == 0:
            text(tag, x - radius, y + radius, db.HAlign.HAlignRight, db.VAlign.VAlignBottom, rings)
        else:
            text(tag, x + radius, y - radius, db.HAlign.HAlignLeft, db.VAlign.VAlignTop, rings)
        text("%s  %s: %s, %.2f mV (%.3f%%) at (%.2f, %.2f) um"
             % (tag, label, name, 10.0 * percent * args.supply, percent, x, y),
             0.0, -(5.8 + 1.3 * number) * line)

    view.add_missing_layers()
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current().dup()
        mark = node.source_layer == 3
        node.frame_color = rgb_word(MARK if mark else TEXT)
        node.fill_color = node.frame_color
        node.dither_pattern = 0
        node.width = 1
        view.set_layer_properties(properties, node)
        properties.next()
    view.max_hier()

    box = db.DBox(-4 * um, bottom, right + 4 * um, height + 1.6 * line)
    view.save_image_with_options(path, int(round(box.width() / um)), int(round(box.height() / um)),
                                 1, 1, 1, box, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off IR run")
    parser.add_argument("output", help="picture to write, PNG if it ends in .png, else PPM")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the voltage itself")
    parser.add_argument("--bin", type=float, default=2.0, help="size of a map cell in um")
    parser.add_argument("--scale", type=float, default=5.0, help="drop in percent of the supply drawn as full red")
    parser.add_argument("--pixel", type=int, default=2, help="pixels a map cell in a PNG")
    parser.add_argument("--title", help="line above the map in a PNG")
    parser.add_argument("--netlist", help="netlist of the level, to find its clock cells")
    parser.add_argument("--module", help="module of the level in the netlist")
    parser.add_argument("--clock", action="append", default=[], help="clock port, once for each clock")
    args = parser.parse_args()

    # Read the worst drop in each map cell
    points = read_points(args.voltages, args.supply, args.ground)
    worst, columns, lines = bin_points(points, args.bin)
    print("ir_map: %s: %d points, worst %.3f%%, %d x %d cells of %.2f um"
          % (args.voltages, len(points), max(worst.values()), columns, lines, args.bin), flush=True)

    if not args.output.endswith(".png"):
        write_ppm(args.output, worst, columns, lines, args.scale)
        print("ir_map: wrote %s, full red at %.3g%%" % (args.output, args.scale))
        return 0

    # Find the worst cell and the worst clock cell
    # Fill and tap cells share the rails of their neighbours, so the worst is
    # taken among the netlist's logic cells where a netlist is given.
    marks = [("worst cell", worst_of(points))]
    if args.netlist:
        if not args.module or not args.clock:
            raise Failure("--netlist needs --module and --clock")
        clocks, logic = netlist_cells(args.netlist, args.module, args.clock)
        marks[0] = ("worst cell", worst_of(points, logic))
        cell = worst_of(points, clocks)
        if cell is None:
            raise Failure("none of the %d clock cells of %s has a voltage in %s" % (len(clocks), args.module, args.voltages))
        print("ir_map: %d clock cells in %s" % (len(clocks), args.netlist), flush=True)
        marks.append(("worst clock cell", cell))
    for label, (name, x, y, percent) in marks:
        print("ir_map: %s %s at (%.3f, %.3f), %.3f%%" % (label, name, x, y, percent), flush=True)

    write_png(args.output, args, worst, columns, lines, marks)
    print("ir_map: wrote %s, full red at %.3g%%" % (args.output, args.scale))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as failure:
        print("ir_map FAIL: %s" % failure, flush=True)
        sys.exit(1)
