#!/usr/bin/env python3
"""Power and static drop tables of both levels."""

import argparse
import json
import os
import re
import sys
import tomllib

import ir_sum

# SRAM power of the specification at 1.25 GHz, mW a macro
SRAM_FIGURE_MW = {"fakeram7_256x32": 2.22, "fakeram_256x128": 5.56}
TILE = "mde_tile"

ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
TOTAL = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")


class Failure(Exception):
    pass


def say(text):
    print("power_report: " + text, file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure("no file %s" % path)
    return path


def read_config(path):
    """Return the sign-off configuration with its included files merged."""
    with open(need(path), "rb") as handle:
        config = tomllib.load(handle)
    include = config.pop("include", None)
    if include:
        for key, value in read_config(include).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


class Level:
    def __init__(self, name, run, config):
        self.name = name
        self.run = run
        self.report = json.load(open(need(os.path.join(run, "report.json"))))
        if self.report.get("name") != name:
            raise Failure("%s/report.json is of %s, not %s" % (run, self.report.get("name"), name))
        self.figures = self.report["figures"]
        self.tag = "%s, DEF %s" % (run, self.layout_hash())
        self.config = read_config(config) if config else {}
        self.power_rows = None

    def layout_hash(self):
        for path, digest in self.report.get("inputs", {}).items():
            if path.endswith("/%s/6_final.def" % self.name):
                return digest[:8]
        raise Failure("%s/report.json names no routed DEF among its inputs" % self.run)

    def figure(self, name):
        if name not in self.figures:
            raise Failure("%s/report.json has no figure %s" % (self.run, name))
        return float(self.figures[name])

    def check(self, name):
        check = self.report["checks"].get(name)
        if check is None:
            raise Failure("%s/report.json has no %s check, so it must be run first" % (self.run, name))
        return check

    def item(self, check, name):
        for item in self.check(check)["items"]:
            if item["name"] == name:
                return item
        raise Failure("%s/report.json: %s check has no item %s" % (self.run, check, name))

    def workload(self):
        text = self.item("power", "total")["text"]
        match = TOTAL.match(text)
        if not match:
            raise Failure("%s: unread power total %r" % (self.run, text))
        return match.group(2), match.group(3), match.group(4)

    def drop(self, net):
        """Return the sign-off's worst drop of a net: percent, limit, mV, instance."""
        text = self.item("ir", "drop/%s" % net)["text"]
        match = ITEM.match(text)
        if not match:
            raise Failure("%s: unread drop item %r" % (self.run, text))
        return float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4)

    def rows(self):
        """Return (instance, cell, watts) of every row of the power run's table."""
        if self.power_rows is not None:
            return self.power_rows
        log = open(need(os.path.join(self.run, "power", "power.log"))).read()
        if "SCRIPT FINISHED" not in log:
            raise Failure("%s/power/power.log did not finish" % self.run)
        path = need(os.path.join(self.run, "power", "instances.tsv"))
        rows = []
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise Failure("%s: unknown header %s" % (path, header))
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 6:
                        raise ValueError
                    rows.append((fields[0], fields[1], float(fields[5])))
                except ValueError:
                    raise Failure("%s:%d: unread line %r" % (path, number, line))
        if not rows:
            raise Failure("%s holds no instance" % path)
        self.power_rows = rows
        return rows

    def instances(self):
        """Return {cell: [watts of each instance]} from the power run's table."""
        cells = {}
        for instance, cell, watts in self.rows():
            cells.setdefault(cell, []).append(watts)
        return cells


def mw(value):
    return "%.2f" % value


def table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   %s %s" % ("* -" if index == 0 else "  -", cell)).rstrip())
    return "\n".join(lines) + "\n"


