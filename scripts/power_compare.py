#!/usr/bin/env python3
"""Power of both levels before and after clock gating."""

import argparse
import os
import re
import sys

import ir_sum
from power_report import SRAM_FIGURE_MW, TILE, Failure, Level, mw, need, table
from targets_table import sha256

TOP = "mde_top"
CLOCKS = {TILE: ["core_clk"], TOP: ["core_clk", "ahb_clk"]}
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")

# Sign-off's groups, which add up to each level's total
FIGURES = [
    ("clock network", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macros", "macro_power_mw"),
    ("total", "power_mw"),
]

# Saving at the virus load in the specification's power table, mW
ESTIMATES = {
    "broadcast FIFO store, each tile": 4.0,
    "candidate skid and cost output, each tile": 0.3,
    "lambda and JND registers, AHB side": 0.9,
    "crossing set": 0.9,
    "core copy": 2.0,
    "selector": 1.4,
    "JND line buffers and constants": 2.5,
    "source staging, fill and read registers": 0.3,
}

# Gated register groups: name, unit, level, flops, registers, gates, estimate
# Register patterns match the instance name up to its first $ in both releases,
# whose arrays differ: release 1.1 packs some of them, with one index fewer.
GATED = [
    ("broadcast FIFO store entries", "tile_bcast_fifo", TILE, 3168,
     r"u_bcast_fifo\.(store\[\d+\]|g_store\[\d+\]\.entry)\[\d+\]",
     r"u_bcast_fifo\.g_store\[\d+\]\.u_gate\.u_icg", "broadcast FIFO store, each tile"),
    ("candidate skid register", "tile_cand_skid", TILE, 184,
     r"u_cand_skid\.skid_beat\[\d+\]",
     r"u_cand_skid\.u_skid_gate\.u_icg", "candidate skid and cost output, each tile"),
    ("cost output register", "mde_tile", TILE, 39,
     r"cost_(value|mode)\[\d+\]|cost_empty",
     r"u_cost_gate\.u_icg", "candidate skid and cost output, each tile"),
    ("lambda register words", "cfg_ahb", TOP, 1536,
     r"u_cfg_ahb\.lambda_regs\[\d+\]",
     r"u_cfg_ahb\.g_lambda\[\d+\]\.u_gate\.u_icg", "lambda and JND registers, AHB side"),
    ("JND registers", "cfg_ahb", TOP, 65,
     r"u_cfg_ahb\.jnd_regs\[\d+\]",
     r"u_cfg_ahb\.u_jnd_gate\.u_icg", "lambda and JND registers, AHB side"),
    ("crossing set", "cfg_ahb", TOP, 1601,
     r"u_cfg_ahb\.cross_(lambda|jnd)\[\d+\]",
     r"u_cfg_ahb\.u_cross_gate\.u_icg", "crossing set"),
    ("core copy", "cfg_core", TOP, 1601,
     r"u_cfg_core\.(lambda_copy|jnd_cfg)\[\d+\]",
     r"u_cfg_core\.u_copy_gate\.u_icg", "core copy"),
    ("spine cost registers", "select", TOP, 312,
     r"u_select\.spine_(value|mode|empty)_q\[\d+\]",
     r"u_select\.g_spine\[\d+\]\.u_gate\.u_icg", "selector"),
    ("running best of each tile", "select", TOP, 328,
     r"u_select\.run_(empty|cost|mode|round)_q(\[\d+\]){1,2}",
     r"u_select\.g_tile_best\[\d+\]\.u_run_gate\.u_icg", "selector"),
    ("finished best of each tile", "select", TOP, 352,
     r"u_select\.done_q(\[\d+\]){1,2}",
     r"u_select\.g_tile_best\[\d+\]\.u_done_gate\.u_icg", "selector"),
    ("best of each row of tiles", "select", TOP, 88,
     r"u_select\.half_q(\[\d+\]){1,2}",
     r"u_select\.u_half_gate\.u_icg", "selector"),
    ("best of the block", "select", TOP, 44,
     r"u_select\.best_q\[\d+\]",
     r"u_select\.u_best_gate\.u_icg", "selector"),
    ("block queue entries", "select", TOP, 80,
     r"u_select\.queue_(tag|block)_q(\[\d+\]){1,2}",
     r"u_select\.g_queue\[\d+\]\.u_gate\.u_icg", "selector"),
    ("line buffer entries", "jnd_build", TOP, 1920,
     r"u_jnd_build\.line_q(\[\d+\]){1,3}",
     r"u_jnd_build\.g_line\[\d+\]\.g_group\[\d+\]\.u_gate\.u_icg", "JND line buffers and constants"),
    ("next CTU tag and QP", "jnd_build", TOP, 22,
     r"u_jnd_build\.next_(tag|qp)_q\[\d+\]",
     r"u_jnd_build\.u_next_gate\.u_icg", "JND line buffers and constants"),
    ("CTU configuration, tag and lambda", "jnd_build", TOP, 105,
     r"u_jnd_build\.(cfg|tag|lambda)_q\[\d+\]",
     r"u_jnd_build\.u_ctu_gate\.u_icg", "JND line buffers and constants"),
    ("adaptation constants", "jnd_build", TOP, 42,
     r"u_jnd_build\.b_(knee|dark|dark_slope|bright|bright_slope)_q\[\d+\]",
     r"u_jnd_build\.u_adapt_gate\.u_icg", "JND line buffers and constants"),
    ("masking constants", "jnd_build", TOP, 18,
     r"u_jnd_build\.c_(cm_slope|edge_threshold)_q\[\d+\]",
     r"u_jnd_build\.u_mask_gate\.u_icg", "JND line buffers and constants"),
    ("block-row staging slots", "src_buf", TOP, 216,
     r"u_src_buf\.gather_(samples|jnd)_q(\[\d+\]){1,2}",
     r"u_src_buf\.g_gather\[\d+\]\.u_gate\.u_icg", "source staging, fill and read registers"),
    ("fill tag and lambda", "src_buf", TOP, 40,
     r"u_src_buf\.fill_(tag|lambda)_q\[\d+\]",
     r"u_src_buf\.u_fill_gate\.u_icg", "source staging, fill and read registers"),
    ("read tag and lambda", "src_buf", TOP, 40,
     r"u_src_buf\.read_(tag|lambda)_q\[\d+\]",
     r"u_src_buf\.u_read_gate\.u_icg", "source staging, fill and read registers"),
]

# Groups left on multiplexers: name, unit, level, flops (None where the specification gives none), registers
MULTIPLEXED = [
    ("broadcast head register", "tile_bcast_fifo", TILE, 288, r"u_bcast_fifo\.head_beat\[\d+\]"),
    ("candidate input register", "tile_cand_skid", TILE, 184, r"u_cand_skid\.in_beat\[\d+\]"),
    ("cost accumulator", "mde_tile", TILE, 32, r"total\[\d+\]"),
    ("lambda of the newest round and the rate term's operands", "tile_bcast_fifo, tile_rate_term", TILE, 64,
     r"u_bcast_fifo\.lambda\[\d+\]|u_rate_term\.(lambda|rate)_q\[\d+\]"),
    ("broadcast stage, pair and lambda registers", "bcast", TOP, 1584,
     r"u_bcast\.(m_(samples|jnd|lambda)_q|pair_(samples|jnd|lambda)|s_lambda_q)\[\d+\]"),
    ("window and pipeline registers", "jnd_build", TOP, None,
     r"u_jnd_build\.(w_pixel_q|a_(samples|diff|sum)_q|b_(samples|bg|gx|gy)_q|c_(samples|base|distance|grad|slope)_q"
     r"|d_(samples|base|cm_high|cm_low|la_high|la_low|edge)_q|e_(samples|cm|la|edge|edge_weight)_q"
     r"|f_(samples|cm|cm_weighted|la|edge)_q|out_(samples|jnd)_q)(\[\d+\])+"),
    ("request, write data and read data registers", "above_buf", TOP, 276,
     r"u_above_buf\.(above_rd_data|write_data|write_addr|read_addr)\[\d+\]"),
    ("decision registers", "select", TOP, 65,
     r"u_select\.dec_(block|cost|mode|slot|tag)_q\[\d+\]|u_select\.dec_(empty|valid)_q"),
]


class Group:
    def __init__(self, name, unit, level, flops, registers, gates=None, estimate=None):
        self.name = name
        self.unit = unit
        self.level = level
        self.flops = flops
        self.registers = re.compile(registers)
        self.gates = re.compile(gates) if gates else None
        self.estimate = estimate


GATED_GROUPS = [Group(name, unit, level, flops, registers, gates, estimate)
                for name, unit, level, flops, registers, gates, estimate in GATED]
MULTIPLEXED_GROUPS = [Group(name, unit, level, flops, registers)
                      for name, unit, level, flops, registers in MULTIPLEXED]


def say(text):
    print("power_compare: " + text, file=sys.stderr, flush=True)


class Run:
    """One level's power run with its routed netlist and clock trees."""

    def __init__(self, level):
        self.level = level
        self.name = level.name
        self.power = {instance: (cell, watts) for instance, cell, watts in level.rows()}
        path = self.netlist()
        say("%s: %d instances with power, netlist %s" % (level.run, len(self.power), path))
        self.cells, self.loads, self.drives = ir_sum.read_netlist(path, level.name)
        self.tree = ir_sum.clock_tree(self.cells, self.loads, self.drives, CLOCKS[level.name])
        if not self.tree:
            raise Failure("%s: no clock buffer on %s" % (path, " ".join(CLOCKS[level.name])))
        self.clocked_by = {}
        for net, names in self.loads.items():
            for name in names:
                if REGISTER.match(self.cells[name]):
                    self.clocked_by[name] = net
        self.gated = any(GATE.match(cell) for cell, watts in self.power.values())
        say("%s: %d clock cells, %s" % (level.run, len(self.tree),
                                         "with clock gates" if self.gated else "no clock gate"))

    def netlist(self):
        """Return the run's own routed netlist, else the build's when its DEF is the one the run read."""
        own = os.path.join(self.level.run, "layout", "final.v")
        if os.path.isfile(own):
            return own
        build = os.path.join("build", self.name)
        wanted = [value for path, value in self.level.report.get("inputs", {}).items()
                  if path.endswith("/%s/6_final.def" % self.name)]
        if not wanted or not os.path.isfile(os.path.join(build, "6_final.def")) \
                or sha256(os.path.join(build, "6_final.def")) != wanted[0]:
            raise Failure("%s has no layout/final.v, and %s/6_final.def is not the DEF that the run read"
                          % (self.level.run, build))
        return need(os.path.join(build, "6_final.v"))

    def milliwatts(self, names):
        total = 0.0
        for name in names:
            if name not in self.power:
                raise Failure("%s/power/instances.tsv has no %s" % (self.level.run, name))
            total += self.power[name][1]
        return 1e3 * total

    def below(self, gates):
        """Return the clock buffers that the gates' outputs drive, directly or through each other."""
        nets = []
        for gate in gates:
            if gate not in self.drives:
                raise Failure("%s: clock gate %s is not in the routed netlist" % (self.level.run, gate))
            nets.append(self.drives[gate])
        found = ir_sum.clock_tree(self.cells, self.loads, self.drives, nets)
        nested = sorted(name for name in found if GATE.match(self.cells[name]))
        if nested:
            raise Failure("%s: clock gate %s sits below another gate" % (self.level.run, nested[0]))
        return found

    def share(self, members, skipped):
        """Return the mW of the other clock buffers, each in proportion to its loads among the members."""
        total = 0.0
        for buffer in self.tree - skipped:
            if GATE.match(self.cells[buffer]) or buffer not in self.drives:
                continue
            loads = self.loads.get(self.drives[buffer], [])
            count = sum(1 for name in loads if name in members)
            if count:
                total += self.milliwatts([buffer]) * count / len(loads)
        return total


def claim(run, groups):
    """Return {group name: (registers, gates)} of one run, with every instance claimed once at most."""
    found = {group.name: ([], []) for group in groups}
    for instance, (cell, watts) in run.power.items():
        if REGISTER.match(cell):
            base = instance.split("$", 1)[0]
            matched = [group for group in groups if group.registers.fullmatch(base)]
            slot = 0
        elif GATE.match(cell):
            matched = [group for group in groups if group.gates and group.gates.fullmatch(instance)]
            slot = 1
            if not matched:
                raise Failure("%s: clock gate %s belongs to no gated group" % (run.level.run, instance))
        else:
            continue
        if len(matched) > 1:
            raise Failure("%s: %s is claimed by both %s and %s"
                          % (run.level.run, instance, matched[0].name, matched[1].name))
        if matched:
            found[matched[0].name][slot].append(instance)

    for group in groups:
        registers, gates = found[group.name]
        if not registers:
            raise Failure("%s: %s (%s) matches no register" % (run.level.run, group.name, group.unit))
        if group.gates and run.gated and not gates:
            raise Failure("%s: %s (%s) has no clock gate, though the run gates others"
                          % (run.level.run, group.name, group.unit))
        if group.flops is not None and len(registers) != group.flops:
            say("note: %s: %s matches %d registers, the specification gives %d"
                % (run.level.run, group.name, len(registers), group.flops))
    return found


def measure(run, groups):
    """Return {group name: figures} of one run: registers, flops, gates, below and share in mW."""
    found = claim(run, groups)
    figures = {}
    for group in groups:
        registers, gates = found[group.name]
        below = run.below(gates) if gates else set()

        # Check that the gates clock every register of their group
        if gates:
            nets = {run.drives[name] for name in list(gates) + sorted(below) if name in run.drives}
            astray = sorted(name for name in registers if run.clocked_by.get(name) not in nets)
            if astray:
                raise Failure("%s: %d registers of %s are not clocked through its gates, such as %s"
                              % (run.level.run, len(astray), group.name, astray[0]))

        figures[group.name] = {
            "registers": len(registers),
            "flops": run.milliwatts(registers),
            "gates": run.milliwatts(gates),
            "below": run.milliwatts(below),
            "share": run.share(set(registers) | set(gates), below),
        }
    return figures


def check_tiles(tile, top):
    """Fail unless the top counted each tile copy with the power of the tile run it is paired with."""
    added = top.config.get("power", {}).get("macro_mw", {})
    drawn = 0.0
    copies = 0
    for instance, cell, watts in top.rows():
        if cell == TILE:
            copies += 1
            drawn += 1e3 * watts
        elif cell in SRAM_FIGURE_MW:
            drawn += 1e3 * watts + float(added.get(cell, 0.0))
    if not copies:
        raise Failure("%s/power/instances.tsv has no %s" % (top.run, TILE))
    counted = (top.figure("macro_power_mw") - drawn) / copies
    if abs(counted - tile.figure("power_mw")) > 0.01:
        raise Failure("%s counted each tile at %.2f mW, but %s gives %.2f mW, so the two runs are no pair"
                      % (top.run, counted, tile.run, tile.figure("power_mw")))
    say("%s counts each of %d tile copies at %.2f mW, as %s gives" % (top.run, copies, counted, tile.run))


def signoff_table(pairs, tags):
    for before, after in pairs.values():
        for level in (before, after):
            parts = sum(level.figure(key) for label, key in FIGURES[:-1])
            if abs(parts - level.figure("power_mw")) > 0.01:
                raise Failure("%s: groups add to %.3f mW, the total is %.3f mW"
                              % (level.run, parts, level.figure("power_mw")))
    rows = []
    for label, key in FIGURES:
        row = [label]
        for before, after in pairs.values():
            row += [mw(before.figure(key)), mw(after.figure(key)), signed(after.figure(key) - before.figure(key))]
        rows.append(row)
    header = ["Group"] + ["``%s`` %s" % (name, column) for name in pairs for column in ("before", "after", "change")]
    return table("Power by sign-off's groups in mW, %s" % tags, header, rows)


def gated_numbers(before, after):
    before_clock = before["gates"] + before["below"] + before["share"]
    after_total = after["flops"] + after["gates"] + after["below"] + after["share"]
    return [before["flops"], before_clock, after["flops"], after["gates"], after["below"], after["share"],
            after_total - before["flops"] - before_clock]


def multiplexed_numbers(before, after):
    before_clock = before["gates"] + before["below"] + before["share"]
    after_clock = after["gates"] + after["below"] + after["share"]
    return [before["flops"], before_clock, after["flops"], after_clock,
            after["flops"] + after_clock - before["flops"] - before_clock]


def count(groups, before, after):
    first, second = [sum(side[group.name]["registers"] for group in groups) for side in (before, after)]
    return str(first) if first == second else "%d / %d" % (first, second)


def signed(value):
    return "%+.2f" % (value if abs(value) >= 0.005 else 0.0)


def cells(numbers):
    return [mw(value) for value in numbers[:-1]] + [signed(numbers[-1])]


def total(rows):
    return [sum(values) for values in zip(*rows)]


def gated_table(before, after, tags):
    rows = []
    level_sums = {}
    for level, label in ((TILE, "all tile groups, each tile"), (TOP, "all of the top's own groups")):
        groups = [group for group in GATED_GROUPS if group.level == level]
        estimates = []
        for estimate in dict.fromkeys(group.estimate for group in groups):
            members = [group for group in groups if group.estimate == estimate]
            numbers = [gated_numbers(before[group.name], after[group.name]) for group in members]
            figure = "%+.1f" % -ESTIMATES[estimate]
            for group, values in zip(members, numbers):
                rows.append([group.name, "``%s``" % group.unit, count([group], before, after)]
                            + cells(values) + [figure if len(members) == 1 else ""])
            if len(members) > 1:
                rows.append(["*%s*" % estimate, "", count(members, before, after)]
                            + cells(total(numbers)) + [figure])
            estimates.append(ESTIMATES[estimate])
            level_sums.setdefault(level, []).extend(numbers)
        rows.append(["**%s**" % label, "", count(groups, before, after)]
                    + cells(total(level_sums[level])) + ["%+.1f" % -sum(estimates)])
    header = ["Group", "Unit", "Flops", "Before, flops", "Before, clock", "After, flops", "After, gates",
              "After, below the gates", "After, other clock buffers", "Change", "Estimate at the virus load"]
    return table("Gated register groups in mW, each tile and the top's own, %s" % tags, header, rows)


def multiplexed_table(before, after, tags):
    rows = []
    for group in MULTIPLEXED_GROUPS:
        rows.append([group.name, "``%s``" % "``, ``".join(group.unit.split(", ")),
                     count([group], before, after)]
                    + cells(multiplexed_numbers(before[group.name], after[group.name])))
    header = ["Group", "Unit", "Flops", "Before, flops", "Before, clock", "After, flops", "After, clock", "Change"]
    return table("Register groups left on multiplexers in mW, each tile and the top's own, %s" % tags, header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before-tile-run", required=True, help="the tile's sign-off folder before")
    parser.add_argument("--before-top-run", required=True, help="the top's sign-off folder before")
    parser.add_argument("--after-tile-run", default="build/signoff/mde_tile", help="the tile's sign-off folder after")
    parser.add_argument("--after-top-run", default="build/signoff/mde_top", help="the top's sign-off folder after")
    parser.add_argument("--top-config", default="signoff/mde_top.toml", help="gives the power added to each SRAM")
    args = parser.parse_args()

    # Read each folder once, even where before and after are the same
    levels = {}
    runs = {}

    def level(name, run):
        key = (name, os.path.realpath(run))
        if key not in levels:
            levels[key] = Level(name, run, args.top_config if name == TOP else None)
        return levels[key]

    def measured(level_run, groups):
        key = id(level_run)
        if key not in runs:
            runs[key] = Run(level_run)
        return measure(runs[key], groups)

    pairs = {
        TILE: (level(TILE, args.before_tile_run), level(TILE, args.after_tile_run)),
        TOP: (level(TOP, args.before_top_run), level(TOP, args.after_top_run)),
    }
    for side in (0, 1):
        check_tiles(pairs[TILE][side], pairs[TOP][side])
    workloads = {run.workload() for pair in pairs.values() for run in pair}
    if len(workloads) != 1:
        raise Failure("the runs ran different workloads: %s" % sorted(workloads))
    test, mode, corner = workloads.pop()
    tags = "%s, mode %s, corner %s (before: %s; %s; after: %s; %s)" % (
        test, mode, corner, pairs[TILE][0].tag, pairs[TOP][0].tag, pairs[TILE][1].tag, pairs[TOP][1].tag)

    # Match every group in each run, a level at a time
    before = {}
    after = {}
    for name, (first, second) in pairs.items():
        groups = [group for group in GATED_GROUPS + MULTIPLEXED_GROUPS if group.level == name]
        say("%s: matching %d groups before and after" % (name, len(groups)))
        before.update(measured(first, groups))
        after.update(measured(second, groups))

    text = signoff_table(pairs, tags)
    text += "\n" + gated_table(before, after, tags)
    text += "\n" + multiplexed_table(before, after, tags)
    print(text, end="", flush=True)
    say("done: tile %+.2f mW, top %+.2f mW" % tuple(
        pair[1].figure("power_mw") - pair[0].figure("power_mw") for pair in pairs.values()))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, ir_sum.Failure, OSError, KeyError, ValueError) as failure:
        print("power_compare FAIL: %s" % failure, file=sys.stderr, flush=True)
        sys.exit(1)
