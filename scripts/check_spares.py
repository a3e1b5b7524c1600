#!/usr/bin/env python3
"""Spare cells and revision tie pairs of a routed level."""

import argparse
import math
import os
import re
import sys

from layout_db import Failure, Layout, level_library, overlaps, plain

KINDS = [("dff", "SDFHx1", 2), ("inv", "INVx1", 4), ("buf", "BUFx2", 2), ("nand", "NAND2x1", 4),
         ("nor", "NOR2x1", 4), ("aoi", "AOI22x1", 2), ("oai", "OAI22x1", 2), ("xor", "XOR2x1", 2)]
VT = "_ASAP7_75t_R"
TIE_LOW = "TIELOx1" + VT
TIE_HIGH = "TIEHIx1" + VT

# Repair may size a spare flop up where its next scan hop is long
FLOP_SIZES = ["SDFHx%d%s" % (drive, VT) for drive in (1, 2, 3)]

# Tile regions, each with its label and the test of its registers' names
TILE_CLUSTERS = {
    "lanes": ("lanes (g_lane*)", lambda name: name.startswith("g_lane[")),
    "adder_tree": ("adder tree (u_adder_tree*)", lambda name: name.startswith("u_adder_tree.")),
    "fifo": ("broadcast FIFO (u_bcast_fifo*)", lambda name: name.startswith("u_bcast_fifo.")),
    "control": ("control (every other register)",
                lambda name: not re.match(r"^(g_lane\[|u_adder_tree\.|u_bcast_fifo\.)", name)),
}
TOP_UNITS = {"src_buf": 3, "jnd_build": 4, "bcast": 3, "select": 4, "above_buf": 3, "cfg_core": 2, "cfg_ahb": 3}
LIMIT = {"mde_tile": 5.0, "mde_top": 10.0}
PIN_REACH = 5.0
BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB)")
LOAD_DEPTH = 12

# Minimum spacing and width of M1 and M2 in the kit, in DB units of 1 nm
SPACING = 18
WIRE = 18


def say(text):
    print("spares: " + text, flush=True)


class Check:
    def __init__(self):
        self.results = []

    def rule(self, name, problems, detail):
        verdict = "FAIL" if problems else "PASS"
        self.results.append((name, verdict))
        say("%s %s: %s" % (verdict, name, detail))
        for problem in problems[:12]:
            say("  %s" % problem)
        if len(problems) > 12:
            say("  and %d more" % (len(problems) - 12))


class Design:
    """Connectivity queries over a read layout."""

    def __init__(self, layout):
        self.layout = layout
        self.masters = layout.library.masters

    def master(self, inst):
        return self.masters[self.layout.components[inst].master]

    def is_register(self, inst):
        component = self.layout.components[inst]
        return "CLK" in self.masters[component.master].pins and not component.master.startswith("ICG")

    def attached(self, net, role):
        """Give the cell pins and ports of a net that drive it (role "driver") or load it (role "load")."""
        port_direction = "INPUT" if role == "driver" else "OUTPUT"
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst is None:
                if self.layout.ports.get(pin, ("",))[0] == port_direction:
                    found.append((None, pin))
            elif inst in self.layout.components:
                master = self.master(inst)
                if pin in (master.outputs() if role == "driver" else master.inputs()):
                    found.append((inst, pin))
        return found

    def net_of(self, inst, pin):
        return self.layout.pin_net.get((inst, pin))

    def back(self, net):
        """Follow a net back through buffers and inverters; give the cells passed and the end."""
        passed = []
        for _ in range(64):
            drivers = self.attached(net, "driver") if net else []
            if len(drivers) != 1:
                return passed, ("none" if not drivers else "several", net)
            inst, pin = drivers[0]
            if inst is None:
                return passed, ("port", pin)
            master = self.layout.components[inst].master
            if BUFFERS.match(master) and "A" in self.master(inst).pins:
                passed.append(inst)
                net = self.net_of(inst, "A")
                continue
            return passed, ("cell", inst, pin)
        return passed, ("loop", net)

    def clock_source(self, inst):
        """Follow a register's clock back through buffers and clock gates to where it starts."""
        net = self.net_of(inst, "CLK")
        for _ in range(8):
            _, end = self.back(net) if net else ([], ("none", None))
            if end[0] != "cell" or not self.layout.components[end[1]].master.startswith("ICG"):
                return end
            net = self.net_of(end[1], "CLK")
        return ("loop", net)

    def forward(self, net):
        """Give every load reached from a net through buffers and inverters."""
        reached = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in self.attached(current, "load"):
                if inst is not None and BUFFERS.match(self.layout.components[inst].master):
                    queue.append(self.net_of(inst, self.master(inst).outputs()[0]))
                else:
                    reached.append((inst, pin))
        return reached


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def expected_clusters(level):
    """Give each expected cluster with its unit's label, register test and clock port."""
    clusters = {}
    if level == "mde_tile":
        for region, (label, test) in TILE_CLUSTERS.items():
            for index in range(2):
                clusters["%s_%d" % (region, index)] = (label, test, "core_clk")
    else:
        for unit, count in TOP_UNITS.items():
            prefix = "u_%s." % unit
            clock = "ahb_clk" if unit == "cfg_ahb" else "core_clk"
            for index in range(count):
                clusters["%s_%d" % (unit, index)] = ("u_%s*" % unit, lambda name, prefix=prefix: name.startswith(prefix), clock)
        clusters["west_0"] = ("registers at the dec_* ports", None, "core_clk")
        clusters["east_0"] = ("registers at the ahb_* ports", None, "ahb_clk")
    return clusters


def port_registers(design, pattern):
    """Give the registers that drive output ports of a name pattern through buffers and inverters."""
    found = set()
    for port, (direction, net) in design.layout.ports.items():
        if direction == "OUTPUT" and re.match(pattern, port):
            _, end = design.back(net)
            if end[0] == "cell" and design.is_register(end[1]):
                found.add(end[1])
    return found


