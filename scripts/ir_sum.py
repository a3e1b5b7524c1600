#!/usr/bin/env python3
"""Static drop of both levels summed on every tile copy."""

import argparse
import csv
import os
import re
import sys

SUPPLY_V = 0.7
NETS = {"VDD": SUPPLY_V, "VSS": 0.0}
TILES = 8

# Limits in percent of the supply
ALL_SUM = 2.4
CLOCK_SUM = 1.6
TOP_CLOCK = 1.0
TILE_PINS = 1.0
TILE_CLOCK = 0.6

CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class Failure(Exception):
    pass


def say(text):
    print("ir_sum: " + text, flush=True)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path, module):
    """Return the cells of one module, the cells that each net reaches at A or CLK, and the net each cell drives."""
    if not os.path.isfile(path):
        raise Failure("no netlist %s" % path)
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % module, text, re.M)
    if not start:
        raise Failure("%s has no module %s" % (path, module))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    loads = {}
    drives = {}
    cells = {}
    for master, name, pins in CELL.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        name = plain(name)
        cells[name] = master
        for pin, net in PIN.findall(pins):
            net = plain(net)
            if pin in ("A", "CLK"):
                loads.setdefault(net, []).append(name)
            elif pin in ("Y", "GCLK"):
                drives[name] = net
    if not cells:
        raise Failure("%s: no cell in module %s" % (path, module))
    return cells, loads, drives


def clock_tree(cells, loads, drives, nets):
    """Return the buffers, inverters and gates that the nets reach through each other."""
    found = set()
    pending = list(nets)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name in loads.get(net, []):
            if not CLOCK_CELL.match(cells[name]) or name in found:
                continue
            found.add(name)
            output = drives.get(name)
            if output and output not in seen:
                seen.add(output)
                pending.append(output)
    return found


def clock_cells(path, module, clocks):
    """Return the buffers, inverters and gates of the clock trees, and all cell names, of one module."""
    cells, loads, drives = read_netlist(path, module)
    found = clock_tree(cells, loads, drives, clocks)
    if not found:
        raise Failure("%s: no clock buffer on %s in %s" % (path, " ".join(clocks), module))
    return found, cells


