#!/usr/bin/env python3
"""Change report of a metal change to the routed top."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

from check_spares import Design, KINDS, expected_clusters, read_spare_map, spare_kind, spare_use
from layout_db import Changes, Failure, Layout, level_library

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))

# Stretch each area that may differ by a few DB units, so that shapes abutting it are read too
MARGIN = 4


def say(text):
    print("eco_report: " + text, flush=True)


class Report:
    def __init__(self):
        self.lines = []

    def line(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            self.line("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        self.line()


def layer_names(properties, technology):
    """Name each layer/datatype after the kit's layer properties, or its technology's layer map."""
    names = {}
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise Failure("no layer file %s" % path)
    for entry in xml.etree.ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", entry.findtext("source") or "")
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    for name, layer, datatype in re.findall(r"'([^':]+) : (\d+)/(\d+)'", open(technology).read()):
        names.setdefault((int(layer), int(datatype)), name)
    return names


# Spares

def spare_tables(report, layout, rows):
    design = Design(layout)
    named = {row[3]: row for row in rows}
    clusters = list(expected_clusters("mde_top"))
    used = {}
    left = {}
    for cluster in clusters:
        for kind, _, count in KINDS:
            for index in range(count):
                name = "spare_%s_%s%d" % (cluster, kind, index)
                if name not in layout.components:
                    raise Failure("%s has no spare %s" % (layout.path, name))
                if spare_use(design, cluster, name):
                    used[name] = cluster
                else:
                    left[(cluster, kind)] = left.get((cluster, kind), 0) + 1

    report.line("Spares used, by cluster (%d)" % len(used))
    report.line()
    table = []
    for name in sorted(used, key=lambda name: (clusters.index(used[name]), name)):
        signal = named[name][1] if name in named else "(not in the spare map)"
        table.append((used[name], name, spare_kind(used[name], name), signal))
    report.table(("cluster", "spare", "kind", "signal"), table)
    unnamed = sorted(name for name in used if name not in named)
    free = sorted(name for name in named if name not in used)
    if unnamed or free:
        report.line("Note that the spare map and the layout disagree, so make spare-cells-eco fails. Used and "
                    "not named: %s. Named and free or no spare: %s." % (" ".join(unnamed) or "none",
                                                                     " ".join(free) or "none"))
        report.line()

    report.line("Spares left, by cluster and kind (of %s)" % ", ".join("%d %s" % (count, kind)
                                                                       for kind, _, count in KINDS))
    report.line()
    table = []
    for cluster in clusters:
        counts = [left.get((cluster, kind), 0) for kind, _, _ in KINDS]
        table.append([cluster] + counts + [sum(counts)])
    totals = [sum(row[column] for row in table) for column in range(1, len(KINDS) + 2)]
    table.append(["all"] + totals)
    report.table(["cluster"] + [kind for kind, _, _ in KINDS] + ["free"], table)


# Routing

def net_table(report, before, after):
    changes = Changes(before, after)
    report.line("Cells added, removed, moved or resized: %d. Nets rewired: %d." % (len(changes.cells),
                                                                                   len(changes.rewired)))
    report.line()
    report.line("Nets rerouted (%d), with the length of their wires' centre lines in um (vias and patches not "
                "counted)" % len(changes.rerouted))
    report.line()
    table = []
    for net in changes.rerouted:
        old = before.lengths.get(net, 0.0)
        new = after.lengths.get(net, 0.0)
        note = "new net" if net not in before.nets else "no wire left" if not after.segments.get(net) else ""
        table.append((net, "%.3f" % old, "%.3f" % new, "%+.3f" % (new - old), note))
    old = sum(before.lengths.get(net, 0.0) for net in changes.rerouted)
    new = sum(after.lengths.get(net, 0.0) for net in changes.rerouted)
    table.append(("all", "%.3f" % old, "%.3f" % new, "%+.3f" % (new - old), ""))
    report.table(("net", "before", "after", "change", ""), table)


# GDS layers

class Stream:
    """A GDS file read whole, with its cells by name and layers by layer/datatype."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure("no GDS %s" % path)
        say("reading %s" % path)
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise Failure("%s has %d top cells, not one" % (path, len(tops)))
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def cell(self, name):
        return self.layout.cell(name) if self.layout.has_cell(name) else None

    def shapes(self, cell, key):
        if cell is None or key not in self.layers:
            return db.Region(), set()
        shapes = cell.shapes(self.layers[key])
        texts = set((text.string, text.x, text.y) for text in db.Texts(shapes).each())
        return db.Region(shapes), texts

    def placements(self, cell):
        """Give a cell's instances by child name, transformation and array."""
        found = collections.defaultdict(list)
        names = {}
        if cell is None:
            return found
        for instance in cell.each_inst():
            if instance.cell_index not in names:
                names[instance.cell_index] = self.layout.cell(instance.cell_index).name
            array = None
            if instance.is_regular_array():
                array = (str(instance.a), str(instance.b), instance.na, instance.nb)
            found[(names[instance.cell_index], str(instance.cplx_trans), array)].append(instance)
        return found