def read_chains(path):
    if not os.path.isfile(path):
        raise Failure("no chain list %s" % path)
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^chain (\d+) (\S+) (\S+) (\d+)$", line.rstrip())
        if match:
            current = int(match.group(1))
            chains[current] = []
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            chains[current].append(plain(line.strip()))
        else:
            raise Failure("%s:%d: unread line: %s" % (path, number, line.rstrip()))
    return chains


def spare_cells(components):
    return {name: component for name, component in components.items() if name.startswith("spare_")}


def check_clusters(check, design, clusters):
    """Find each expected cluster with exactly its cells, and place it."""
    layout = design.layout
    found = {}
    problems = []
    sized = []
    for cluster in clusters:
        cells = {}
        for kind, master, count in KINDS:
            for index in range(count):
                name = "spare_%s_%s%d" % (cluster, kind, index)
                component = layout.components.get(name)
                if component is None:
                    problems.append("%s: %s missing" % (cluster, name))
                    continue
                allowed = FLOP_SIZES if kind == "dff" else [master + VT]
                if component.master not in allowed:
                    problems.append("%s: %s is %s, not %s" % (cluster, name, component.master, " or ".join(allowed)))
                elif component.master != master + VT:
                    sized.append("%s is %s" % (name, component.master))
                cells[name] = component
        tie = layout.components.get("spare_%s_tie" % cluster)
        if tie is None:
            problems.append("%s: spare_%s_tie missing" % (cluster, cluster))
        else:
            if tie.master != TIE_LOW:
                problems.append("%s: spare_%s_tie is %s, not %s" % (cluster, cluster, tie.master, TIE_LOW))
            cells[tie.name] = tie
        unplaced = [name for name, component in cells.items() if component.x is None]
        if unplaced:
            problems.append("%s: unplaced %s" % (cluster, " ".join(unplaced)))
        elif cells:
            centres = [layout.centre(component) for component in cells.values()]
            found[cluster] = {"cells": cells, "centre": (sum(x for x, _ in centres) / len(centres),
                                                        sum(y for _, y in centres) / len(centres))}
    names = set("spare_%s_%s%d" % (cluster, kind, index) for cluster in clusters
                for kind, _, count in KINDS for index in range(count))
    names.update("spare_%s_tie" % cluster for cluster in clusters)
    strangers = sorted(set(spare_cells(layout.components)) - names)
    if strangers:
        problems.append("%d spare cells beyond the expected ones, such as %s" % (len(strangers), " ".join(strangers[:4])))
    faulty = set(problem.split(":")[0] for problem in problems)
    detail = "%d of %d clusters with their 23 cells of the right masters, %d of the flops sized up" % (
        len([cluster for cluster in found if cluster not in faulty]), len(clusters), len(sized))
    check.rule("clusters", problems, detail)
    for line in sized:
        say("  sized up: " + line)
    return found


def check_quarters(check, design, clusters, found):
    """Count the tile's clusters in the quadrants about its centre lines, and part each region's two."""
    x1, y1, x2, y2 = design.layout.die
    names = ("north-west", "north-east", "south-west", "south-east")
    quarters = {name: [] for name in names}
    problems = []
    for cluster in clusters:
        if cluster not in found:
            problems.append("%s: not found, in no quarter" % cluster)
            continue
        x, y = found[cluster]["centre"]
        quarter = ("north" if y >= (y1 + y2) / 2 else "south") + ("-east" if x >= (x1 + x2) / 2 else "-west")
        found[cluster]["quarter"] = quarter
        quarters[quarter].append(cluster)
    for quarter in names:
        if len(quarters[quarter]) != 2:
            problems.append("the %s quarter holds %s, not two clusters" % (quarter, " ".join(quarters[quarter]) or "none"))
    regions = {}
    for cluster in found:
        regions.setdefault(cluster.rsplit("_", 1)[0], []).append(cluster)
    for region, members in sorted(regions.items()):
        places = [found[cluster]["quarter"] for cluster in members if "quarter" in found[cluster]]
        if len(set(places)) != len(places):
            problems.append("%s lie together in the %s quarter" % (" and ".join(sorted(members)), places[0]))
    check.rule("quarters", problems, "clusters about the centre lines at (%.3f, %.3f) um: %s" % (
        (x1 + x2) / 2, (y1 + y2) / 2, ", ".join("%s %s" % (quarter, " ".join(quarters[quarter]) or "none")
                                                for quarter in names)))


def unit_registers(design, level, clusters):
    """Give each cluster's unit or region registers, which never hold a spare flop."""
    registers = {}
    plain_registers = [name for name in design.layout.components
                       if not name.startswith("spare_") and design.is_register(name)]
    for cluster, (label, test, _) in clusters.items():
        if test is not None:
            registers[cluster] = [name for name in plain_registers if test(name)]
    if level == "mde_top":
        registers["west_0"] = sorted(name for name in port_registers(design, r"^dec_") if not name.startswith("spare_"))
        registers["east_0"] = sorted(name for name in port_registers(design, r"^ahb_") if not name.startswith("spare_"))
    return registers


