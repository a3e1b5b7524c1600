#!/usr/bin/env python3
"""Targets table of the README from one sign-off run."""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys
import tomllib

from signoff_inputs import sha256

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("mde_tile", "mde_top")
# Enable pin of a clock gate's cell, flat or in a level of its own
GATE = re.compile(r"(^|[./])u_icg/ENA$")
POWER_TARGET_MW = {"mde_tile": 11.8, "mde_top": 197.0}
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# Targets that only the documents state
CHAIN_FLOPS = 400
TILE_CHAINS = 16
TOP_CHAINS = 160
ASPECT_LIMIT = 1.3
UTILIZATION_TARGET = 58.0
ENGINE_CELLS = 217000

# Port groups of each level, matched on the port name without its bit index
TOP_PORTS = {
    "candidate": ["cand*"],
    "source": ["src_*"],
    "decision": ["dec_*"],
    "above": ["above_*"],
    "ahb": ["ahb_h*", "ahb_rst_n"],
    "scan": ["core_rst_n", "scan_*"],
}
TILE_PORTS = {
    "candidate": ["cand_*"],
    "spine": ["bcast_*", "rst_n", "cost_*"],
    "scan": ["scan_*"],
}
TILE_BUDGETS = {"candidate": "cand", "spine": "spine", "scan": "scan"}


class Failure(Exception):
    pass


def say(text):
    print("targets_table: " + text, file=sys.stderr, flush=True)


def ps(value_ns):
    return "%+.1f ps" % (1e3 * value_ns)


def count(value):
    return "{:,}".format(int(round(value)))


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def not_measured(reason):
    return "not measured: " + reason


def read_text(path):
    if not os.path.isfile(path):
        raise Failure("no file %s" % path)
    with open(path) as file:
        return file.read()