def instance_boxes(stream, instance, keys):
    boxes = {}
    for key in keys:
        if key in stream.layers:
            box = instance.bbox(stream.layers[key])
            if not box.empty():
                boxes[key] = box
    return boxes


def changed_areas(before, after, name, keys, memo):
    """Give, per layer/datatype, the area of a cell in its own coordinates where the two files may differ.

    A cell differs where its own shapes or texts differ, where an instance is
    in one file alone, and where a child that is placed in both differs.
    """
    if name in memo:
        return memo[name]
    areas = collections.defaultdict(db.Region)
    old, new = before.cell(name), after.cell(name)
    for key in keys:
        old_region, old_texts = before.shapes(old, key)
        new_region, new_texts = after.shapes(new, key)
        difference = old_region ^ new_region
        if not difference.is_empty():
            areas[key] += difference
        for _, x, y in old_texts ^ new_texts:
            areas[key].insert(db.Box(x - 1, y - 1, x + 1, y + 1))

    old_places, new_places = before.placements(old), after.placements(new)
    for place in set(old_places) | set(new_places):
        members = [(before, instance) for instance in old_places.get(place, [])]
        members += [(after, instance) for instance in new_places.get(place, [])]
        if len(old_places.get(place, [])) != len(new_places.get(place, [])):
            for stream, instance in members:
                for key, box in instance_boxes(stream, instance, keys).items():
                    areas[key].insert(box)
            continue
        child = changed_areas(before, after, place[0], keys, memo)
        if not any(not region.is_empty() for region in child.values()):
            continue
        for instance in new_places[place]:
            for transformation in instance.cell_inst.each_cplx_trans():
                for key, region in child.items():
                    areas[key] += region.transformed(transformation)
    for region in areas.values():
        region.merge()
    memo[name] = areas
    return areas


def flat_difference(stream, key, area):
    """Give the merged shapes and the texts of a layer, flattened, inside an area of the top or over all of it."""
    if key not in stream.layers:
        return db.Region(), set()
    if area is None:
        shapes = stream.top.begin_shapes_rec(stream.layers[key])
    else:
        shapes = db.RecursiveShapeIterator(stream.layout, stream.top, stream.layers[key], area, False)
    texts = db.Texts(shapes.dup())
    region = db.Region(shapes)
    if area is not None:
        region &= area
    return region, set((text.string, text.x, text.y) for text in texts.each())