def check_distance(check, design, level, clusters, found, registers):
    layout = design.layout
    limit = LIMIT[level]
    problems = []
    say("%-13s %-32s %9s %18s %6s %9s  %s" % ("cluster", "unit", "registers", "centre (um)", "cells", "distance",
                                              "nearest register"))
    for cluster, (label, _, _) in clusters.items():
        if cluster not in found:
            problems.append("%s: not found, no distance" % cluster)
            continue
        entry = found[cluster]
        centre = entry["centre"]
        candidates = registers.get(cluster, [])
        if not candidates:
            problems.append("%s: no registers of %s found" % (cluster, label))
            continue
        nearest = min(candidates, key=lambda name: distance(centre, layout.centre(layout.components[name])))
        gap = distance(centre, layout.centre(layout.components[nearest]))
        entry["distance"] = gap
        say("%-13s %-32s %9d %18s %6d %6.2f um  %s" % (cluster, label, len(candidates),
                                                       "(%.2f, %.2f)" % centre, len(entry["cells"]), gap, nearest))
        if gap > limit:
            problems.append("%s: centre (%.2f, %.2f) is %.2f um from %s, over %.0f um"
                            % (cluster, centre[0], centre[1], gap, nearest, limit))
    gaps = [entry["distance"] for entry in found.values() if "distance" in entry]
    spare_flops = len([name for name in design.layout.components if name.startswith("spare_") and design.is_register(name)])
    check.rule("distance", problems, "%d clusters measured, farthest %.2f um from its unit (limit %.0f um), "
               "the %d spare flops in no unit" % (len(gaps), max(gaps) if gaps else float("nan"), limit, spare_flops))


def check_channels(check, design, found):
    """Keep every cluster out of the gaps between tiles of a row."""
    layout = design.layout
    tiles = [component for component in layout.components.values() if component.master == "mde_tile"]
    rows = {}
    for tile in tiles:
        rows.setdefault(round(tile.y, 3), []).append(layout.box(tile))
    gaps = []
    for boxes in rows.values():
        boxes.sort()
        for left, right in zip(boxes, boxes[1:]):
            gaps.append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
    problems = []
    if len(tiles) != 8 or len(gaps) != 6:
        problems.append("%d tiles and %d channels found, not 8 and 6" % (len(tiles), len(gaps)))
    for cluster, entry in found.items():
        inside = [name for name, component in entry["cells"].items()
                  if any(overlaps(layout.box(component), gap) for gap in gaps)]
        if inside:
            problems.append("%s: %d cells in a channel, such as %s" % (cluster, len(inside), inside[0]))
    inside = sum(int(problem.split(": ")[1].split()[0]) for problem in problems if " in a channel" in problem)
    check.rule("channels", problems, "%d spare cells in the %d channels between tiles" % (inside, len(gaps)))


def check_tied(check, design, found, named=None):
    problems = []
    pins = 0
    for cluster, entry in found.items():
        tie_net = "spare_%s_low" % cluster
        drivers = design.attached(tie_net, "driver")
        if drivers != [("spare_%s_tie" % cluster, "L")]:
            problems.append("%s: %s is driven by %s, not by spare_%s_tie/L" % (cluster, tie_net, drivers, cluster))
        for name, component in entry["cells"].items():
            if name.endswith("_tie"):
                continue
            flop = "_dff" in name
            for pin in design.master(name).inputs():
                if flop and pin in ("CLK", "SI"):
                    continue
                net = design.net_of(name, pin)
                if flop and pin == "SE":
                    _, end = design.back(net) if net else ([], ("none", None))
                    if end != ("port", "scan_en"):
                        problems.append("%s/SE is on %s, not on the scan enable from scan_en" % (name, net))
                    continue
                if named is not None and name in named:
                    continue
                pins += 1
                if net != tie_net:
                    problems.append("%s/%s is on %s, not on %s" % (name, pin, net or "no net", tie_net))
    detail = "%d spare inputs on their cluster's tie net, flops' SE on scan_en" % pins
    if named is not None:
        detail += ", the %d spares of the spare map left to the used rule" % len(named)
    check.rule("tied", problems, detail)


def spare_kind(cluster, name):
    return re.sub(r"\d+$", "", name[len("spare_%s_" % cluster):])


def chain_hop(load, flop):
    """Tell whether a load of a spare flop's QN is the next hop of its scan chain."""
    inst, pin = load
    return (inst is None and pin.startswith("scan_out[")) or (inst not in (None, flop) and pin == "SI")


def spare_use(design, cluster, name):
    """Give how the connections of a spare differ from those of a free one, nothing for a free spare.

    A free gate has every input on its cluster's tie net and no load. A free
    flop has D on the tie net, and its QN reaches the next hop of its chain
    alone.
    """
    tie_net = "spare_%s_low" % cluster
    flop = "_dff" in name
    master = design.master(name)
    found = []
    for pin in master.inputs():
        if flop and pin != "D":
            continue
        net = design.net_of(name, pin)
        if net != tie_net:
            found.append("%s on %s" % (pin, net or "no net"))
    for pin in master.outputs():
        net = design.net_of(name, pin)
        if not net:
            continue
        if flop:
            loads = [load for load in design.forward(net) if not chain_hop(load, name)]
            verb = "reaches %d off its chain" % len(loads)
        else:
            loads = design.attached(net, "load")
            verb = "drives %d" % len(loads)
        if loads:
            found.append("%s on %s %s, such as %s/%s" % ((pin, net, verb) + loads[0]))
    return found


def read_spare_map(path):
    """Give the rows of a spare map as line number, signal, kind and instance."""
    if not os.path.isfile(path):
        raise Failure("no spare map %s" % path)
    lines = open(path).read().split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != ["signal", "kind", "instance"]:
        raise Failure("%s does not begin with the header signal, kind, instance" % path)
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not all(re.match(r"^\S+$", field) for field in fields):
            raise Failure("%s:%d: unread line: %s" % (path, number, line))
        rows.append((number, fields[0], fields[1], plain(fields[2])))
    say("%s names %d spares" % (path, len(rows)))
    return rows


