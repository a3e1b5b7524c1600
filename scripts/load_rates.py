#!/usr/bin/env python3
"""Summarize the load rates of the register groups from a simulation log."""

import argparse
import re
import sys
from collections import OrderedDict

# Group names for the instance paths of the probes, first match wins
GROUPS = [
    (r"u_bcast_fifo\.g_store\[\d+\]\.u_gate", "tile broadcast FIFO store entry"),
    (r"u_cand_skid\.u_skid_gate", "tile candidate skid register"),
    (r"u_tile\d\.u_cost_gate", "tile cost output register"),
    (r"u_bcast_fifo\.u_head_rate", "tile broadcast head register (multiplexer)"),
    (r"u_bcast_fifo\.u_lambda_rate", "tile broadcast lambda register (multiplexer)"),
    (r"u_cand_skid\.u_beat_rate", "tile candidate input register (multiplexer)"),
    (r"u_rate_term\.u_operand_rate", "tile rate term operands (multiplexer)"),
    (r"u_tile\d\.u_total_rate", "tile cost accumulator (multiplexer)"),
    (r"u_cfg_ahb\.g_lambda\[\d+\]\.u_gate", "lambda register word, AHB side"),
    (r"u_cfg_ahb\.u_jnd_gate", "JND registers, AHB side"),
    (r"u_cfg_ahb\.u_cross_gate", "crossing set"),
    (r"u_cfg_core\.u_copy_gate", "core copy"),
    (r"u_select\.g_spine\[\d+\]\.u_gate", "selector spine register"),
    (r"u_select\.g_tile_best\[\d+\]\.u_run_gate", "selector running best"),
    (r"u_select\.g_tile_best\[\d+\]\.u_done_gate", "selector finished best"),
    (r"u_select\.u_half_gate", "selector row best"),
    (r"u_select\.u_best_gate", "selector block best"),
    (r"u_select\.g_queue\[\d+\]\.u_gate", "selector block queue entry"),
    (r"u_jnd_build\.g_line\[\d+\]\.g_group\[\d+\]\.u_gate", "JND line buffer entry"),
    (r"u_jnd_build\.u_next_gate", "JND next CTU tag and QP"),
    (r"u_jnd_build\.u_ctu_gate", "JND CTU configuration"),
    (r"u_jnd_build\.u_adapt_gate", "JND adaptation constants"),
    (r"u_jnd_build\.u_mask_gate", "JND masking constants"),
    (r"u_jnd_build\.u_window_rate", "JND window register (multiplexer)"),
    (r"u_jnd_build\.u_pipe_rate", "JND pipeline registers (multiplexer)"),
    (r"u_src_buf\.g_gather\[\d+\]\.u_gate", "source staging slot"),
    (r"u_src_buf\.u_fill_gate", "source fill tag and lambda"),
    (r"u_src_buf\.u_read_gate", "source read tag and lambda"),
    (r"u_bcast\.u_lambda_rate", "broadcast lambda register (multiplexer)"),
    (r"u_bcast\.u_stage_rate", "broadcast stage register (multiplexer)"),
    (r"u_bcast\.u_pair_rate", "broadcast pair registers (multiplexer)"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    args = parser.parse_args()

    groups = OrderedDict((name, []) for _, name in GROUPS)
    unknown = []
    for line in open(args.log):
        match = re.search(r"load_rate (\S+) (\d+) of (\d+) cycles", line)
        if not match:
            continue
        path, loads, cycles = match.group(1), int(match.group(2)), int(match.group(3))
        for pattern, name in GROUPS:
            if re.search(pattern, path):
                groups[name].append((path, loads, cycles))
                break
        else:
            unknown.append(path)
    if unknown:
        sys.exit("load_rates: no group for %s" % ", ".join(unknown[:4]))
    if not any(groups.values()):
        sys.exit("load_rates: no probe lines in %s" % args.log)

    # Print one row a group, the rate as the mean over its copies
    print("%-46s %6s %10s %10s %10s" % ("group", "copies", "mean load", "lowest", "highest"))
    for name, rows in groups.items():
        if not rows:
            sys.exit("load_rates: no probe for %s" % name)
        rates = [loads / cycles for _, loads, cycles in rows]
        print("%-46s %6d %9.2f%% %9.2f%% %9.2f%%" % (name, len(rows), 100 * sum(rates) / len(rates), 100 * min(rates), 100 * max(rates)))
    print("load_rates: %d probes over %d cycles" % (sum(len(rows) for rows in groups.values()), max(c for rows in groups.values() for _, _, c in rows)))


if __name__ == "__main__":
    main()