def read_voltages(path, nominal):
    """Return {instance: worst drop in V} and the count of wire segments from a voltage report."""
    if not os.path.isfile(path):
        raise Failure("no voltage report %s" % path)
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if len(rows) < 2:
        raise Failure("%s holds no data" % path)
    header = [column.strip().lower() for column in rows[0]]

    def column(*patterns):
        for index, title in enumerate(header):
            if any(re.search(pattern, title) for pattern in patterns):
                return index
        return None

    instance_column = column(r"^inst")
    pin_column = column(r"term", r"^pin")
    node_column = column(r"^node", r"^name")
    drop_column = column(r"drop")
    voltage_column = drop_column if drop_column is not None else column(r"volt", r"^v$", r"^v\b")
    if voltage_column is None or (instance_column is None and pin_column is None and node_column is None):
        raise Failure("%s: header %s names no voltage or no instance column" % (path, rows[0]))
    scale = 1e-3 if "mv" in header[voltage_column] else 1.0

    worst = {}
    segments = 0
    for number, row in enumerate(rows[1:], 2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != len(header):
            raise Failure("%s:%d: %d fields where the header has %d" % (path, number, len(row), len(header)))
        try:
            volts = float(row[voltage_column]) * scale
        except ValueError:
            raise Failure("%s:%d: unread voltage %r" % (path, number, row[voltage_column]))
        instance = plain(row[instance_column]) if instance_column is not None else ""
        pin = plain(row[pin_column]) if pin_column is not None else ""
        if not instance and node_column is not None:
            node = plain(row[node_column])
            if "/" in node:
                instance, pin = node.rsplit("/", 1)
        if instance and pin_column is None and "/" in instance:
            instance, pin = instance.rsplit("/", 1)
        if not instance or instance == "-":
            segments += 1
            continue
        drop = abs(volts) if drop_column is not None else abs(nominal - volts)
        worst[instance] = max(drop, worst.get(instance, 0.0))
    if not worst:
        raise Failure("%s: no instance rows among %d" % (path, len(rows) - 1))
    return worst, segments


def pct(volts):
    return 100.0 * volts / SUPPLY_V


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-run", default="build/signoff/mde_tile", help="the tile's sign-off folder")
    parser.add_argument("--top-run", default="build/signoff/mde_top", help="the top's sign-off folder")
    parser.add_argument("--tile-netlist", help="default TILE_RUN/layout/final.v, else build/mde_tile/6_final.v")
    parser.add_argument("--top-netlist", help="default TOP_RUN/layout/final.v, else build/mde_top/6_final.v")
    args = parser.parse_args()

    def netlist(given, run, level):
        if given:
            return given
        signed = os.path.join(run, "layout", "final.v")
        return signed if os.path.isfile(signed) else os.path.join("build", level, "6_final.v")

    # Both levels' voltage reports come first, from their own sign-off runs
    reports = [os.path.join(run, "ir", "%s.voltage.csv" % net) for run in (args.tile_run, args.top_run) for net in NETS]
    missing = [path for path in reports if not os.path.isfile(path)]
    if missing:
        raise Failure("no voltage report %s, so a sign-off run with the ir check must come first"
                      % ", ".join(missing))

    # Find the clock trees of both levels
    tile_netlist = netlist(args.tile_netlist, args.tile_run, "mde_tile")
    top_netlist = netlist(args.top_netlist, args.top_run, "mde_top")
    tile_clock, tile_cells = clock_cells(tile_netlist, "mde_tile", ["core_clk"])
    top_clock, top_cells = clock_cells(top_netlist, "mde_top", ["core_clk", "ahb_clk"])
    copies = sorted(name for name, master in top_cells.items() if master == "mde_tile")
    say("tile %s: %d cells, %d on the clock tree" % (tile_netlist, len(tile_cells), len(tile_clock)))
    say("top %s: %d cells, %d on the clock trees, %d tile copies" % (top_netlist, len(top_cells), len(top_clock), len(copies)))

    # Count the clock gates as clock cells, every one of them
    gates = {}
    for level, cells, clock in (("tile", tile_cells, tile_clock), ("top", top_cells, top_clock)):
        every = {name for name, master in cells.items() if master.startswith("ICG")}
        astray = sorted(every - clock)
        if astray:
            raise Failure("%s: %d clock gates are not on a clock tree, such as %s" % (level, len(astray), astray[0]))
        gates[level] = every
        say("%s: %d clock gates counted as clock cells" % (level, len(every)))
    if len(copies) != TILES:
        raise Failure("%s has %d instances of mde_tile, %d expected" % (top_netlist, len(copies), TILES))

    results = []
    for net, nominal in NETS.items():
        tile_file = os.path.join(args.tile_run, "ir", "%s.voltage.csv" % net)
        top_file = os.path.join(args.top_run, "ir", "%s.voltage.csv" % net)
        say("%s: reading %s and %s" % (net, tile_file, top_file))
        tile_drop, tile_segments = read_voltages(tile_file, nominal)
        top_drop, top_segments = read_voltages(top_file, nominal)

        # Keep the netlist's logic cells, without fill and taps, which draw no current
        # Rows that the netlist lacks are physical cells of the layout alone.
        for level, cells, drops in (("tile", tile_cells, tile_drop), ("top", top_cells, top_drop)):
            logic = {name for name, master in cells.items() if not PHYSICAL_CELL.match(master)}
            kept = {name: drop for name, drop in drops.items() if name in logic}
            if len(kept) < 0.9 * len(logic):
                raise Failure("%s: %s voltages name %d of the netlist's %d logic cells, so the names do not match"
                              % (net, level, len(kept), len(logic)))
            say("%s: %s: %d logic cells with a voltage, %d other rows left out"
                % (net, level, len(kept), len(drops) - len(kept)))
            drops.clear()
            drops.update(kept)
        say("%s: %d tile instances and %d segments, %d top instances and %d segments"
            % (net, len(tile_drop), tile_segments, len(top_drop), top_segments))

        # Every clock cell and tile copy must have a figure
        for level, wanted, drops in (("tile", tile_clock, tile_drop), ("top", top_clock, top_drop),
                                     ("top", set(copies), top_drop)):
            missing = sorted(wanted - set(drops))
            if missing:
                raise Failure("%s: %d %s instances have no voltage, such as %s" % (net, len(missing), level, missing[0]))

        # The tile's worst cell and worst clock cell
        tile_worst = max(tile_drop, key=tile_drop.get)
        clock_worst = max(tile_clock, key=tile_drop.get)
        top_clock_worst = max(top_clock, key=top_drop.get)
        copy_worst = max(copies, key=top_drop.get)
        pin_drop = top_drop[copy_worst]

        # Limits of each level's share, then the sums on the worst copy
        checks = [
            ("top clock cells", top_drop[top_clock_worst], TOP_CLOCK, top_clock_worst),
            ("tile supply pins", pin_drop, TILE_PINS, copy_worst),
            ("tile clock cells", tile_drop[clock_worst], TILE_CLOCK, clock_worst),
            ("sum, all cells", pin_drop + tile_drop[tile_worst], ALL_SUM, "%s/%s" % (copy_worst, tile_worst)),
            ("sum, clock cells", pin_drop + tile_drop[clock_worst], CLOCK_SUM, "%s/%s" % (copy_worst, clock_worst)),
        ]
        for level, drops in (("tile", tile_drop), ("top", top_drop)):
            if gates[level]:
                worst_gate = max(gates[level], key=drops.get)
                say("%s: %s worst clock gate %.2f mV (%.2f%%) at %s" % (
                    net, level, 1e3 * drops[worst_gate], pct(drops[worst_gate]), worst_gate))
        for copy in copies:
            say("%s: %s pins %.2f mV, worst cell %.2f mV, worst clock cell %.2f mV" % (
                net, copy, 1e3 * top_drop[copy], 1e3 * (top_drop[copy] + tile_drop[tile_worst]),
                1e3 * (top_drop[copy] + tile_drop[clock_worst])))
        for name, drop, limit, where in checks:
            results.append((net, name, drop, limit, where))

    # Report
    failed = 0
    for net, name, drop, limit, where in results:
        ok = pct(drop) <= limit
        failed += not ok
        print("ir_sum: %-4s %s %-17s %6.2f mV %5.2f%% (limit %.1f%%) at %s"
              % ("ok" if ok else "FAIL", net, name, 1e3 * drop, pct(drop), limit, where), flush=True)
    sums = [pct(drop) for net, name, drop, limit, where in results if name.startswith("sum")]
    print("ir_sum %s: %d of %d limits met, worst sum %.2f%% of %.1f V" % (
        "FAIL" if failed else "PASS", len(results) - failed, len(results), max(sums), SUPPLY_V), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as failure:
        print("ir_sum FAIL: %s" % failure, flush=True)
        sys.exit(1)