def check_used(check, design, found, rows):
    """Hold the spares whose connections differ from a free spare's to the spare map, one row each."""
    spares = {name: cluster for cluster, entry in found.items() for name in entry["cells"] if not name.endswith("_tie")}
    used = {}
    for name, cluster in sorted(spares.items()):
        differences = spare_use(design, cluster, name)
        if differences:
            used[name] = differences
    problems = []
    named = {}
    signals = {}
    for number, signal, kind, instance in rows:
        if instance in named:
            problems.append("row %d names %s again, already given to %s" % (number, instance, named[instance]))
            continue
        if signal in signals:
            problems.append("row %d gives %s to %s as well as to %s" % (number, signal, instance, signals[signal]))
        named[instance] = signal
        signals[signal] = instance
        if instance not in spares:
            problems.append("row %d names %s for %s, which is no spare cell of a cluster" % (number, instance, signal))
            continue
        if spare_kind(spares[instance], instance) != kind:
            problems.append("row %d names %s as a %s spare for %s, but it is a %s spare"
                            % (number, instance, kind, signal, spare_kind(spares[instance], instance)))
        if instance not in used:
            problems.append("row %d names %s for %s, but its connections are those of a free spare"
                            % (number, instance, signal))
    for name in sorted(set(used) - set(named)):
        problems.append("%s is used (%s), but the spare map does not name it" % (name, "; ".join(used[name][:2])))

    # List the used spares by cluster
    say("%-11s %-22s %-5s %-16s %s" % ("cluster", "spare", "kind", "signal", "connections"))
    for name in sorted(used, key=lambda name: (spares[name], name)):
        say("%-11s %-22s %-5s %-16s %s" % (spares[name], name, spare_kind(spares[name], name),
                                           named.get(name, "(not named)"), "; ".join(used[name])))
    clusters = sorted(set(spares[name] for name in used))
    for cluster in clusters:
        members = [name for name in spares if spares[name] == cluster]
        taken = [name for name in members if name in used]
        say("  %s: %d of its %d spares used, %d free" % (cluster, len(taken), len(members), len(members) - len(taken)))
    check.rule("used", problems, "%d spares used in %d clusters, %d named by the spare map, %d spares free"
               % (len(used), len(clusters), len(named), len(spares) - len(used)))


def check_chains(check, design, clusters, found, chains):
    problems = []
    listed = {}
    for chain, flops in chains.items():
        for index, flop in enumerate(flops):
            listed[flop] = (chain, index)
    flops = [name for entry in found.values() for name in entry["cells"] if "_dff" in name]
    for flop in sorted(flops):
        if flop not in listed:
            problems.append("%s is in no chain of the chain list" % flop)
        si_net = design.net_of(flop, "SI")
        qn_net = design.net_of(flop, "QN")
        _, end = design.back(si_net) if si_net else ([], ("none", None))
        if end[0] == "cell" and end[1] == flop:
            problems.append("%s/SI loops back to its own QN" % flop)
        elif not (end[0] == "port" and end[1].startswith("scan_in[")) and \
                not (end[0] == "cell" and design.is_register(end[1]) and end[2] == "QN"):
            problems.append("%s/SI is driven by %s, not by a chain" % (flop, end))
        reached = design.forward(qn_net) if qn_net else []
        onward = [load for load in reached if load[1] == "SI" and load[0] not in (None, flop)] + \
                 [load for load in reached if load[0] is None and load[1].startswith("scan_out[")]
        if not onward:
            problems.append("%s/QN drives no SI and no scan output" % flop)

    # Check that each spare flop's chain is of this level and of its clock alone
    domains = {}
    for flop in sorted(flops):
        if flop not in listed:
            continue
        chain = listed[flop][0]
        clock = clusters[flop[len("spare_"):].rsplit("_", 1)[0]][2]
        domains.setdefault(chain, {}).setdefault(clock, []).append(flop)
    members = 0
    for chain, by_clock in sorted(domains.items()):
        if len(by_clock) > 1:
            problems.append("chain %d holds spare flops of %s" % (chain, " and ".join(sorted(by_clock))))
        for clock, spares in sorted(by_clock.items()):
            strangers = []
            for name in chains[chain]:
                if name not in design.layout.components or not design.is_register(name):
                    strangers.append("%s, no register of this level" % name)
                    continue
                source = design.clock_source(name)
                if source != ("port", clock):
                    strangers.append("%s, clocked from %s" % (name, source[-1]))
            members += len(chains[chain])
            if strangers:
                problems.append("chain %d, with %d spare flops on %s, holds %d flops off that clock or level, such as %s"
                                % (chain, len(spares), clock, len(strangers), strangers[0]))
    check.rule("chains", problems, "%d spare flops, each listed in a chain and wired in it from scan_in to scan_out, "
               "on %d chains whose %d flops were traced to their clock ports" % (len(flops), len(domains), members))
    return listed


def check_clocks(check, design, clusters, found, chains, listed):
    problems = []
    drivers = []
    for cluster, entry in found.items():
        clock = clusters[cluster][2]
        for flop in sorted(name for name in entry["cells"] if "_dff" in name):
            net = design.net_of(flop, "CLK")
            passed, end = design.back(net) if net else ([], ("none", None))
            driver = passed[0] if passed else end[-1]
            if passed:
                drivers.append("%s/CLK on %s from %s (%s), %d buffers from %s" % (
                    flop, net, driver, design.layout.components[driver].master, len(passed), end[-1]))
            if end[0] == "cell" and design.layout.components[end[1]].master.startswith("ICG"):
                problems.append("%s/CLK lies below the clock gate %s" % (flop, end[1]))
            elif end != ("port", clock):
                problems.append("%s/CLK comes from %s, not from the port %s" % (flop, end, clock))
            elif not passed:
                drivers.append("%s/CLK directly on the port %s" % (flop, clock))
            if flop in listed:
                chain, index = listed[flop]
                for neighbour in chains[chain][max(index - 1, 0):index] + chains[chain][index + 1:index + 2]:
                    if neighbour not in design.layout.components:
                        problems.append("chain %d lists %s, which the layout lacks" % (chain, neighbour))
                        continue
                    other = design.net_of(neighbour, "CLK")
                    _, source = design.back(other) if other else ([], ("none", None))
                    if source[0] == "cell" and design.layout.components[source[1]].master.startswith("ICG"):
                        _, source = design.back(design.net_of(source[1], "CLK"))
                    if source != ("port", clock):
                        problems.append("%s sits in chain %d beside %s of %s" % (flop, chain, neighbour, source))
    for line in drivers:
        say("  " + line)
    check.rule("clocks", problems, "%d spare flops, each on an ungated leaf of its own clock port and chained "
               "with that clock's flops" % len(drivers))