def power_tables(tile, top):
    say("reading %s and %s" % (tile.run, top.run))
    workloads = {level.workload() for level in (tile, top)}
    if len(workloads) != 1:
        raise Failure("the levels ran different workloads: %s" % sorted(workloads))
    test, mode, corner = workloads.pop()

    # SRAMs as the models draw them, plus what the sign-off adds
    cells = top.instances()
    added = top.config.get("power", {}).get("macro_mw", {})
    srams = []
    for macro, figure in SRAM_FIGURE_MW.items():
        draws = [1e3 * watts for watts in cells.get(macro, [])]
        if not draws:
            raise Failure("%s/power/instances.tsv has no %s" % (top.run, macro))
        srams.append((macro, draws, figure, float(added.get(macro, 0.0))))
    copies = len(cells.get(TILE, []))
    if copies != ir_sum.TILES:
        raise Failure("%s/power/instances.tsv has %d copies of %s, %d expected" % (top.run, copies, TILE, ir_sum.TILES))
    sram_used = sum(sum(draws) + added_mw * len(draws) for macro, draws, figure, added_mw in srams)
    tiles = copies * tile.figure("power_mw")

    # The groups must add up to each level's total
    groups = []
    for level, sram, copies_mw in ((tile, 0.0, 0.0), (top, sram_used, tiles)):
        logic = level.figure("sequential_power_mw") + level.figure("combinational_power_mw")
        clock = level.figure("clock_power_mw")
        total = level.figure("power_mw")
        if abs(logic + clock + sram + copies_mw - total) > 0.01:
            raise Failure("%s: groups add to %.3f mW, the total is %.3f mW"
                          % (level.run, logic + clock + sram + copies_mw, total))
        groups.append((logic, clock, sram, copies_mw, total))
    macro_sum = sram_used + tiles
    if abs(macro_sum - top.figure("macro_power_mw")) > 0.01:
        raise Failure("%s: SRAMs and tiles add to %.3f mW, the macro power is %.3f mW"
                      % (top.run, macro_sum, top.figure("macro_power_mw")))
    say("power: tile %.2f mW, top %.2f mW, of which SRAMs %.2f mW and tiles %.2f mW"
        % (groups[0][4], groups[1][4], sram_used, tiles))

    rows = []
    for index, label in enumerate(("logic, sequential and combinational", "clock network",
                                   "SRAMs, as analysed", "tiles, %d copies" % copies, "total")):
        values = [groups[0][index], groups[1][index]]
        rows.append([label] + [mw(value) if value or index in (0, 1, 4) else "" for value in values])
    text = table("Power in mW, %s, mode %s, corner %s (%s; %s)" % (test, mode, corner, tile.tag, top.tag),
                 ["Group", "``mde_tile``", "``mde_top``"], rows)

    rows = []
    for macro, draws, figure, added_mw in srams:
        low, high = min(draws), max(draws)
        used = sum(draws) + added_mw * len(draws)
        rows.append(["``%s``" % macro, str(len(draws)), mw(figure), "%s to %s" % (mw(low), mw(high)),
                     mw(added_mw), "%s to %s" % (mw(low + added_mw), mw(high + added_mw)),
                     mw(used), "%+.2f" % (used - figure * len(draws))])
    text += "\n" + table("SRAM power in mW (%s)" % top.tag,
                         ["Macro", "Count", "Figure, each", "Model draws, each", "Added, each",
                          "Analysed, each", "Analysed, all", "Over the figures"], rows)
    return text


def check_table(tile, top):
    rows = []
    for name in ("grid", "power", "ir"):
        row = [name]
        for level in (tile, top):
            check = level.check(name)
            passed = sum(item["status"] == "pass" for item in check["items"])
            row.append("%s, %d of %d items" % (check["status"], passed, len(check["items"])))
        rows.append(row)
    return table("Sign-off checks (%s; %s)" % (tile.tag, top.tag), ["Check", "``mde_tile``", "``mde_top``"], rows)


def logic_drops(level, net, cells):
    """Return the net's drop of each logic cell, as scripts/ir_sum.py keeps them."""
    path = os.path.join(level.run, "ir", "%s.voltage.csv" % net)
    say("%s: reading %s" % (net, path))
    drops, segments = ir_sum.read_voltages(path, ir_sum.NETS[net])
    logic = {name for name, master in cells.items() if not ir_sum.PHYSICAL_CELL.match(master)}
    kept = {name: drop for name, drop in drops.items() if name in logic}
    if len(kept) < 0.9 * len(logic):
        raise Failure("%s: %d of %d logic cells of %s have a voltage" % (path, len(kept), len(logic), level.name))
    return kept


