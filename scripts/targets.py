#!/usr/bin/env python3
"""Floorplan and cell targets of the routed levels."""

import argparse
import os
import re
import subprocess
import sys

TILES = 8
SLVT_LIMIT = 35.0
UTILIZATION_TARGET = 58.0
TOP_LAYERS = {"mde_tile": 6, "mde_top": 7}

# Items of the floorplan check that hold for a routed level too
FLOORPLAN_ITEMS = {
    "mde_tile": ["slvt_share", "aspect_ratio", "routing_layers", "m6_for_top"],
    "mde_top": ["slvt_share", "routing_layers", "channels"],
}


class Failure(Exception):
    pass


def say(text):
    print("targets: " + text, flush=True)


def run(command, environment=None):
    """Run a command and return its output and exit status."""
    env = dict(os.environ, **(environment or {}))
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    return result.stdout + result.stderr, result.returncode


def floorplan_items(level, def_path):
    """Return the floorplan check's items that hold after routing."""
    output, _ = run(["openroad", "-exit", "scripts/check_floorplan.tcl"],
                    {"CHECK_LEVEL": level, "CHECK_DEF": def_path})
    found = {}
    for line in output.splitlines():
        match = re.match(r"^check: (ok|FAIL)\s+(\w+)\s+(.*)$", line)
        if match:
            found[match.group(2)] = (match.group(1) == "ok", match.group(3).strip())
    results = []
    for item in FLOORPLAN_ITEMS[level]:
        if item not in found:
            raise Failure("%s: the floorplan check printed no %s item" % (level, item))
        results.append((level, item) + found[item])
    return results


def measure(level, def_path):
    """Return cells, SLVT cells, utilization and signal layers of a routed level."""
    output, status = run(["openroad", "-exit", "scripts/targets.tcl"], {"TARGET_LEVEL": level, "TARGET_DEF": def_path})
    cells = re.search(r"^targets: \S+ cells (\d+) slvt (\d+)$", output, re.M)
    utilization = re.search(r"^targets: \S+ utilization ([\d.]+)%", output, re.M)
    layers = re.search(r"^targets: \S+ signal layers (.*)$", output, re.M)
    if status != 0 or not (cells and utilization and layers):
        tail = "\n".join(output.splitlines()[-5:])
        raise Failure("%s: measuring %s failed (exit %d):\n%s" % (level, def_path, status, tail))
    return {"cells": int(cells.group(1)), "slvt": int(cells.group(2)),
            "utilization": float(utilization.group(1)), "layers": layers.group(1).split()}


def m6_share(def_path):
    """Fraction of M6 tracks over the tile that its own wiring leaves free."""
    output, status = run([sys.executable, "scripts/check_m6.py", def_path])
    match = re.search(r"^check: (ok|FAIL) M6 tracks free .*: (\d+) of (\d+) \(([\d.]+)%\)$", output, re.M)
    if not match:
        raise Failure("no M6 figure from check_m6.py on %s (exit %d): %s" % (def_path, status, output.strip()))
    return match.group(1) == "ok" and status == 0, "%s of %s tracks free (%s%%, limit 33.3%%)" % match.groups()[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--tile-def", help="default BUILD/mde_tile/6_final.def")
    parser.add_argument("--top-def", help="default BUILD/mde_top/6_final.def")
    args = parser.parse_args()
    defs = {"mde_tile": args.tile_def or os.path.join(args.build, "mde_tile", "6_final.def"),
            "mde_top": args.top_def or os.path.join(args.build, "mde_top", "6_final.def")}

    # Reuse the floorplan and M6 checks on the routed layouts
    results = []
    figures = {}
    for level, path in defs.items():
        if not os.path.isfile(path):
            results.append((level, "layout", False, "no routed layout %s" % path))
            continue
        say("%s: floorplan check on %s" % (level, path))
        results += floorplan_items(level, path)
        say("%s: cells, fill and wiring layers" % level)
        figures[level] = measure(level, path)
    if "mde_tile" in figures:
        say("mde_tile: M6 tracks left to the top")
        ok, detail = m6_share(defs["mde_tile"])
        results.append(("mde_tile", "m6_free_routed", ok, detail))

    # Cells of the engine and the wiring layers actually used
    share = None
    if len(figures) == 2:
        tile, top = figures["mde_tile"], figures["mde_top"]
        cells = TILES * tile["cells"] + top["cells"]
        slvt = TILES * tile["slvt"] + top["slvt"]
        share = 100.0 * slvt / cells
        results.append(("engine", "slvt_share", share <= SLVT_LIMIT,
                        "%.1f%% of %d cells, eight tiles and the top (limit %.0f%%)" % (share, cells, SLVT_LIMIT)))
    else:
        results.append(("engine", "slvt_share", False, "needs both routed levels"))
    for level, figure in figures.items():
        if not figure["layers"]:
            results.append((level, "signal_layers", False, "no signal wires, so the layout is not routed"))
            continue
        results.append((level, "signal_layers", True, "%s used, up to M%d set, reported only"
                        % (" ".join(figure["layers"]), TOP_LAYERS[level])))
    if "mde_tile" in figures:
        results.append(("mde_tile", "utilization", True, "%.1f%% of the routed rows (sized for %.0f%%), reported only"
                        % (figures["mde_tile"]["utilization"], UTILIZATION_TARGET)))

    # Report
    failed = [result for result in results if not result[2]]
    for level, item, ok, detail in results:
        print("targets: %-4s %-8s %-16s %s" % ("ok" if ok else "FAIL", level, item, detail), flush=True)
    verdict = "FAIL" if failed else "PASS"
    print("targets %s: %d of %d targets met, SLVT %s of the engine, tile utilization %s"
          % (verdict, len(results) - len(failed), len(results), "%.1f%%" % share if share is not None else "unknown",
             "%.1f%%" % figures["mde_tile"]["utilization"] if "mde_tile" in figures else "unknown"), flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as failure:
        print("targets FAIL: %s" % failure, flush=True)
        sys.exit(1)
