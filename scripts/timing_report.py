#!/usr/bin/env python3
"""Timing hand-off tables."""

import argparse
import datetime
import fnmatch
import json
import os
import re
import sys

from targets_table import GATE

LEVELS = ["mde_tile", "mde_top"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
FLAT_CORNERS = ["SS", "FF"]
BEGIN = ".. timing tables begin"
END = ".. timing tables end"

# Port groups of each level, by the patterns of its SDC
PORT_GROUPS = {
    "mde_tile": [
        ("candidate link", ["cand_*"]),
        ("broadcast and reset", ["bcast_valid", "bcast_first", "bcast_samples*", "bcast_jnd*", "bcast_lambda*", "rst_n"]),
        ("credit and cost", ["bcast_credit", "cost_*"]),
        ("scan", ["scan_*"]),
        ("clock", ["core_clk"]),
    ],
    "mde_top": [
        ("candidate links", ["cand*"]),
        ("source", ["src_*"]),
        ("decision", ["dec_*"]),
        ("above row", ["above_*"]),
        ("AHB", ["ahb_h*", "ahb_rst_n"]),
        ("core reset, scan enables", ["core_rst_n", "scan_en", "scan_mode"]),
        ("scan chains", ["scan_in*", "scan_out*"]),
        ("clocks", ["core_clk", "ahb_clk"]),
    ],
}

# What covers each exception, found in the testbenches, tests and documents
# An exception that matches no entry is listed as open.
COVERS = [
    ("mde_tile.func.sdc", r"set_case_analysis 0 .*scan_en",
     "mode", "The function testbench ties scan_en low (mde_tb), and shift mode times the scan paths."),
    ("mde_top.func.sdc", r"set_case_analysis 0 .*scan_mode scan_en",
     "mode", "The function testbench ties scan_mode and scan_en low (mde_tb), and shift mode times the scan paths."),
    ("mde_top.shift.sdc", r"set_case_analysis 1 .*scan_mode\]",
     "covered", "make scan-shift-top shifts all 160 chains of the final netlist with scan_mode and scan_en tied high (scripts/scan_shift.py)."),
    ("mde_top.shift.sdc", r"set_case_analysis 1 .*core_rst_n ahb_rst_n",
     "open", "Rests on the tester. make scan-shift-top leaves both reset inputs unconnected and every chain still shifts, but nothing checks that a tester holds them high."),
    (".*", r"(set_max_delay|set_false_path).*core_rst_n.*u_rst_sync",
     "covered", "Sign-off's crossing check finds the two-flop synchronizer (synchroniser/core_rst_n). The testbench moves core_rst_n between clock edges (core_reset_assert) and fails when a ready is still high after 16 cycles of reset (check_in_reset)."),
    (".*", r"(set_max_delay|set_false_path).*cross_req.*u_req_sync",
     "covered", "Sign-off's crossing check finds the synchronizer (synchroniser/u_cfg_ahb.cross_req). The testbench polls STATUS until each commit completes and fails when one never does (wait_commit_done)."),
    (".*", r"(set_max_delay|set_false_path).*cross_ack.*stage1",
     "covered", "Sign-off's crossing check finds the three synchronizers (synchroniser/u_cfg_ahb.cross_req, whose entry lists them). The reset test fails unless STATUS shows CORE_IN_RESET and CORE_CFG_NEEDED around a core reset."),
    (".*", r"(set_max_delay|set_false_path).*cross_lambda.*lambda_copy",
     "covered", "Sign-off checks the structure (qualified/u_cfg_ahb.cross_lambda). A checker bound into the core's copy (tests/crossing_check.sv, make crossing) fails when the set changes within the two core edges before a load or at the edge after it, and make crossing-fault shows it failing on a set that loads one AHB cycle after the request."),
]

STA_KINDS = {"sdc", "call", "cell", "cell_arc", "width", "sink", "slack", "register", "port", "clock", "end",
             "loaded", "nearest", "reference", "worst", "macro_pin"}
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")


class Failure(Exception):
    pass


def say(text):
    print("timing_report: " + text, file=sys.stderr, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure("missing %s" % path)
    return path


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def ps(value):
    return "" if value is None else "%.1f" % value


def read_sta(path):
    """Figures of one sign-off timing session from its table, all in ps."""
    session = {"worst": {}, "sinks": {}, "ports": {}, "slacks": [], "budgets": {}, "periods": {}, "ended": False}
    for number, line in enumerate(open(need(path)), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        where = "%s:%d" % (path, number)
        if kind not in STA_KINDS:
            raise Failure("%s: unparsed line: %s" % (where, line.strip()[:120]))
        try:
            if kind == "worst":
                session["worst"][fields[1]] = float(fields[2]) * 1000
            elif kind == "sink":
                session["sinks"].setdefault(fields[1], []).append(float(fields[3]) * 1000)
            elif kind == "port":
                session["ports"][fields[1]] = fields[2]
            elif kind == "clock":
                session["periods"][fields[1]] = float(fields[2]) * 1000
            elif kind == "slack":
                check = fields[2]
                if check not in ("setup", "hold", "output setup", "output hold"):
                    raise ValueError(check)
                session["slacks"].append((check, float(fields[4]) * 1000, fields[5], fields[6]))
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                value = float(fields[2]) * 1000
                clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
                side = "max" if "-max" in fields else "min" if "-min" in fields else None
                port = fields[-1]
                if side is None or not port.startswith("ports:"):
                    raise ValueError("no -max, -min or port")
                session["budgets"].setdefault(port[6:], []).append((side, clock, value))
            elif kind == "end":
                session["ended"] = True
        except (IndexError, ValueError) as error:
            raise Failure("%s: unparsed line (%s): %s" % (where, error, line.strip()[:120]))
    if not session["ended"]:
        raise Failure("%s ends early, no end record" % path)
    for side in ("max", "min"):
        if side not in session["worst"]:
            raise Failure("%s has no worst %s slack" % (path, side))
    return session


def read_paths(path, scale):
    """Paths of a timing report, slack in ps."""
    paths = []
    current = None
    for number, line in enumerate(open(need(path)), 1):
        text = line.rstrip("\n")
        if text.startswith("Startpoint:"):
            current = {"start": text.split(":", 1)[1].strip(), "lines": [text], "file": path}
            paths.append(current)
            continue
        if current is None:
            continue
        match = re.match(r"^(Endpoint|Path Group|Path Type):\s*(.*)$", text)
        if match:
            current[match.group(1)] = match.group(2).strip()
            current["lines"].append(text)
            continue
        match = re.match(r"^\s+(-?\d+\.\d+)\s+(data arrival time|data required time)$", text)
        if match and match.group(2) not in current:
            current[match.group(2)] = text
            continue
        match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$", text)
        if match:
            current["slack"] = float(match.group(1)) * scale
            current["lines"] += [current.get("data required time", ""), current.get("data arrival time", ""), text]
            current = None
    if not paths:
        raise Failure("%s holds no path" % path)
    for item in paths:
        if "slack" not in item or "Endpoint" not in item or "Path Group" not in item:
            raise Failure("%s: path from %s has no endpoint, group or slack" % (path, item["start"]))
    return paths


def read_flat(folder, corner, mode):
    """Verdict and figures of one flat session from its log."""
    path = need(os.path.join(folder, "%s_%s.log" % (corner, mode)))
    figures = {"log": path}
    patterns = [
        (r"^flat: (SS|FF) corner, (func|shift) mode, constraints (\S+)$", "session"),
        (r"^flat: read .*$", None),
        (r"^flat: (\d+) drivers without parasitics drive no load$", None),
        (r"^flat: (\d+) loaded drivers without parasitics or partly without \((\d+) and (\d+) reported in all\), "
         r"(\d+) on clock nets, limit (\d+)$", "annotation"),
        (r"^flat: (SS|FF) (func|shift) (setup|hold)\s+WNS\s+(-?[\d.]+) ps TNS\s+(-?[\d.]+) ps$", "slack"),
        (r"^flat: (SS|FF) (func|shift) core_clk arrival (-?[\d.]+) to (-?[\d.]+) ps over (\d+) pins "
         r"\(top (\d+), tiles (\d+), SRAMs (\d+)\)$", "arrival"),
        (r"^flat: (earliest|latest) at (\S+)$", "pin"),
        (r"^flat: (SS|FF) (func|shift) core_clk skew ([\d.]+) ps \(limit ([\d.]+)\)$", "skew"),
        (r"^flat: (SS|FF) (func|shift) gating (setup|hold)\s+WNS\s+(-?[\d.]+) ps over (\d+) gates at (\S+)$", "gating"),
        (r"^flat_timing (PASS|FAIL): (.*)$", "verdict"),
    ]
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not text.startswith("flat"):
            continue
        for pattern, name in patterns:
            match = re.match(pattern, text)
            if match:
                break
        else:
            raise Failure("%s:%d: unparsed line: %s" % (path, number, text))
        if name == "session" and (match.group(1), match.group(2)) != (corner, mode):
            raise Failure("%s is the log of %s %s" % (path, match.group(1), match.group(2)))
        if name == "slack":
            figures[match.group(3)] = (float(match.group(4)), float(match.group(5)))
        elif name == "arrival":
            figures["arrival"] = (float(match.group(3)), float(match.group(4)))
            figures["pins"] = tuple(int(match.group(index)) for index in (5, 6, 7, 8))
        elif name == "pin":
            figures[match.group(1)] = match.group(2)
        elif name == "skew":
            figures["skew"] = float(match.group(3))
        elif name == "verdict":
            figures["verdict"] = match.group(1)
        elif name == "annotation":
            figures["unannotated"] = (int(match.group(1)), int(match.group(4)))
        elif name == "gating":
            figures.setdefault("gating", {})[match.group(3)] = (float(match.group(4)), int(match.group(5)),
                                                                match.group(6))
    if len(figures.get("gating", {})) != 2:
        raise Failure("%s gives no setup and hold of the clock gates" % path)
    for key in ("setup", "hold", "arrival", "skew", "verdict", "unannotated"):
        if key not in figures:
            raise Failure("%s gives no %s" % (path, key))
    return figures


def table(title, header, rows, widths=None):
    lines = []
    if title:
        lines += [title, "~" * len(title), ""]
    lines += [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) else " "
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return lines + [""]


def literal(lines):
    return [".. code-block:: none", ""] + ["   " + line for line in lines if line] + [""]


def group_of(level, port):
    for name, patterns in PORT_GROUPS[level]:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    raise Failure("%s port %s is in no port group" % (level, port))


def budget_text(values):
    values = sorted(set(round(value, 1) for value in values))
    if not values:
        return "none"
    return ps(values[0]) if len(values) == 1 else "%s to %s" % (ps(values[0]), ps(values[-1]))


def port_rows(level, mode, slow, fast):
    """One row for each port group, direction and clock."""
    rows = {}
    for port, direction in sorted(slow["ports"].items()):
        budgets = slow["budgets"].get(port, [])
        clocks = sorted(set(clock for _, clock, _ in budgets)) or ["none"]
        key = (group_of(level, port), direction, ", ".join(clocks))
        row = rows.setdefault(key, {"ports": [], "max": [], "min": []})
        row["ports"].append(port)
        for side, _, value in budgets:
            row[side].append(value)

    # Worst recorded path from an input or into an output of each group
    def worst(session, check, ports):
        output = "output " + check
        best = None
        found = set()
        for kind, slack, end, start in session["slacks"]:
            if kind == output and end in ports:
                port = end
            elif kind == check and start in ports:
                port = start
            else:
                continue
            found.add(port)
            if best is None or slack < best[0]:
                best = (slack, port)
        return best, len(found)

    result = []
    order = [name for name, _ in PORT_GROUPS[level]]
    for key in sorted(rows, key=lambda key: (order.index(key[0]), key[1], key[2])):
        row = rows[key]
        ports = set(row["ports"])
        setup, setup_count = worst(slow, "setup", ports)
        hold, hold_count = worst(fast, "hold", ports)
        result.append([key[0], key[1], key[2], len(ports), budget_text(row["max"]), budget_text(row["min"]),
                       "%s (%s)" % (ps(setup[0]), setup[1]) if setup else "no path",
                       "%s (%s)" % (ps(hold[0]), hold[1]) if hold else "no path",
                       "%d, %d" % (setup_count, hold_count)])
    return result


def read_exceptions(folder):
    """Every exception of the committed constraints with the comments of its paragraph."""
    found = []
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sdc"):
            continue
        path = os.path.join(folder, name)
        variables = {}
        comments = []
        for number, line in enumerate(open(path), 1):
            text = line.strip()
            if not text:
                comments = []
                continue
            if text.startswith("#"):
                comment = text.lstrip("#").strip()
                # End the label line as a sentence, and let the lines under it run on
                if len(comments) == 1 and comments[0][-1] not in ".,;:":
                    comments[0] += "."
                comments.append(comment)
                continue
            match = re.match(r"^set (\w+) (\[.*\])$", text)
            if match:
                variables[match.group(1)] = match.group(2)
            if text.split()[0] in EXCEPTIONS:
                command = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)
                found.append({"file": name, "line": number, "command": command,
                              "reason": " ".join(comments) or "none written"})
    if not found:
        raise Failure("no exception in %s" % folder)
    for item in found:
        for file_pattern, pattern, status, text in COVERS:
            if re.fullmatch(file_pattern.replace(".", r"\.").replace(r"\.*", ".*"), item["file"]) and \
                    re.search(pattern, item["command"]):
                item["status"], item["cover"] = status, text
                break
        else:
            item["status"], item["cover"] = "open", "No proof or testbench assertion found."
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--flat", default="build/own/flat", help="folder of make flat-timing")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", help="also write the tables to this file")
    parser.add_argument("--splice", help="replace the text between the timing table markers of this document")
    args = parser.parse_args()

    # Read the sign-off sessions
    runs = {}
    sessions = {}
    for level in LEVELS:
        report = need(os.path.join(args.signoff, level, "report.json"))
        data = json.load(open(report))
        runs[level] = {"folder": os.path.join(args.signoff, level), "verdict": data.get("verdict"),
                       "written": stamp(report),
                       "def": data.get("inputs", {}).get("build/%s/6_final.def" % level, "")[:12],
                       "missed": ", ".join("%s %s" % (name, check.get("status"))
                                           for name, check in sorted(data.get("checks", {}).items())
                                           if check.get("status") not in ("pass", "n/a")) or "none"}
        for mode in MODES:
            for corner in CORNERS:
                folder = os.path.join(args.signoff, level, "timing", mode, corner)
                say("reading %s" % folder)
                session = read_sta(os.path.join(folder, "sta.tsv"))
                session["folder"] = folder
                session["setup_paths"] = read_paths(os.path.join(folder, "setup.rpt"), 1000)
                session["hold_paths"] = read_paths(os.path.join(folder, "hold.rpt"), 1000)
                sessions[(level, mode, corner)] = session

    # Read the flat sessions
    flat = {}
    for mode in MODES:
        for corner in FLAT_CORNERS:
            say("reading %s %s %s" % (args.flat, corner, mode))
            figures = read_flat(args.flat, corner, mode)
            figures["setup_paths"] = read_paths(os.path.join(args.flat, "%s_%s_setup.rpt" % (corner, mode)), 1)
            figures["hold_paths"] = read_paths(os.path.join(args.flat, "%s_%s_hold.rpt" % (corner, mode)), 1)
            figures["gating_paths"] = read_paths(os.path.join(
                args.flat, "%s_%s_gating_%s.rpt" % (corner, mode, "setup" if corner == "SS" else "hold")), 1)
            flat[(mode, corner)] = figures

    out = [BEGIN, ""]

    # Runs
    rows = [[runs[level]["folder"], runs[level]["verdict"], runs[level]["missed"], runs[level]["written"],
             runs[level]["def"]] for level in LEVELS]
    for mode in MODES:
        for corner in FLAT_CORNERS:
            figures = flat[(mode, corner)]
            loaded, clock = figures["unannotated"]
            rows.append([figures["log"], "flat_timing %s, %d loaded drivers without parasitics, %d of them on clock nets"
                         % (figures["verdict"], loaded, clock), "", stamp(figures["log"]), ""])
    out += table("Runs", ["Run", "Verdict", "Checks not passed", "Written", "DEF (sha256)"], rows)

    # Slack by level and mode
    rows = []
    for level in LEVELS:
        for mode in MODES:
            slow, typical, fast = (sessions[(level, mode, corner)] for corner in CORNERS)
            rows.append([level, mode, ps(slow["worst"]["max"]), ps(typical["worst"]["max"]),
                         ps(fast["worst"]["min"]), ps(typical["worst"]["min"]),
                         os.path.join(args.signoff, level, "timing", mode)])
    for mode in MODES:
        slow, fast = flat[("%s" % mode, "SS")], flat[(mode, "FF")]
        rows.append(["flat, both levels", mode, ps(slow["setup"][0]), "not run", ps(fast["hold"][0]), "not run",
                     args.flat])
    out += table("Worst slack (ps)", ["Level", "Mode", "Setup SS", "Setup TT", "Hold FF", "Hold TT", "Run"], rows)

    # Slack by path group, the AHB clock among them
    rows = []
    for level in LEVELS:
        for mode in MODES:
            slow, fast = sessions[(level, mode, "SS")], sessions[(level, mode, "FF")]
            groups = sorted(set(path["Path Group"] for path in slow["setup_paths"] + fast["hold_paths"]))
            for group in groups:
                setup = [path["slack"] for path in slow["setup_paths"] if path["Path Group"] == group]
                hold = [path["slack"] for path in fast["hold_paths"] if path["Path Group"] == group]
                rows.append([level, mode, group, ps(min(setup)) if setup else "none reported",
                             ps(min(hold)) if hold else "none reported", os.path.join(slow["folder"], "setup.rpt") +
                             ", " + os.path.join(fast["folder"], "hold.rpt")])
    for mode in MODES:
        slow, fast = flat[(mode, "SS")], flat[(mode, "FF")]
        groups = sorted(set(path["Path Group"] for path in slow["setup_paths"] + fast["hold_paths"]))
        for group in groups:
            setup = [path["slack"] for path in slow["setup_paths"] if path["Path Group"] == group]
            hold = [path["slack"] for path in fast["hold_paths"] if path["Path Group"] == group]
            rows.append(["flat", mode, group, ps(min(setup)) if setup else "none reported",
                         ps(min(hold)) if hold else "none reported",
                         "%s/SS_%s_setup.rpt, %s/FF_%s_hold.rpt" % (args.flat, mode, args.flat, mode)])
    out += table("Worst slack by path group (ps)", ["Level", "Mode", "Path group", "Setup SS", "Hold FF", "Report"],
                 rows)

    # Clock gating checks, the enable of every gate
    rows = []
    for level in LEVELS:
        for mode in MODES:
            slow, fast = sessions[(level, mode, "SS")], sessions[(level, mode, "FF")]
            setup = [(slack, end) for check, slack, end, _ in slow["slacks"] if check == "setup" and GATE.search(end)]
            hold = [(slack, end) for check, slack, end, _ in fast["slacks"] if check == "hold" and GATE.search(end)]
            if not setup or not hold:
                raise Failure("%s %s: sign-off recorded no clock gate enable" % (level, mode))
            rows.append([level, mode, len(setup), ps(min(setup)[0]), "``%s``" % min(setup)[1], ps(min(hold)[0]),
                         "``%s``" % min(hold)[1]])
    own_gates = {row[0]: row[2] for row in rows}
    for mode in MODES:
        setup, hold = flat[(mode, "SS")]["gating"]["setup"], flat[(mode, "FF")]["gating"]["hold"]
        rows.append(["flat, both levels", mode, setup[1], ps(setup[0]), "``%s``" % setup[2], ps(hold[0]),
                     "``%s``" % hold[2]])
    out += table("Clock gating checks (ps)", ["Level", "Mode", "Gates", "Setup SS", "At", "Hold FF", "At"], rows)
    out += ["Each gate's enable is timed against the rising edge at its clock pin, which its subtree reaches",
            "before the registers it serves. A level's own sign-off sees its own gates, so the top counts",
            "only the %d of the top, and flat timing all %d." % (own_gates["mde_top"],
                                                                 flat[("func", "SS")]["gating"]["setup"][1]), ""]

    # Clock arrival at the registers
    rows = []
    for level in LEVELS:
        for corner in CORNERS:
            func, shift = sessions[(level, "func", corner)], sessions[(level, "shift", corner)]
            for clock in sorted(func["sinks"]):
                arrivals = func["sinks"][clock]
                if sorted(arrivals) != sorted(shift["sinks"].get(clock, [])):
                    raise Failure("%s %s %s: clock arrivals differ between func and shift" % (level, corner, clock))
                rows.append([level, clock, corner, len(arrivals), ps(min(arrivals)),
                             ps(sum(arrivals) / len(arrivals)), ps(max(arrivals)),
                             ps(max(arrivals) - min(arrivals)), func["folder"]])
    for corner in FLAT_CORNERS:
        figures = flat[("func", corner)]
        shift = flat[("shift", corner)]
        if (figures["arrival"], figures["skew"]) != (shift["arrival"], shift["skew"]):
            raise Failure("flat %s: clock arrivals differ between func and shift" % corner)
        top, tiles, srams = figures["pins"][1:]
        rows.append(["flat (top %d, tiles %d, SRAMs %d)" % (top, tiles, srams), "core_clk", corner,
                     figures["pins"][0], ps(figures["arrival"][0]), "", ps(figures["arrival"][1]),
                     ps(figures["skew"]), figures["log"]])
    out += table("Clock arrival at the registers (ps)",
                 ["Level", "Clock", "Corner", "Pins", "Earliest", "Mean", "Latest", "Spread", "Run"], rows)
    out += ["The arrivals are the same in both modes. The spread is the latest arrival less the earliest over",
            "every register, so it bounds the skew between any two of them.", ""]

    # Worst paths
    title = "Worst paths"
    out += [title, "~" * len(title), ""]
    picks = []
    for level in LEVELS:
        for mode in MODES:
            picks.append(("Setup of %s in %s at SS" % (level, mode), sessions[(level, mode, "SS")]["setup_paths"], None))
            picks.append(("Hold of %s in %s at FF" % (level, mode), sessions[(level, mode, "FF")]["hold_paths"], None))
    picks.append(("Setup of mde_top on ahb_clk in func at SS", sessions[("mde_top", "func", "SS")]["setup_paths"], "ahb_clk"))
    picks.append(("Hold of mde_top on ahb_clk in func at FF", sessions[("mde_top", "func", "FF")]["hold_paths"], "ahb_clk"))
    for mode in MODES:
        picks.append(("Flat setup in %s at SS" % mode, flat[(mode, "SS")]["setup_paths"], None))
        picks.append(("Flat hold in %s at FF" % mode, flat[(mode, "FF")]["hold_paths"], None))
    picks.append(("Flat setup of a clock gate's enable in func at SS", flat[("func", "SS")]["gating_paths"], None))
    picks.append(("Flat hold of a clock gate's enable in func at FF", flat[("func", "FF")]["gating_paths"], None))
    for name, paths, group in picks:
        chosen = [path for path in paths if group is None or path["Path Group"] == group]
        if not chosen:
            raise Failure("%s: no path in the report" % name)
        path = min(chosen, key=lambda path: path["slack"])
        unit = "ps" if path["file"].startswith(args.flat) else "ns"
        out += ["%s: slack %s ps, from ``%s`` (in %s)." % (name, ps(path["slack"]), path["file"], unit), ""]
        out += literal([line.rstrip() for line in path["lines"]])

    # Port budgets
    for level in LEVELS:
        rows = []
        for mode in MODES:
            for row in port_rows(level, mode, sessions[(level, mode, "SS")], sessions[(level, mode, "FF")]):
                rows.append([row[0], mode] + row[1:])
        out += table("Port budgets of %s (ps)" % level,
                     ["Group", "Mode", "Direction", "Clock", "Ports", "Budget (max)", "Budget (min)",
                      "Setup slack at SS", "Hold slack at FF", "Ports on record"], rows)
        out += ["From %s/timing/MODE/SS and FF." % runs[level]["folder"], ""]
    out += ["A budget is the delay outside the block, counted from the mean clock arrival at the registers.",
            "Each slack is the worst among the endpoint paths that sign-off recorded from an input or into an",
            "output of the group. Sign-off records one path for each endpoint, so an input whose endpoints all",
            "have a worse path from elsewhere has no path on record. The last column counts the ports with a",
            "setup and a hold path on record.", ""]

    # Exceptions
    rows = []
    for item in read_exceptions(args.constraints):
        rows.append(["%s:%d" % (item["file"], item["line"]), "``%s``" % item["command"], item["reason"],
                     item["cover"], item["status"]])
    out += table("Timing exceptions", ["Where", "Exception", "Written reason", "Proof or testbench check", "Status"],
                 rows, widths=[12, 30, 22, 28, 8])

    out += [END]
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
        say("wrote %s" % args.out)
    if args.splice:
        document = open(need(args.splice)).read()
        if document.count(BEGIN) != 1 or document.count(END) != 1:
            raise Failure("%s needs exactly one '%s' and one '%s' line" % (args.splice, BEGIN, END))
        head, rest = document.split(BEGIN, 1)
        tail = rest.split(END, 1)[1]
        with open(args.splice, "w") as file:
            file.write(head + text.rstrip("\n") + tail)
        say("rewrote the tables of %s" % args.splice)
    say("PASS: %d sign-off sessions and %d flat sessions read" % (len(sessions), len(flat)))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print("timing_report FAIL: %s" % failure, file=sys.stderr)
        sys.exit(1)