def gds_table(report, before_path, after_path, names, flat):
    before = Stream(before_path)
    after = Stream(after_path)
    if before.top.name != after.top.name:
        raise Failure("the top cells differ, %s and %s" % (before.top.name, after.top.name))
    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        raise Failure("the database units differ, %g and %g um" % (before.layout.dbu, after.layout.dbu))
    dbu = before.layout.dbu
    keys = sorted(set(before.layers) | set(after.layers))

    # Find where each layer may differ, then compare the flattened shapes there alone
    # With flat, every layer is compared flattened over the whole top instead.
    say("comparing the cells of both files")
    areas = {} if flat else changed_areas(before, after, before.top.name, keys, {})
    rows = []
    differ = []
    for key in keys:
        area = None if flat else areas.get(key, db.Region()).sized(MARGIN)
        xor_count = 0
        xor_area = 0.0
        labels = 0
        if area is None or not area.is_empty():
            layer_start = time.time()
            old_region, old_labels = flat_difference(before, key, area)
            new_region, new_labels = flat_difference(after, key, area)
            difference = old_region ^ new_region
            xor_count = difference.count()
            xor_area = difference.area() * dbu * dbu
            labels = len(old_labels ^ new_labels)
            say("compared %d/%d flattened over %s in %.0f s" % (key[0], key[1], "the whole top" if area is None else
                                                                 "%d areas" % area.count(), time.time() - layer_start))
        verdict = "differs" if xor_count or labels else "equal"
        if verdict == "differs":
            differ.append(key)
        rows.append(("%d/%d" % key, names.get(key, "(not in the layer map)"), verdict,
                     xor_count, "%.4f" % xor_area, labels))
    report.line("GDS layers of %s against %s (%d differ, %d equal)" % (after.path, before.path, len(differ),
                                                                      len(keys) - len(differ)))
    report.line()
    report.line("Each layer is compared flattened %s. The names are those of the kit's layer properties, or of its "
                "layer map where they give none." % ("over the whole top" if flat else "where a cell's own shapes "
                                                      "or its instances differ, and is equal elsewhere"))
    report.line()
    report.table(("layer", "name", "verdict", "XOR shapes", "XOR area (um2)", "labels changed"), rows)
    masks = [key for key in differ if key[1] == 0]
    report.line("Drawing layers to make again: %s." % (", ".join("%s (%d/%d)" % ((names.get(key, "?"),) + key)
                                                                  for key in masks) or "none"))
    report.line("Every other layer is equal in both files.")
    report.line()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-def", default="build/mde_top/6_final.def")
    parser.add_argument("--after-def", default="build/eco/mde_top/6_final.def")
    parser.add_argument("--spare-map", default="build/eco/mde_top/spare_map.tsv")
    parser.add_argument("--before-gds", default="build/mde_top/6_final.gds")
    parser.add_argument("--after-gds", default="build/eco/mde_top/6_final.gds")
    parser.add_argument("--tile-lef", default="build/mde_tile/mde_tile.lef")
    parser.add_argument("--layer-properties", default=os.path.join(PLATFORM, "KLayout/asap7.lyp"))
    parser.add_argument("--technology", default=os.path.join(PLATFORM, "KLayout/asap7.lyt"))
    parser.add_argument("--out", default="build/eco/eco_report.txt")
    parser.add_argument("--flat", action="store_true", help="compare every layer flattened over the whole top")
    args = parser.parse_args()
    if os.path.exists(args.out):
        os.remove(args.out)

    report = Report()
    start = time.time()
    try:
        names = layer_names(args.layer_properties, args.technology)
        rows = read_spare_map(args.spare_map)
        for path in (args.before_gds, args.after_gds):
            if not os.path.isfile(path):
                raise Failure("no GDS %s" % path)

        # Read both routed tops
        library = level_library("mde_top", say, args.tile_lef)
        before = Layout(library, args.before_def, say, routes=True)
        after = Layout(library, args.after_def, say, routes=True)
        report.line("Change report of %s against %s" % (args.after_def, args.before_def))
        report.line()
        spare_tables(report, after, rows)
        net_table(report, before, after)
        layout_time = time.time() - start
        del before, after

        gds_start = time.time()
        gds_table(report, args.before_gds, args.after_gds, names, args.flat)
        gds_time = time.time() - gds_start
    except Failure as failure:
        say("FAIL %s" % failure)
        return 1
    report.line("The DEFs took %.0f s to read and compare, the GDS files %.0f s." % (layout_time, gds_time))

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(report.lines) + "\n")
    say("wrote %s in %.0f s" % (args.out, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