def check_intact(check, design, initial_path):
    say("reading spare cells of %s" % initial_path)
    if not os.path.isfile(initial_path):
        raise Failure("no initial layout %s" % initial_path)
    initial = {}
    inside = False
    for line in open(initial_path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[1].startswith("spare_"):
                initial[plain(words[1])] = words[2]
    if not inside:
        raise Failure("%s has no COMPONENTS section" % initial_path)
    final = {name: component.master for name, component in spare_cells(design.layout.components).items()}
    problems = []
    resized = {"up": [], "down": []}
    for name, master in sorted(initial.items()):
        if name not in final:
            problems.append("%s (%s) removed" % (name, master))
        elif final[name] != master and not (master in FLOP_SIZES and final[name] in FLOP_SIZES):
            problems.append("%s resized from %s to %s" % (name, master, final[name]))
        elif final[name] != master:
            direction = "up" if FLOP_SIZES.index(final[name]) > FLOP_SIZES.index(master) else "down"
            resized[direction].append("%s from %s to %s" % (name, master, final[name]))
    for name in sorted(set(final) - set(initial)):
        problems.append("%s (%s) added" % (name, final[name]))
    if not initial:
        problems.append("%s holds no spare cell" % initial_path)
    check.rule("intact", problems, "%d spare cells of %s still present with their masters, %d of the flops sized up "
               "and %d sized down since" % (len(initial), os.path.basename(initial_path), len(resized["up"]),
                                            len(resized["down"])))
    for direction in ("up", "down"):
        for line in resized[direction]:
            say("  sized %s: %s" % (direction, line))


def find_pairs(design):
    """Group the tie cells of the revision_bit wrappers by wrapper."""
    wrappers = {}
    for name, component in design.layout.components.items():
        if component.master not in (TIE_LOW, TIE_HIGH) or name.startswith("spare_"):
            continue
        match = re.match(r"^(u_cfg_ahb\..*?)\.(?:g_(?:high|low)\.)?u_(high|low)$", name)
        if match:
            wrappers.setdefault(match.group(1), {})[match.group(2)] = name
    pairs = {}
    for wrapper, cells in wrappers.items():
        bits = re.findall(r"\[(\d+)\]", wrapper)
        high = cells.get("high")
        low = cells.get("low")
        if high and low and bits and design.layout.components[high].master == TIE_HIGH and \
                design.layout.components[low].master == TIE_LOW:
            pairs[wrapper] = {"bit": int(bits[-1]), "high": high, "low": low}
    return pairs


def check_ties(check, design, clusters, pairs, base=None):
    """Allow tie cells in the pairs, the clusters and on synthesis constants alone.

    A metal change cannot remove the tie cell whose load it moves, so a tie
    that drove a load in the base layout may drive nothing after the change.
    """
    layout = design.layout
    cluster_ties = set("spare_%s_tie" % cluster for cluster in clusters)
    pair_ties = set()
    guarded = set()
    for pair in pairs.values():
        pair_ties.update((pair["high"], pair["low"]))
        for _, _, net in connected_output(design, pair):
            guarded.update(inst for inst, _ in design.attached(net, "load"))
    ties = sorted(name for name, component in layout.components.items() if component.master.startswith("TIE"))
    constants = []
    freed = []
    problems = []
    for name in ties:
        if name in cluster_ties or name in pair_ties:
            continue
        master = layout.components[name].master
        pin = design.master(name).outputs()[0]
        loads = design.attached(design.net_of(name, pin), "load") if design.net_of(name, pin) else []
        if name.startswith("spare_") or ".u_revision." in name:
            problems.append("%s (%s) stands among the spare or revision cells" % (name, master))
        elif not loads and base_loads(base, name, master, pin):
            freed.append((name, base_loads(base, name, master, pin)))
        elif not loads:
            problems.append("%s (%s) drives nothing" % (name, master))
        elif any(inst is None or inst.startswith("spare_") or inst in guarded or
                 layout.components[inst].master.startswith("TIE") for inst, _ in loads):
            problems.append("%s (%s) drives %s, a spare cell, a revision load, a port or a tie"
                            % (name, master, " ".join("%s/%s" % load for load in loads[:3])))
        else:
            constants.append(name)
    detail = "%d tie cells: %d of the revision pairs, %d of the spare clusters, %d synthesis constants" % (
        len(ties), len(pair_ties.intersection(ties)), len(cluster_ties.intersection(ties)), len(constants))
    if base:
        detail += ", %d left without a load by the change" % len(freed)
    check.rule("ties", problems, detail)
    for name in constants:
        say("  synthesis constant %s (%s)" % (name, layout.components[name].master))
    for name, loads in freed:
        say("  left without a load by the change: %s (%s), which drove %s in %s"
            % (name, layout.components[name].master, " ".join("%s/%s" % load for load in loads), base.layout.path))


def base_loads(base, name, master, pin):
    """Give the loads of a tie cell's output in the layout before the change, if it held the same cell."""
    if base is None or name not in base.layout.components or base.layout.components[name].master != master:
        return []
    net = base.net_of(name, pin)
    return base.attached(net, "load") if net else []


def check_pair_placement(check, design, pairs):
    layout = design.layout
    problems = []
    bits = sorted(pair["bit"] for pair in pairs.values())
    if bits != list(range(16)):
        problems.append("revision bits %s found, not 0 to 15 once each" % bits)
    say("%-44s %4s %20s %20s" % ("pair", "bit", "TIEHI at (um)", "TIELO at (um)"))
    for wrapper, pair in sorted(pairs.items(), key=lambda item: item[1]["bit"]):
        high = layout.components[pair["high"]]
        low = layout.components[pair["low"]]
        if high.x is None or low.x is None:
            problems.append("%s: a tie cell is unplaced" % wrapper)
            continue
        first, second = layout.box(high), layout.box(low)
        pair["footprint"] = (min(first[0], second[0]), min(first[1], second[1]),
                             max(first[2], second[2]), max(first[3], second[3]))
        say("%-44s %4d %20s %20s" % (wrapper, pair["bit"], "(%.3f, %.3f)" % (high.x, high.y),
                                     "(%.3f, %.3f)" % (low.x, low.y)))
        touching = abs(first[2] - second[0]) < 1e-4 or abs(second[2] - first[0]) < 1e-4
        if abs(first[1] - second[1]) > 1e-4 or not touching:
            problems.append("%s: %s at (%.3f, %.3f) and %s at (%.3f, %.3f) are not abutted in one row"
                            % (wrapper, high.name, high.x, high.y, low.name, low.x, low.y))
            pair["footprint"] = None
        for component in (high, low):
            if component.status != "FIXED":
                problems.append("%s: %s is %s, not FIXED" % (wrapper, component.name, component.status))
    apart = set(problem.split(":")[0] for problem in problems if ": " in problem)
    check.rule("pair_placement", problems, "%d revision pairs, %d of them a TIEHI and a TIELO abutted in one row "
               "and FIXED" % (len(pairs), len(set(pairs) - apart)))


def uncovered(footprint, covers):
    """Give the pieces of a box, in DB units, that no cover overlaps."""
    xs = sorted(set([footprint[0], footprint[2]] + [value for box in covers for value in (box[0], box[2])
                                                    if footprint[0] < value < footprint[2]]))
    ys = sorted(set([footprint[1], footprint[3]] + [value for box in covers for value in (box[1], box[3])
                                                    if footprint[1] < value < footprint[3]]))
    pieces = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in covers):
                pieces.append((x1, y1, x2, y2))
    return pieces