def drop_tables(tile, top):
    tile_clock, tile_cells = ir_sum.clock_cells(need(os.path.join(tile.run, "layout", "final.v")), "mde_tile", ["core_clk"])
    top_clock, top_cells = ir_sum.clock_cells(need(os.path.join(top.run, "layout", "final.v")), "mde_top",
                                              ["core_clk", "ahb_clk"])
    copies = sorted(name for name, master in top_cells.items() if master == TILE)
    if len(copies) != ir_sum.TILES:
        raise Failure("%s/layout/final.v has %d copies of %s" % (top.run, len(copies), TILE))
    say("%d clock cells in the tile, %d in the top" % (len(tile_clock), len(top_clock)))

    def pct(volts):
        return "%.2f" % ir_sum.pct(volts)

    def named(volts, where):
        return "%.2f mV, %s%% at ``%s``" % (1e3 * volts, pct(volts), where)

    levels = []
    sums = {}
    for net in ir_sum.NETS:
        tile_drop = logic_drops(tile, net, tile_cells)
        top_drop = logic_drops(top, net, top_cells)
        for level, drops, clocks, clock_limit in ((tile, tile_drop, tile_clock, ir_sum.TILE_CLOCK),
                                                  (top, top_drop, top_clock, ir_sum.TOP_CLOCK)):
            missing = sorted(clocks - set(drops))
            if missing:
                raise Failure("%s: %d clock cells of %s have no voltage, such as %s"
                              % (net, len(missing), level.name, missing[0]))
            percent, limit, millivolts, where = level.drop(net)
            clock = max(sorted(clocks), key=drops.get)
            levels.append(["``%s``" % level.name, net, "%.2f mV, %.2f%% at ``%s``" % (millivolts, percent, where),
                           "%.1f%%" % limit, named(drops[clock], clock), "%.1f%%" % clock_limit])
        worst = max(tile_drop, key=tile_drop.get)
        clock = max(sorted(tile_clock), key=tile_drop.get)
        for copy in copies:
            pins = top_drop[copy]
            sums.setdefault(copy, []).extend([pins, pins + tile_drop[worst], pins + tile_drop[clock]])
        say("%s: worst tile cell %s, worst tile clock cell %s" % (net, worst, clock))

    text = table("Static drop of each level at the virus load (%s; %s)" % (tile.tag, top.tag),
                 ["Level", "Net", "All instances (sign-off)", "Limit", "Clock cells", "Limit"], levels)
    rows = [["``%s``" % copy] + [pct(volts) for volts in values] for copy, values in sorted(sums.items())]
    worst = [max(values[index] for values in sums.values()) for index in range(6)]
    rows.append(["worst copy"] + [pct(volts) for volts in worst])
    limits = ["%.1f" % limit for limit in (ir_sum.TILE_PINS, ir_sum.ALL_SUM, ir_sum.CLOCK_SUM)] * 2
    rows.append(["limit"] + limits)
    text += "\n" + table("Drop summed on every tile copy in %% of %.1f V (%s; %s)" % (ir_sum.SUPPLY_V, tile.tag, top.tag),
                         ["Copy", "VDD pins", "VDD, all cells", "VDD, clock cells",
                          "VSS pins", "VSS, all cells", "VSS, clock cells"], rows)
    failed = [index for index in range(6) if worst[index] * 100.0 / ir_sum.SUPPLY_V > float(limits[index])]
    return text, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-run", default="build/signoff/mde_tile", help="the tile's sign-off folder")
    parser.add_argument("--top-run", default="build/signoff/mde_top", help="the top's sign-off folder")
    parser.add_argument("--tile-config", default="signoff/mde_tile.toml")
    parser.add_argument("--top-config", default="signoff/mde_top.toml")
    args = parser.parse_args()

    tile = Level("mde_tile", args.tile_run, args.tile_config)
    top = Level("mde_top", args.top_run, args.top_config)
    text = power_tables(tile, top) + "\n" + check_table(tile, top)
    drops, failed = drop_tables(tile, top)
    print(text + "\n" + drops, end="", flush=True)
    say("%s: %d of 6 summed columns over their limit" % ("FAIL" if failed else "done", len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, ir_sum.Failure, OSError, KeyError, ValueError) as failure:
        print("power_report FAIL: %s" % failure, file=sys.stderr, flush=True)
        sys.exit(1)
