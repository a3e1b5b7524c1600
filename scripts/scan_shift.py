#!/usr/bin/env python3
"""Scan shift simulation of a level's final netlist."""

import argparse
import os
import re
import subprocess
import sys

TILES = 8
TILE_CHAINS = 16
WIDTH = {"mde_tile": TILE_CHAINS, "mde_top": TILES * TILE_CHAINS + 32}
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]
FLOP = re.compile(r"^\s*(SDFHx\d+_ASAP7_75t_\w+)\s+(\S+)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)")


class Failure(Exception):
    pass


def say(text):
    print("scan_shift: " + text, flush=True)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_chains(path):
    """Return {chain: [flop, ...]} from a chain list written by the flow."""
    if not os.path.isfile(path):
        raise Failure("no chain list %s" % path)
    chains = {}
    current = None
    declared = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$", line.rstrip())
        if match:
            chain, bit_in, bit_out, length = map(int, match.groups())
            if chain != bit_in or chain != bit_out or chain in chains:
                raise Failure("%s:%d: chain %d runs from scan_in[%d] to scan_out[%d] or is listed twice"
                              % (path, number, chain, bit_in, bit_out))
            current = chain
            chains[chain] = []
            declared[chain] = length
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            chains[current].append(plain(line.strip()))
        else:
            raise Failure("%s:%d: unread line: %s" % (path, number, line.rstrip()))
    if not chains:
        raise Failure("%s lists no chain" % path)
    for chain, flops in chains.items():
        if len(flops) != declared[chain]:
            raise Failure("%s: chain %d declares %d flops and lists %d" % (path, chain, declared[chain], len(flops)))
    return chains


def netlist_flops(path, module):
    """Return the scan flop names of one module of a netlist."""
    if not os.path.isfile(path):
        raise Failure("no netlist %s" % path)
    flops = set()
    inside = False
    for line in open(path):
        match = MODULE.match(line)
        if match:
            inside = match.group(1) == module
            continue
        if inside:
            match = FLOP.match(line)
            if match:
                flops.add(plain(match.group(2)))
    if not flops:
        raise Failure("%s has no scan flop in module %s" % (path, module))
    return flops


def check_coverage(level, chains, flops):
    """Every scan flop of the netlist is on exactly one chain."""
    listed = [flop for chain in chains.values() for flop in chain]
    missing = flops - set(listed)
    unknown = set(listed) - flops
    repeated = len(listed) - len(set(listed))
    say("%s: %d scan flops in the netlist, %d on %d chains" % (level, len(flops), len(listed), len(chains)))
    if missing or unknown or repeated:
        raise Failure("%s: %d flops on no chain (%s), %d listed flops not in the netlist (%s), %d listed twice"
                      % (level, len(missing), " ".join(sorted(missing)[:3]), len(unknown),
                         " ".join(sorted(unknown)[:3]), repeated))