def area(boxes):
    return sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)


def inside(piece, boxes):
    return any(box[0] <= piece[0] and piece[2] <= box[2] and box[1] <= piece[1] and piece[3] <= box[3]
               for box in boxes)


def clip(box, frame):
    return (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))


def nearest(tracks, value):
    """Give the track nearest a value, the lower one of two at equal distance."""
    return min(tracks, key=lambda track: abs(track - value))


def pair_windows(design, pair, tracks):
    """Give the openings, in DB units, that the obstructions of a pair must leave.

    M1 opens over each output pin's shapes and one spacing around them. M2
    opens along the M2 track nearest the middle of the two pins' bars, from
    the westmost to the eastmost of the bars' middles and their nearest M3
    tracks, widened by two wires and a spacing at each end and by a spacing
    above and below the wire. Coordinates are halved as the placement script
    halves them, in whole DB units.
    """
    layout = design.layout
    units = layout.units
    windows = {"M1": [], "M2": []}
    bars = []
    for name, pin in ((pair["high"], "H"), (pair["low"], "L")):
        shapes = [tuple(int(round(value * units)) for value in box)
                  for box in layout.pin_boxes(layout.components[name], pin, "M1")]
        if not shapes:
            return None, "no M1 shapes of %s/%s" % (name, pin)
        windows["M1"].append((min(box[0] for box in shapes) - SPACING, min(box[1] for box in shapes) - SPACING,
                              max(box[2] for box in shapes) + SPACING, max(box[3] for box in shapes) + SPACING))
        tallest = 0
        for box in shapes:
            if box[3] - box[1] > tallest:
                tallest = box[3] - box[1]
                bar = box
        bars.append(bar)
    middles = [((bar[0] + bar[2]) // 2, (bar[1] + bar[3]) // 2) for bar in bars]
    track = nearest(tracks["M2"], (middles[0][1] + middles[1][1]) // 2)
    ends = [value for x, _ in middles for value in (x, nearest(tracks["M3"], x))]
    reach = 2 * WIRE + SPACING
    windows["M2"].append((min(ends) - reach, track - SPACING - WIRE // 2, max(ends) + reach, track + SPACING + WIRE // 2))
    missed = [bar for bar in bars if not bar[1] <= track - WIRE // 2 or not track + WIRE // 2 <= bar[3]]
    if missed:
        return windows, "the M2 track at y %.3f um crosses only one of the two pins" % (track / units)
    return windows, None


def check_pair_obstructions(check, design, pairs, tracks):
    layout = design.layout
    units = layout.units
    problems = []
    if len(pairs) != 16:
        problems.append("%d revision pairs found, not 16" % len(pairs))
    openings = []
    for wrapper, pair in sorted(pairs.items(), key=lambda item: item[1]["bit"]):
        if pair.get("footprint") is None:
            problems.append("%s: no single footprint to judge" % wrapper)
            continue
        footprint = tuple(int(round(value * units)) for value in pair["footprint"])
        windows, fault = pair_windows(design, pair, tracks)
        if windows is None:
            problems.append("%s: %s" % (wrapper, fault))
            continue
        if fault:
            problems.append("%s: %s" % (wrapper, fault))
        pair["opening"] = tuple(value / units for value in windows["M2"][0])

        # Let the obstructions stop one spacing short of both ends of the pair
        # A neighbour's pin can take its via right at the cell edge. No wire
        # fits in so narrow a strip, and pair_wires finds any that lies there.
        x1, y1, x2, y2 = footprint
        inner = (x1 + SPACING, y1, x2 - SPACING, y2)
        for layer in ("M1", "M2"):
            covers = [tuple(int(round(value * units)) for value in box) for blockage_layer, box in layout.blockages
                      if blockage_layer == layer and overlaps(box, pair["footprint"])]
            if not covers:
                problems.append("%s: no %s obstruction over the pair" % (wrapper, layer))
                continue
            allowed = [clip(window, inner) for window in windows[layer]]
            allowed += [(x1, y1, x1 + SPACING, y2), (x2 - SPACING, y1, x2, y2)]
            outside = [piece for piece in uncovered(footprint, covers) if not inside(piece, allowed)]
            if outside:
                problems.append("%s: %.4f um2 of %s open outside its windows, such as (%.3f, %.3f)-(%.3f, %.3f)"
                                % ((wrapper, area(outside) / units ** 2, layer) +
                                   tuple(value / units for value in outside[0])))
            for window in windows[layer]:
                wanted = clip(window, inner)
                shut = area([wanted]) - area(uncovered(wanted, covers))
                if shut > 0:
                    problems.append("%s: %.4f um2 of the %s window (%.3f, %.3f)-(%.3f, %.3f) is obstructed"
                                    % ((wrapper, shut / units ** 2, layer) + tuple(value / units for value in wanted)))
        west, bottom, east, top = windows["M2"][0]
        openings.append((east - west) / units)
        say("  %s: M2 open along the track at y %.3f um from x %.3f to %.3f um" % (
            wrapper, (bottom + top) / 2 / units, west / units, east / units))
    check.rule("pair_obstructions", problems, "M1 and M2 obstructions over %d pairs, open on M1 at the H and L pins "
               "and on M2 along one track joining them (openings %.3f to %.3f um long)"
               % (len(pairs), min(openings) if openings else 0.0, max(openings) if openings else 0.0))


def connected_output(design, pair):
    """Give the tie cell and net of a pair that has a load, and any second one."""
    connected = []
    for name, pin in ((pair["high"], "H"), (pair["low"], "L")):
        net = design.net_of(name, pin)
        if net and any(inst != name for inst, _ in design.layout.nets.get(net, [])):
            connected.append((name, pin, net))
    return connected


def check_pair_wires(check, design, pairs):
    problems = []
    if len(pairs) != 16:
        problems.append("%d revision pairs found, not 16" % len(pairs))
    shapes = 0
    for wrapper, pair in sorted(pairs.items(), key=lambda item: item[1]["bit"]):
        footprint = pair.get("footprint")
        if footprint is None:
            problems.append("%s: no single footprint to judge" % wrapper)
            continue
        own = set(design.net_of(name, pin) for name, pin in ((pair["high"], "H"), (pair["low"], "L"))) - {None}
        areas = [footprint] + ([pair["opening"]] if "opening" in pair else [])
        for net, layer, box in design.layout.wires:
            if layer in ("M1", "V1", "M2") and any(overlaps(box, place) for place in areas):
                shapes += 1
                if net not in own:
                    problems.append("%s: net %s has %s at (%.3f, %.3f)-(%.3f, %.3f) over the pair"
                                    % ((wrapper, net, layer) + box))
    others = len([problem for problem in problems if " over the pair" in problem])
    check.rule("pair_wires", problems, "%d M1, V1 and M2 shapes of other signal nets over the pairs, %d of the pairs' "
               "own nets" % (others, shapes - others))


def reaches_read_register(design, start, bit):
    """Follow the logic from a cell's outputs to the AHB read data register of a bit."""
    target = re.compile(r"^u_cfg_ahb\.ahb_hrdata\[%d\]" % bit)
    frontier = [start]
    seen = set()
    for depth in range(1, LOAD_DEPTH + 1):
        following = []
        for inst in frontier:
            if inst in seen:
                continue
            seen.add(inst)
            for pin in design.master(inst).outputs():
                for load, load_pin in design.attached(design.net_of(inst, pin), "load"):
                    if load is None:
                        continue
                    if design.is_register(load):
                        if target.match(load) and load_pin == "D":
                            return load, depth
                    else:
                        following.append(load)
        frontier = following
    return None, None


def pin_centre(layout, inst, pin):
    boxes = layout.pin_boxes(layout.components[inst], pin, "M1")
    if not boxes:
        return None
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def check_pair_loads(check, design, pairs):
    layout = design.layout
    values = {}
    gaps = []
    problems = []
    if len(pairs) != 16:
        problems.append("%d revision pairs found, not 16" % len(pairs))
    say("%-44s %4s %-26s %-30s %9s  %s" % ("pair", "bit", "connected", "load", "pin gap", "read register"))
    for wrapper, pair in sorted(pairs.items(), key=lambda item: item[1]["bit"]):
        connected = connected_output(design, pair)
        if len(connected) != 1:
            problems.append("%s: %d of its tie outputs drive a load, not one" % (wrapper, len(connected)))
            continue
        tie, pin, net = connected[0]
        values[pair["bit"]] = 1 if pin == "H" else 0
        loads = [load for load in design.attached(net, "load") if load[0] != tie]
        if not loads:
            problems.append("%s: %s/%s on %s has no load" % (wrapper, tie, pin, net))
            continue
        for load, load_pin in loads:
            if load is None:
                problems.append("%s: %s/%s drives the port %s" % (wrapper, tie, pin, load_pin))
                continue
            master = layout.components[load].master
            start, end = pin_centre(layout, tie, pin), pin_centre(layout, load, load_pin)
            gap = distance(start, end) if start and end else float("nan")
            gaps.append(gap)
            register, depth = (None, None) if master.startswith("TIE") or design.is_register(load) else \
                reaches_read_register(design, load, pair["bit"])
            say("%-44s %4d %-26s %-30s %6.2f um  %s" % (wrapper, pair["bit"], "%s/%s" % (tie.split(".")[-1], pin),
                                                       "%s/%s (%s)" % (load, load_pin, master.split("_ASAP7")[0]), gap,
                                                       "%s, %d levels" % (register, depth) if register else "none"))
            if not start or not end:
                problems.append("%s: no M1 shapes of %s/%s or %s/%s to measure" % (wrapper, tie, pin, load, load_pin))
            elif gap > PIN_REACH:
                problems.append("%s: %s/%s is %.2f um from its load's pin %s/%s, over %.0f um"
                                % (wrapper, tie, pin, gap, load, load_pin, PIN_REACH))
            if master.startswith("TIE"):
                problems.append("%s: %s/%s drives another tie cell %s" % (wrapper, tie, pin, load))
            elif register is None:
                problems.append("%s: the load %s (%s) of %s/%s reaches no D of ahb_hrdata[%d] within %d levels"
                                % (wrapper, load, master, tie, pin, pair["bit"], LOAD_DEPTH))
    if len(values) == 16:
        word = sum(value << bit for bit, value in values.items())
        say("revision pairs read MAJOR %d, MINOR %d (0x%04X)" % (word >> 8, word & 0xFF, word))
    check.rule("pair_loads", problems, "%d of %d pairs drive read logic into their ahb_hrdata bit from a pin at most "
               "%.2f um from the load's pin (limit %.0f um)"
               % (len(set(pairs) - set(problem.split(":")[0] for problem in problems)), len(pairs),
                  max(gaps) if gaps else float("nan"), PIN_REACH))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("mde_tile", "mde_top"))
    parser.add_argument("--def", dest="def_path", help="final layout, build/LEVEL/6_final.def by default")
    parser.add_argument("--initial", help="placed layout with the spare cells as made, build/LEVEL/3_place.def")
    parser.add_argument("--chains", help="chain list, build/LEVEL/scan_chains.txt by default")
    parser.add_argument("--tile-lef", default="build/mde_tile/mde_tile.lef")
    parser.add_argument("--spare-map", help="spares that a metal change of the layout uses, one row each")
    parser.add_argument("--base", help="layout before the change, build/LEVEL/6_final.def by default")
    args = parser.parse_args()
    level = args.level
    build = os.path.join("build", level)
    def_path = args.def_path or os.path.join(build, "6_final.def")
    check = Check()
    try:
        library = level_library(level, say, args.tile_lef)
        rows = read_spare_map(args.spare_map) if args.spare_map else None

        # Read the layout, keeping the wires over the tie cells
        wanted = tracks = None
        if level == "mde_top":
            wanted, tracks = read_ahead(library, def_path)
        layout = Layout(library, def_path, say, wanted)
        design = Design(layout)
        say("%s: %d components, %d nets, %d ports, %d blockages, %d wire shapes near tie cells"
            % (level, len(layout.components), len(layout.nets), len(layout.ports), len(layout.blockages),
               len(layout.wires)))

        clusters = expected_clusters(level)
        found = check_clusters(check, design, clusters)
        if level == "mde_tile":
            check_quarters(check, design, clusters, found)
        registers = unit_registers(design, level, clusters)
        check_distance(check, design, level, clusters, found, registers)
        if level == "mde_top":
            check_channels(check, design, found)
        check_tied(check, design, found, None if rows is None else set(row[3] for row in rows))
        if rows is not None:
            check_used(check, design, found, rows)
        chains = read_chains(args.chains or os.path.join(build, "scan_chains.txt"))
        listed = check_chains(check, design, clusters, found, chains)
        check_clocks(check, design, clusters, found, chains, listed)
        check_intact(check, design, args.initial or os.path.join(build, "3_place.def"))
        pairs = find_pairs(design) if level == "mde_top" else {}
        if level == "mde_top":
            check_pair_placement(check, design, pairs)
            check_pair_obstructions(check, design, pairs, tracks)
            check_pair_wires(check, design, pairs)
            check_pair_loads(check, design, pairs)
        else:
            say("no revision pairs are made in %s" % level)
        # Read the layout before the change for the ties it left without a load
        base = None
        if rows is not None:
            base = Design(Layout(library, args.base or os.path.join(build, "6_final.def"), say))
        check_ties(check, design, clusters, pairs, base)
    except Failure as failure:
        say("FAIL %s cannot be judged: %s" % (level, failure))
        return 1
    failed = [name for name, verdict in check.results if verdict == "FAIL"]
    if failed:
        say("%s FAIL: %d of %d rules failed (%s)" % (level, len(failed), len(check.results), " ".join(failed)))
        return 1
    say("%s PASS: %d rules" % (level, len(check.results)))
    return 0


def read_ahead(library, path):
    """Give the boxes of every placed tie cell of a DEF and its M2 rows and M3 columns of tracks.

    The DEF is read up to its components, ahead of the whole file. Tracks are
    in DB units.
    """
    if not os.path.isfile(path):
        raise Failure("no DEF %s" % path)
    boxes = []
    tracks = {"M2": set(), "M3": set()}
    units = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("TRACKS "):
            match = re.match(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
            if not match:
                raise Failure("%s: unread tracks: %s" % (path, line.strip()))
            axis, start, count, step, layer = match.groups()
            if (layer, axis) in (("M2", "Y"), ("M3", "X")):
                tracks[layer].update(int(start) + index * int(step) for index in range(int(count)))
        elif line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and " TIE" in line:
            match = re.search(r"^\s*- \S+ (TIE\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and match.group(1) in library.masters and units:
                master = library.masters[match.group(1)]
                x, y = float(match.group(2)) / units, float(match.group(3)) / units
                boxes.append((x, y, x + master.width, y + master.height))
    for layer, values in tracks.items():
        if not values:
            raise Failure("%s has no %s tracks" % (path, layer))
    return boxes, {layer: sorted(values) for layer, values in tracks.items()}


if __name__ == "__main__":
    sys.exit(main())