class Report:
    """One level's sign-off report.json and its folder."""

    def __init__(self, build, level, run=None):
        self.level = level
        self.run = run or level
        self.folder = os.path.join(build, "signoff", self.run)
        path = os.path.join(self.folder, "report.json")
        if not os.path.isfile(path):
            raise Failure("no sign-off report %s" % path)
        with open(path) as file:
            data = json.load(file)
        for key in ("verdict", "figures", "checks", "inputs"):
            if key not in data:
                raise Failure("%s has no %s" % (path, key))
        self.path = path
        self.data = data

    def figure(self, name):
        value = self.data["figures"].get(name)
        if not isinstance(value, (int, float)):
            raise Failure("%s: no figure %s" % (self.path, name))
        return value

    def check(self, name):
        check = self.data["checks"].get(name)
        if check is None:
            raise Failure("%s: no check %s" % (self.path, name))
        return check

    def item(self, check, name):
        for item in self.check(check).get("items", []):
            if item.get("name") == name:
                return item
        raise Failure("%s: check %s has no item %s" % (self.path, check, name))

    def item_number(self, check, name, pattern):
        item = self.item(check, name)
        match = re.search(pattern, item.get("text", ""))
        if not match:
            raise Failure("%s: %s %s reads %r, not %s" % (self.path, check, name, item.get("text"), pattern))
        return item, match

    def input_hash(self, suffix):
        found = [value for key, value in self.data["inputs"].items() if key.endswith(suffix)]
        if len(found) != 1:
            raise Failure("%s: %d inputs end with %s, one expected" % (self.path, len(found), suffix))
        return found[0]

    def failed_items(self):
        failed = []
        for check_name, check in self.data["checks"].items():
            if check.get("status") in ("pass", "n/a"):
                continue
            items = [item["name"] for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
            failed.append("%s %s" % (check_name, ", ".join(items)) if items else check_name)
        return failed


def check_layout(build, report, path=None):
    """Return the routed DEF's short hash and time, after matching it to the report."""
    path = path or os.path.join(build, report.level, "6_final.def")
    if not os.path.isfile(path):
        raise Failure("no routed layout %s" % path)
    name = os.path.relpath(path, build)
    if name.startswith(".."):
        raise Failure("%s lies outside the build folder %s" % (path, build))
    say("%s: hashing %s" % (report.level, path))
    actual = sha256(path)
    signed = report.input_hash(name)
    if actual != signed:
        raise Failure("%s is %s, but %s signed off %s, so the own checks would describe another layout"
                      % (path, actual[:8], report.path, signed[:8]))
    views = [os.path.join(os.path.dirname(path), "6_final." + kind) for kind in ("def", "v", "spef")]
    return actual[:8], max(os.path.getmtime(view) for view in views if os.path.exists(view))


def check_constraints(report):
    """Fail unless the SDCs that give the limits are the ones signed off."""
    for mode in MODES:
        name = "constraints/%s.%s.sdc" % (report.level, mode)
        if sha256(os.path.join(ROOT, name)) != report.input_hash(name):
            raise Failure("%s differs from the one that %s signed off" % (name, report.path))


def check_age(path, layout_time, what):
    if os.path.getmtime(path) < layout_time:
        raise Failure("%s is older than the routed layout of %s, so it comes from an earlier run; rerun the own checks"
                      % (path, what))


# Limits from the limits files and the SDCs

def read_limits(level):
    path = os.path.join(ROOT, "signoff", "%s.limits.toml" % level)
    if not os.path.isfile(path):
        raise Failure("no limits file %s" % path)
    with open(path, "rb") as file:
        return tomllib.load(file)


def sdc_clocks(path):
    """Return {clock: (period ns, setup ns, hold ns)} from an SDC in ps."""
    text = read_text(path)
    clocks = {}
    for name, period in re.findall(r"create_clock -name (\w+) -period (\d+)", text):
        setup = re.search(r"set_clock_uncertainty -setup (\d+) \[get_clocks %s\]" % name, text)
        hold = re.search(r"set_clock_uncertainty -hold (\d+) \[get_clocks %s\]" % name, text)
        if not (setup and hold):
            raise Failure("%s: clock %s has no setup or no hold uncertainty" % (path, name))
        clocks[name] = (int(period) / 1e3, int(setup.group(1)) / 1e3, int(hold.group(1)) / 1e3)
    if not clocks:
        raise Failure("%s creates no clock" % path)
    return clocks


def clock_limits(level, limits):
    """Return {(clock, mode): (period, setup, hold)}, the limits file and SDC agreeing."""
    found = {}
    for clock in limits.get("timing", {}).get("clock", []):
        hold, setup = clock["uncertainty_ns"]
        for mode in clock["modes"]:
            found[(clock["name"], mode)] = (clock["period_ns"], setup, hold)
    for mode in MODES:
        sdc = os.path.join(ROOT, "constraints", "%s.%s.sdc" % (level, mode))
        for name, values in sdc_clocks(sdc).items():
            listed = found.get((name, mode))
            if listed is None or any(abs(a - b) > 1e-9 for a, b in zip(listed, values)):
                raise Failure("%s: %s is %s, the limits file has %s" % (sdc, name, values, listed))
    return found


def tile_budgets():
    """Return {variable: ps} from the tile's function SDC."""
    path = os.path.join(ROOT, "constraints", "mde_tile.func.sdc")
    budgets = {name: int(value) for name, value in re.findall(r"^set (\w+) (\d+)\b", read_text(path), re.M)}
    for group in TILE_BUDGETS.values():
        for side in ("input", "output"):
            if "%s_%s" % (group, side) not in budgets:
                raise Failure("%s sets no %s_%s" % (path, group, side))
    return budgets


def top_budget(limits, port, mode):
    """Return the (input, output) budget in ns of a top port from its most specific entry."""
    entries = [entry for entry in limits["timing"]["port"] if mode in entry["modes"]]
    period = max(clock["period_ns"] for clock in limits["timing"]["clock"] if mode in clock["modes"])
    budget = [None, None]
    for entry in sorted(entries, key=lambda entry: entry["name"] != "*"):
        if not fnmatch.fnmatchcase(port, entry["name"]):
            continue
        for index, side in enumerate(("input", "output")):
            if "%s_ns" % side in entry:
                budget[index] = entry["%s_ns" % side][1]
            elif "%s_pct" % side in entry:
                budget[index] = period * entry["%s_pct" % side][1] / 100
    return tuple(budget)


# Timing reports of the sign-off

def read_groups(path):
    """Return {path group: worst slack ns} from a setup or hold report."""
    groups = {}
    for path_text in re.split(r"\n(?=Startpoint:)", read_text(path)):
        group = re.search(r"^Path Group: (.+)$", path_text, re.M)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", path_text)
        if group and slack:
            name = group.group(1).strip()
            groups[name] = min(float(slack.group(1)), groups.get(name, float("inf")))
    if not groups:
        raise Failure("%s holds no path" % path)
    return groups


def read_endpoints(path):
    """Return the worst slack at each port, the port delays that the SDC applied,
    and the slack at every clock gate's enable."""
    slacks = {"max": {}, "min": {}}
    delays = {"input": {}, "output": {}}
    gates = {"max": [], "min": []}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 7:
                kind, value, endpoint, startpoint = fields[1], float(fields[4]), fields[5], fields[6]
                if GATE.search(endpoint):
                    gates[kind].append((value, endpoint))
                for pin in (endpoint, startpoint):
                    if "/" not in pin:
                        worst = slacks[kind]
                        worst[pin] = min(value, worst.get(pin, float("inf")))
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
                port = fields[-1]
                if port.startswith("ports:"):
                    side = fields[1][4:-6]
                    delays[side][port[6:]] = max(float(fields[2]), delays[side].get(port[6:], 0.0))
    if not slacks["max"] or not (delays["input"] or delays["output"]):
        raise Failure("%s holds no port slack or no port delay" % path)
    return slacks, delays, gates


def read_first(path, pattern, what):
    """Return the match of a pattern in the first line of a report that has it."""
    if not os.path.isfile(path):
        raise Failure("no %s report %s" % (what, path))
    for line in open(path):
        match = re.search(pattern, line)
        if match:
            return match
    raise Failure("%s gives no %s" % (path, what))


class Timing:
    """Slack of a level by path group and by port, in every mode and corner."""

    def __init__(self, report):
        self.level = report.level
        self.groups = {}
        self.endpoints = {}
        self.gates = {}
        for mode in MODES:
            for corner in CORNERS:
                folder = os.path.join(report.folder, "timing", mode, corner)
                say("%s: timing %s %s" % (report.level, mode, corner))
                setup = read_groups(os.path.join(folder, "setup.rpt"))
                hold = read_groups(os.path.join(folder, "hold.rpt"))
                self.groups[(mode, corner)] = (setup, hold)
                slacks, delays, gates = read_endpoints(os.path.join(folder, "sta.tsv"))
                self.endpoints[(mode, corner)] = (slacks, delays)
                self.gates[(mode, corner)] = (gates, os.path.join(folder, "sta.tsv"))

                # Both reports must agree with the figures, to four digits
                for side, groups in (("setup", setup), ("hold", hold)):
                    figure = report.figure("%s_slack_%s_%s_ns" % (side, mode, corner))
                    if abs(min(groups.values()) - figure) > 6e-5:
                        raise Failure("%s: worst %s path %.4f ns, the figure %.6f ns"
                                      % (folder, side, min(groups.values()), figure))

    def gate_slacks(self):
        """Return the worst setup at SS and hold at FF over the clock gates' enables, in both modes."""
        worst = {}
        for mode in MODES:
            for corner, kind in (("SS", "max"), ("FF", "min")):
                gates, path = self.gates[(mode, corner)]
                if not gates[kind]:
                    raise Failure("%s records no clock gate enable" % path)
                worst[(mode, kind)] = (min(gates[kind]), len(gates[kind]))
        return worst

    def group(self, mode, names):
        """Return the worst setup and hold slack, each with its corner, over the named groups."""
        worst = []
        for index in (0, 1):
            found = [(groups[index][name], corner) for (each_mode, corner), groups in self.groups.items()
                     if each_mode == mode for name in names if name in groups[index]]
            worst.append(min(found) if found else None)
        return worst

    def ports(self, mode, patterns):
        """Return the worst slacks, ports and applied delays of a port group."""
        sessions = [value for (each_mode, _), value in self.endpoints.items() if each_mode == mode]
        ports = set()
        applied = {"input": set(), "output": set()}
        for slacks, delays in sessions:
            for side, found in delays.items():
                for port, delay in found.items():
                    if any(fnmatch.fnmatchcase(port_base(port), pattern) for pattern in patterns):
                        ports.add(port)
                        applied[side].add(round(delay * 1e3, 1))

        # An input's figure is the worst of the endpoints whose worst path starts at it
        worst = {"max": [], "min": []}
        for (each_mode, corner), (slacks, _) in self.endpoints.items():
            if each_mode != mode:
                continue
            for kind, found in slacks.items():
                worst[kind] += [(slack, corner) for port, slack in found.items() if port in ports]
        return (min(worst["max"]) if worst["max"] else None, min(worst["min"]) if worst["min"] else None,
                ports, applied)


# The project's own checks

def parse_flat(own_dir, layout_time):
    """Return {(corner, mode): figures} from the flat timing logs."""
    found = {}
    for corner in ("SS", "FF"):
        for mode in MODES:
            path = os.path.join(own_dir, "flat", "%s_%s.log" % (corner, mode))
            text = read_text(path)
            check_age(path, layout_time, "both levels")
            prefix = r"^flat: %s %s " % (corner, mode)
            setup = re.search(prefix + r"setup WNS\s+(-?[\d.]+) ps", text, re.M)
            hold = re.search(prefix + r"hold\s+WNS\s+(-?[\d.]+) ps", text, re.M)
            skew = re.search(prefix + r"core_clk skew ([\d.]+) ps \(limit ([\d.]+)\)", text, re.M)
            verdict = re.search(r"^flat_timing (PASS|FAIL)", text, re.M)
            if not (setup and hold and skew and verdict):
                raise Failure("%s has no setup, hold, skew or verdict line" % path)
            found[(corner, mode)] = {"setup": float(setup.group(1)), "hold": float(hold.group(1)),
                                     "skew": float(skew.group(1)), "skew_limit": float(skew.group(2)),
                                     "verdict": verdict.group(1)}
    return found


def parse_scan(own_dir, level, layout_time):
    path = os.path.join(own_dir, "scan_shift", level, "sim.log")
    text = read_text(path)
    check_age(path, layout_time, level)
    shape = re.search(r"^scan_shift: %s, (\d+) chains of (\d+) flops, longest (\d+)," % level, text, re.M)
    verdict = re.search(r"^scan_shift (PASS|FAIL)", text, re.M)
    if not (shape and verdict):
        raise Failure("%s has no chain line or no verdict" % path)
    chains, flops, longest = map(int, shape.groups())
    return {"chains": chains, "flops": flops, "longest": longest, "verdict": verdict.group(1)}


def parse_xcheck(own_dir):
    path = os.path.join(own_dir, "xcheck", "sim.log")
    match = re.search(r"^xcheck (PASS|FAIL): (.*)$", read_text(path), re.M)
    if not match:
        raise Failure("%s has no verdict" % path)
    return match.group(1), match.group(2).strip()


def single(pattern, text, what):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        raise Failure("the own-check log holds %d %s lines, one expected" % (len(found), what))
    return found[0]


def parse_own_log(path, layout_time):
    """Return the results of the checks that print to make's output alone."""
    text = read_text(path)
    check_age(path, layout_time, "both levels")

    # Targets of the floorplan
    single(r"^targets (PASS|FAIL):", text, "targets verdict")
    targets = {}
    for verdict, level, item, detail in re.findall(r"^targets: (ok|FAIL)\s+(\S+)\s+(\w+)\s+(.*)$", text, re.M):
        targets[(level, item)] = (verdict, detail.strip())
    wanted = {("mde_tile", "slvt_share"), ("mde_top", "slvt_share"), ("engine", "slvt_share"),
              ("mde_tile", "m6_free_routed"), ("mde_top", "channels")}
    missing = sorted(wanted - set(targets))
    if missing:
        raise Failure("the targets check in %s printed no %s" % (path, ", ".join("%s %s" % key for key in missing)))

    # Summed drop
    single(r"^ir_sum (PASS|FAIL):", text, "ir_sum verdict")
    drops = {}
    for verdict, net, name, percent, limit in re.findall(
            r"^ir_sum: (ok|FAIL)\s+(VDD|VSS) (.+?)\s+[\d.]+ mV\s+([\d.]+)% \(limit ([\d.]+)%\)", text, re.M):
        drops[(net, name.strip())] = (verdict, float(percent), float(limit))
    names = ("top clock cells", "tile supply pins", "tile clock cells", "sum, all cells", "sum, clock cells")
    missing = ["%s %s" % (net, name) for net in ("VDD", "VSS") for name in names if (net, name) not in drops]
    if missing:
        raise Failure("the ir_sum check in %s printed no %s" % (path, ", ".join(missing)))

    # Router rules of the top
    router = single(r"^router_markers (PASS|FAIL): (.*)$", text, "router_markers verdict")
    return {"targets": targets, "drops": drops, "router": router}


def cross_check(own, flat, scans):
    """Fail when make's output and the saved logs disagree, which means two runs."""
    text = own["text"]
    for (corner, mode), figures in flat.items():
        line = re.findall(r"^flat_timing \w+: %s %s setup WNS (-?[\d.]+)" % (corner, mode), text, re.M)
        for value in line:
            if abs(float(value) - figures["setup"]) > 0.05:
                raise Failure("make's output has %s %s setup %s ps, the flat log %.1f ps"
                              % (corner, mode, value, figures["setup"]))
    for level, scan in scans.items():
        for longest in re.findall(r"^scan_shift \w+: %s, \d+ chains, \d+ flops, longest (\d+)" % level, text, re.M):
            if int(longest) != scan["longest"]:
                raise Failure("make's output has %s chains of at most %s flops, the scan log %d"
                              % (level, longest, scan["longest"]))


# Rows of the table

def slack_text(setup, hold):
    parts = []
    for name, found in (("setup", setup), ("hold", hold)):
        if found is None:
            parts.append("%s: no path" % name)
        else:
            parts.append("%s %s (%s)" % (name, ps(found[0]), found[1]))
    return ", ".join(parts)


def port_text(timing, mode, patterns, budget_ps):
    """Return the cell text of a port group and its budget without the sides it lacks."""
    setup, hold, ports, applied = timing.ports(mode, patterns)
    if not ports:
        raise Failure("%s: no port of %s has a delay in %s mode" % (timing.level, " ".join(patterns), mode))
    budget = tuple(value if applied[side] else None for side, value in zip(("input", "output"), budget_ps))
    text = "%s port bits, %s" % (count(len(ports)), slack_text(setup, hold))
    odd = ["%s %s ps" % (side, "/".join("%g" % value for value in sorted(applied[side])))
           for side, value in zip(("input", "output"), budget) if applied[side] and applied[side] != {value}]
    if odd:
        text += ", applied " + ", ".join(odd)
    return text, budget


def budget_text(input_ps, output_ps):
    if input_ps == output_ps:
        return "%g ps" % input_ps
    parts = []
    if input_ps is not None:
        parts.append("in %g ps" % input_ps)
    if output_ps is not None:
        parts.append("out %g ps" % output_ps)
    return ", ".join(parts)


def layers_text(report):
    used = [layer for layer in range(1, 10) if report.figure("wire_length_M%d_um" % layer) > 0]
    item = report.item("routing", "top_layer")
    if not used:
        raise Failure("%s: no wire on any layer" % report.path)
    return "wire on M%d to M%d, %s (%s)" % (used[0], used[-1], item["text"], item["status"])


def build_rows(reports, limits, timings, flat, scans, xcheck, own):
    tile, top = reports["mde_tile"], reports["mde_top"]
    tile_timing, top_timing = timings["mde_tile"], timings["mde_top"]
    clocks = {level: clock_limits(level, limits[level]) for level in LEVELS}
    rows = []

    def own_missing(check):
        return not_measured("%s prints to make's output alone, and no --own-log was given" % check)

    # Clocks and modes
    period, setup, hold = clocks["mde_top"][("core_clk", "func")]
    if clocks["mde_tile"][("core_clk", "func")] != (period, setup, hold):
        raise Failure("the tile's and the top's core clock limits differ")
    rows.append(("core clock, function mode",
                 "%s ns, uncertainty %g ps setup, %g ps hold" % (period, 1e3 * setup, 1e3 * hold),
                 slack_text(*tile_timing.group("func", ["core_clk"])),
                 slack_text(*top_timing.group("func", ["core_clk"])),
                 "sign-off slack"))
    period, setup, hold = clocks["mde_top"][("ahb_clk", "func")]
    rows.append(("AHB clock, function mode, asynchronous to core",
                 "%s ns, uncertainty %g ps setup, %g ps hold" % (period, 1e3 * setup, 1e3 * hold),
                 "-", slack_text(*top_timing.group("func", ["ahb_clk"])), "sign-off slack"))
    max_delay = limits["mde_top"]["timing"]["max_delay_ns"]
    crossing = [top_timing.group(mode, ["path delay"])[0] for mode in MODES]
    if None in crossing:
        raise Failure("the top's timing reports hold no bounded crossing path in one mode")
    crossing = min(crossing)
    rows.append(("core reset and configuration crossings, bounded",
                 "%s ns max delay" % max_delay, "-",
                 "worst %s (%s), both modes" % (ps(crossing[0]), crossing[1]), "sign-off slack"))
    shift = {level: clocks[level][("core_clk", "shift")] for level in LEVELS}
    rows.append(("shift mode, both clocks",
                 "%s ns, uncertainty as in function" % shift["mde_top"][0],
                 slack_text(*tile_timing.group("shift", ["core_clk"])),
                 slack_text(*top_timing.group("shift", ["core_clk", "ahb_clk"])),
                 "sign-off slack"))
    flat_parts = []
    for mode in MODES:
        sessions = [(corner, flat[(corner, mode)]) for corner in ("SS", "FF")]
        setup = min((figures["setup"], corner) for corner, figures in sessions)
        hold = min((figures["hold"], corner) for corner, figures in sessions)
        failed = [corner for corner, figures in sessions if figures["verdict"] != "PASS"]
        flat_parts.append("%s setup %+.1f ps (%s), hold %+.1f ps (%s)%s" % (
            mode, setup[0], setup[1], hold[0], hold[1], ", FAIL at " + " ".join(failed) if failed else ""))
    flat_text = "; ".join(flat_parts)
    rows.append(("flat timing of both levels", ">= 0", "-", flat_text, "own flat-timing"))
    skew_limit = {figures["skew_limit"] for figures in flat.values()}
    if len(skew_limit) != 1:
        raise Failure("the flat logs give different skew limits")
    rows.append(("core clock skew across the hierarchy", "%g ps" % skew_limit.pop(), "-",
                 "%.1f ps (SS), %.1f ps (FF)" % tuple(max(flat[(corner, mode)]["skew"] for mode in MODES)
                                                    for corner in ("SS", "FF")),
                 "own flat-timing"))

    # Port budgets in function mode
    budgets = tile_budgets()
    top_limits = limits["mde_top"]
    # Take each group's budget from one of its ports, as the limits file matches names
    top_examples = {"candidate": "cand0_valid", "source": "src_valid", "decision": "dec_valid",
                    "above": "above_rd_valid", "ahb": "ahb_haddr", "scan": "scan_in"}
    names = [("candidate", "candidate links"), ("source", "source link"), ("decision", "decision output"),
             ("above", "above row"), ("ahb", "AHB, ahb_rst_n included"),
             ("spine", "tile's broadcast, rst_n, credit, cost"), ("scan", "core_rst_n, scan")]
    for group, title in names:
        limit_parts = []
        tile_cell = top_cell = "-"
        if group in TOP_PORTS:
            budget = tuple(None if value is None else round(value * 1e3, 1)
                           for value in top_budget(top_limits, top_examples[group], "func"))
            top_cell, budget = port_text(top_timing, "func", TOP_PORTS[group], budget)
            limit_parts.append("top " + budget_text(*budget))
        if group in TILE_PORTS:
            variable = TILE_BUDGETS[group]
            budget = (budgets[variable + "_input"], budgets[variable + "_output"])
            tile_cell, budget = port_text(tile_timing, "func", TILE_PORTS[group], budget)
            limit_parts.append("tile " + budget_text(*budget))
        rows.append(("port budget, " + title, ", ".join(limit_parts), tile_cell, top_cell, "sign-off slack by port"))
    budget = tuple(round(value * 1e3, 1) for value in top_budget(top_limits, "cand0_valid", "shift"))
    rows.append(("port budget, every port in shift mode", "40% of the shift period, " + budget_text(*budget),
                 port_text(tile_timing, "shift", ["*"], budget)[0], port_text(top_timing, "shift", ["*"], budget)[0],
                 "sign-off slack by port"))

    # Scan and reset
    scan_text = {level: "%d chains of %s flops, longest %d%s"
                 % (scan["chains"], count(scan["flops"]), scan["longest"],
                    "" if scan["verdict"] == "PASS" else ", FAIL") for level, scan in scans.items()}
    rows.append(("scan chains",
                 "tile %d, top ports %d, at most %d flops each" % (TILE_CHAINS, TOP_CHAINS, CHAIN_FLOPS),
                 scan_text["mde_tile"], scan_text["mde_top"], "own scan-shift-tile, scan-shift-top"))
    rows.append(("control outputs known after reset", "every one", "-",
                 "%s%s" % (xcheck[1], "" if xcheck[0] == "PASS" else ", FAIL"), "own xcheck"))

    # Floorplan and routing
    aspect = tile.figure("die_width_um") / tile.figure("die_height_um")
    rows.append(("tile aspect ratio", "%g" % ASPECT_LIMIT,
                 "%.2f (%.2f x %.2f um)" % (aspect, tile.figure("die_width_um"), tile.figure("die_height_um")),
                 "-", "sign-off placement"))
    rows.append(("tile utilization", "%g%%" % UTILIZATION_TARGET,
                 "%.1f%%" % tile.figure("utilisation_pct"), "-", "sign-off placement"))
    routing = {level: limits[level]["routing"]["top_layer"] for level in LEVELS}
    rows.append(("routing layers", "tile M1 to %s, top M1 to %s" % (routing["mde_tile"], routing["mde_top"]),
                 layers_text(tile), layers_text(top),
                 "sign-off routing"))
    def target(level, item):
        verdict, detail = own["targets"][(level, item)]
        detail = re.sub(r", limit [^)]*", "", re.sub(r" \(limit [^)]*\)", "", detail))
        return detail + ("" if verdict == "ok" else ", FAIL")

    if own:
        m6 = target("mde_tile", "m6_free_routed")
        channels = target("mde_top", "channels")
    else:
        m6 = channels = own_missing("targets")
    rows.append(("M6 tracks over the tile left to the top", "1/3", m6, "-", "own targets"))
    rows.append(("channels between tiles", "10 um", "-", channels, "own targets"))

    def slvt(level):
        verdict, detail = own["targets"][(level, "slvt_share")]
        share = re.match(r"([\d.]+%)", detail)
        if not share:
            raise Failure("the targets check's %s slvt_share reads %r" % (level, detail))
        return share.group(1) + ("" if verdict == "ok" else ", FAIL")

    if own:
        rows.append(("SLVT share of cells", "35%", slvt("mde_tile"),
                     "%s (engine %s)" % (slvt("mde_top"), slvt("engine")), "own targets"))
    else:
        rows.append(("SLVT share of cells", "35%", own_missing("targets"), own_missing("targets"), "own targets"))

    # Clock gates and clock slew
    gates = {}
    for report, timing in ((tile, tile_timing), (top, top_timing)):
        worst = timing.gate_slacks()
        parts = []
        for mode in MODES:
            (setup, _), gate_count = worst[(mode, "max")]
            (hold, _), _ = worst[(mode, "min")]
            parts.append("%s setup %s (SS), hold %s (FF)" % (mode, ps(setup), ps(hold)))
        gates[report.level] = "%d gates; %s" % (gate_count, "; ".join(parts))
    rows.append(("clock gating checks, every gate's enable", ">= 0", gates["mde_tile"], gates["mde_top"],
                 "sign-off slack at the gates"))
    build = os.path.dirname(os.path.dirname(tile.folder))
    tile_slew = read_first(os.path.join(build, "mde_tile", "reports", "views_tt_clock_slew.txt"),
                           r"worst ([\d.]+) ps at (\S+) over (\d+) clock pins", "clock slew")
    rounds = sorted((path for path in glob.glob(os.path.join(build, "mde_top", "reports", "5_3_eco_*_summary.txt"))
                     if re.search(r"5_3_eco_\d+_summary\.txt$", path)),
                    key=lambda path: int(re.search(r"5_3_eco_(\d+)_summary", path).group(1)))
    if not rounds:
        raise Failure("no ECO round's summary in %s" % os.path.join(build, "mde_top", "reports"))
    top_slew = read_first(rounds[-1],
                          r"tt clock slew worst ([\d.]+) ps at (\S+), (\d+) of (\d+) clock pins over", "clock slew")
    rows.append(("clock slew at TT, every clock pin, gates and buffers included", "60 ps",
                 "%s ps at ``%s``, %s pins" % (tile_slew.group(1), tile_slew.group(2), count(int(tile_slew.group(3)))),
                 "%s ps at ``%s``, %s of %s pins over" % (top_slew.group(1), top_slew.group(2), top_slew.group(3),
                                                        count(int(top_slew.group(4)))),
                 "own clock-slew reports of the flow"))
    power = {}
    for report in (tile, top):
        value = report.figure("power_mw")
        power[report.level] = "%.2f mW%s" % (value, "" if value <= POWER_TARGET_MW[report.level] else ", over")
    rows.append(("power at the virus load, routed netlist, TT", "tile %g mW, engine %g mW" % (
        POWER_TARGET_MW["mde_tile"], POWER_TARGET_MW["mde_top"]), power["mde_tile"], power["mde_top"],
        "sign-off power, goals"))

    # Static drop
    share = {}
    for report in (tile, top):
        parts = []
        for net in ("VDD", "VSS"):
            item, match = report.item_number("ir", "drop/" + net, r"^([\d.]+) % \(at most ([\d.]+)\)")
            parts.append("%s %.2f%%%s" % (net, float(match.group(1)), "" if item["status"] == "pass" else ", FAIL"))
        share[report.level] = ", ".join(parts)
    rows.append(("static drop at the virus load, each level's share of all instances",
                 "tile %g%%, top %g%%" % (limits["mde_tile"]["limits"]["ir_drop_pct"],
                                          limits["mde_top"]["limits"]["ir_drop_pct"]),
                 share["mde_tile"], share["mde_top"], "sign-off ir"))

    def drop(name):
        values = [own["drops"][(net, name)] for net in ("VDD", "VSS")]
        limit = {value[2] for value in values}
        if len(limit) != 1:
            raise Failure("ir_sum gives two limits for %s" % name)
        text = ", ".join("%s %.2f%%%s" % (net, value[1], "" if value[0] == "ok" else " FAIL")
                         for net, value in zip(("VDD", "VSS"), values))
        return "%.1f%%" % limit.pop(), text

    if own:
        tile_limit, tile_clock = drop("tile clock cells")
        top_limit, top_clock = drop("top clock cells")
        pins_limit, pins = drop("tile supply pins")
        rows.append(("static drop, each level's share at clock cells, and at the tile pins",
                     "tile %s, top %s, tile pins %s" % (tile_limit, top_limit, pins_limit),
                     tile_clock, "%s; tile pins %s" % (top_clock, pins), "own ir-sum"))
        for name, title in (("sum, all cells", "all cells"), ("sum, clock cells", "clock cells")):
            limit, text = drop(name)
            rows.append(("static drop summed on every tile copy, " + title, limit, "-",
                         "worst copy " + text, "own ir-sum"))
    else:
        rows.append(("static drop, each level's share at clock cells, and at the tile pins",
                     "tile 0.6%, top 1.0%, tile pins 1.0%", own_missing("ir-sum"), own_missing("ir-sum"),
                     "own ir-sum"))
        for title, limit in (("all cells", "2.4%"), ("clock cells", "1.6%")):
            rows.append(("static drop summed on every tile copy, " + title, limit, "-", own_missing("ir-sum"),
                         "own ir-sum"))

    # Throughput, latency and size
    goals = {goal["figure"]: goal for level in LEVELS for goal in limits[level].get("goal", [])}
    product = {}
    for report in (tile, top):
        cycles, lanes = report.figure("bench_block_cycles"), report.figure("bench_lanes")
        product[report.level] = "%d x %d = %s" % (cycles, lanes, count(cycles * lanes))
    item, match = top.item_number("goals", "block_cycles_x_lanes", r"^([\d.]+) \(at most ([\d.]+)\)")
    if float(match.group(1)) != top.figure("bench_block_cycles") * top.figure("bench_lanes"):
        raise Failure("%s: the goal's %s differs from the bench's figures" % (top.path, match.group(1)))
    rows.append(("block cycles times lanes, sources never stalling", count(goals["block_cycles_x_lanes"]["max"]),
                 product["mde_tile"], product["mde_top"] + ("" if item["status"] == "pass" else ", FAIL"),
                 "sign-off bench, goals"))
    rows.append(("decision latency, worst of all runs", "%d cycles" % goals["bench_max_decision_latency"]["max"],
                 "%d" % tile.figure("bench_max_decision_latency"), "%d" % top.figure("bench_max_decision_latency"),
                 "sign-off bench, goals"))
    # The levels check gives the count of all levels only when it passes
    levels = top.check("levels")["status"]
    if "all_levels_cells" in top.data["figures"] or levels == "pass":
        top_cells = "%s own, %s in all" % (count(top.figure("logic_cells")), count(top.figure("all_levels_cells")))
    else:
        top_cells = "%s own, all levels %s" % (count(top.figure("logic_cells")), not_measured(
            "sign-off's levels check of %s ended with %s" % (top.run, levels)))
    rows.append(("cells",
                 "engine about %s; tile %s, top %s planned" % (count(ENGINE_CELLS), count(limits["mde_tile"]["cells"]),
                                                                count(limits["mde_top"]["cells"])),
                 "%s each" % count(tile.figure("logic_cells")), top_cells, "sign-off size, levels"))
    area = {}
    for level, report in (("mde_tile", tile), ("mde_top", top)):
        bound = [goal["max"] for goal in limits[level].get("goal", []) if goal["figure"] == "die_area_um2"]
        if len(bound) != 1:
            raise Failure("%s.limits.toml has no single die area goal" % level)
        area[level] = (bound[0], report.figure("die_area_um2"))
    rows.append(("die area",
                 "tile %s um2, top %s um2" % (count(area["mde_tile"][0]), count(area["mde_top"][0])),
                 "%s um2" % "{:,.1f}".format(area["mde_tile"][1]), "%s um2" % "{:,.1f}".format(area["mde_top"][1]),
                 "sign-off placement"))

    # Rule checks
    rules = {}
    for report in (tile, top):
        item = report.item("routing", "rules")
        drc = report.figure("drc_violations")
        if item["status"] == "pass":
            rules[report.level] = "router %s, DRC %d" % (item["text"], drc)
        elif own:
            verdict, detail = own["router"]
            rules[report.level] = "sign-off's router check ended with %s; own check %s; DRC %d" % (
                item["status"], "found no violation" if verdict == "PASS" else "FAIL, " + detail, drc)
        else:
            rules[report.level] = "router %s; DRC %d" % (
                not_measured("sign-off's router check ended with %s, and no --own-log was given" % item["status"]),
                drc)
    rows.append(("router rule violations, DRC", "0", rules["mde_tile"], rules["mde_top"],
                 "sign-off routing, drc; own router-rules"))
    return rows


def print_table(caption, rows):
    print(".. list-table:: " + caption)
    print("   :header-rows: 1")
    print()
    for row in (("Target", "Limit", "Tile", "Top", "Source"),) + tuple(rows):
        for index, cell in enumerate(row):
            cell = cell if cell else "-"
            print("   %s %s" % ("* -" if index == 0 else "  -", cell))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder holding signoff/ and own/")
    parser.add_argument("--run", required=True, help="name of the sign-off run, such as 'run 7'")
    parser.add_argument("--commit", required=True, help="commit that the run signed off")
    parser.add_argument("--tile-run", help="the tile's run, when it differs")
    parser.add_argument("--tile-commit", help="the tile's commit, when it differs")
    parser.add_argument("--own-log", help="saved output of make own-checks")
    args = parser.parse_args()
    for commit in filter(None, (args.commit, args.tile_commit)):
        if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
            raise Failure("%r is not a commit hash" % commit)

    own_dir = os.path.join(args.build, "own")

    # Reports and the layouts they signed off
    reports = {level: Report(args.build, level) for level in LEVELS}
    limits = {level: read_limits(level) for level in LEVELS}
    layouts = {level: check_layout(args.build, reports[level]) for level in LEVELS}
    for report in reports.values():
        check_constraints(report)
    newest = max(time for _, time in layouts.values())

    # Sign-off timing by group and port
    timings = {level: Timing(reports[level]) for level in LEVELS}

    # Own checks
    say("own checks under %s" % own_dir)
    flat = parse_flat(own_dir, newest)
    scans = {"mde_tile": parse_scan(own_dir, "mde_tile", layouts["mde_tile"][1]),
             "mde_top": parse_scan(own_dir, "mde_top", newest)}
    xcheck = parse_xcheck(own_dir)
    own = None
    if args.own_log:
        say("reading %s" % args.own_log)
        own = parse_own_log(args.own_log, newest)
        own["text"] = read_text(args.own_log)
        cross_check(own, flat, scans)
    else:
        say("no --own-log, so the rows of targets, ir-sum and router-rules stay unmeasured")

    rows = build_rows(reports, limits, timings, flat, scans, xcheck, own)

    # Caption
    hashes = "tile DEF %s, top DEF %s" % (layouts["mde_tile"][0], layouts["mde_top"][0])
    tile_run = args.tile_run or args.run
    tile_commit = args.tile_commit or args.commit
    if (tile_run, tile_commit) == (args.run, args.commit):
        source = "Sign-off %s at commit %s" % (args.run, args.commit)
    else:
        source = "Tile from sign-off %s at commit %s, top from sign-off %s at commit %s" % (
            tile_run, tile_commit, args.run, args.commit)
    verdicts = "tile %s, top %s" % tuple(reports[level].data["verdict"] for level in LEVELS)
    failed = ["%s %s" % (reports[level].run, text) for level in LEVELS for text in reports[level].failed_items()]
    if failed:
        verdicts += " (%s)" % "; ".join(failed)
    caption = "%s (%s), %s" % (source, hashes, verdicts)
    print_table(caption, rows)
    unmeasured = sum(cell.startswith("not measured") or " not measured" in cell for row in rows for cell in row)
    say("%d rows, %d cells not measured" % (len(rows), unmeasured))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as failure:
        print("targets_table FAIL: %s" % failure, file=sys.stderr, flush=True)
        sys.exit(1)