def one_vt(source, target):
    """Copy a netlist with every cell named as its RVT twin, which the models hold."""
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            outfile.write(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", line))


def write_package(path, level, lengths):
    width = WIDTH[level]
    values = ", ".join(str(lengths.get(chain, 0)) for chain in range(width))
    with open(path, "w") as file:
        file.write("package scan_shift_chains_pkg;\n")
        file.write("  localparam string LEVEL = \"%s\";\n" % level)
        file.write("  localparam int WIDTH = %d;\n" % width)
        file.write("  localparam int LENGTH [WIDTH] = '{%s};\n" % values)
        file.write("endpackage\n")


def write_wrapper(path, level):
    width = WIDTH[level]
    ports = [".core_clk (clk)", ".scan_en (1'b1)", ".scan_in (scan_in)", ".scan_out (scan_out)"]
    if level == "mde_top":
        ports += [".ahb_clk (clk)", ".scan_mode (1'b1)"]
    with open(path, "w") as file:
        file.write("module scan_shift_dut (\n  input logic clk,\n")
        file.write("  input logic [%d:0] scan_in,\n  output wire [%d:0] scan_out\n);\n\n" % (width - 1, width - 1))
        file.write("  %s dut (\n    %s\n  );\n\nendmodule\n" % (level, ",\n    ".join(ports)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(WIDTH))
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", help="netlist of the level, default BUILD/LEVEL/6_final.v")
    parser.add_argument("--chains", help="chain list of the level, default BUILD/LEVEL/scan_chains.txt")
    parser.add_argument("--out", help="working folder, default BUILD/own/scan_shift/LEVEL")
    args = parser.parse_args()

    level = args.level
    netlist = args.netlist or os.path.join(args.build, level, "6_final.v")
    chain_list = args.chains or os.path.join(args.build, level, "scan_chains.txt")
    out = args.out or os.path.join(args.build, "own", "scan_shift", level)
    flow_home = os.environ.get("FLOW_HOME", "")
    models = os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7")),
                          "verilog", "stdcell")
    os.makedirs(out, exist_ok=True)

    # Read the chain lists and hold them to the netlists
    say("%s from %s and %s" % (level, netlist, chain_list))
    chains = read_chains(chain_list)
    check_coverage(level, chains, netlist_flops(netlist, level))
    netlists = [netlist]
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    if level == "mde_top":
        tile_netlist = os.path.join(args.build, "mde_tile", "6_final.v")
        tile_chains = read_chains(os.path.join(args.build, "mde_tile", "scan_chains.txt"))
        check_coverage("mde_tile", tile_chains, netlist_flops(tile_netlist, "mde_tile"))
        for tile in range(TILES):
            for chain, flops in tile_chains.items():
                lengths[TILE_CHAINS * tile + chain] = len(flops)
        netlists.insert(0, tile_netlist)
    expected = set(range(WIDTH[level]))
    if set(lengths) != expected:
        raise Failure("%s: chains %s missing, %s out of range" % (
            level, sorted(expected - set(lengths))[:8], sorted(set(lengths) - expected)[:8]))

    # Generate the chain package, the wrapper and the file list
    files = []
    for name in CELL_MODELS:
        path = os.path.join(models, name)
        if not os.path.isfile(path):
            raise Failure("no cell model %s" % path)
        files.append(path)
    if level == "mde_top":
        files += sorted(os.path.join("tb", "models", name) for name in os.listdir(os.path.join("tb", "models"))
                        if name.endswith(".v"))
    for index, source in enumerate(netlists):
        target = os.path.join(out, "netlist_%d.v" % index)
        one_vt(source, target)
        files.append(target)
    write_package(os.path.join(out, "scan_shift_chains_pkg.sv"), level, lengths)
    write_wrapper(os.path.join(out, "scan_shift_dut.sv"), level)
    files += [os.path.join(out, "scan_shift_chains_pkg.sv"), os.path.join(out, "scan_shift_dut.sv"),
              "tests/scan_shift_tb.sv"]
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as file:
        file.write("\n".join(files) + "\n")

    # Simulate and take the testbench's verdict
    say("simulating %d chains, log in %s/sim.log" % (len(lengths), out))
    command = ["make", "-s", "--no-print-directory", "-f", "tools/sim.mk", "sim-netlist",
               "SIM_FILES=" + file_list, "SIM_TOP=scan_shift_tb"]
    verdict = None
    with open(os.path.join(out, "sim.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "scan_shift" in line or "rror" in line:
                print(line.rstrip(), flush=True)
            if re.search(r"scan_shift (PASS|FAIL):", line):
                verdict = line
        status = process.wait()
    if status != 0 or verdict is None or "PASS" not in verdict:
        raise Failure("%s: simulation exit %d, %s" % (level, status, "verdict: " + verdict.strip() if verdict else "no verdict"))
    print("scan_shift PASS: %s, %d chains, %d flops, longest %d" % (
        level, sum(1 for n in lengths.values() if n), sum(lengths.values()), max(lengths.values())), flush=True)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as failure:
        print("scan_shift FAIL: %s" % failure, flush=True)
        sys.exit(1)
