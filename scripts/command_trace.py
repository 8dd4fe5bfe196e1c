#!/usr/bin/env python3
"""Data-bus and page figures of a DRAM command trace from a bench log run with +trace."""

import re
import sys
from collections import defaultdict

COMMAND = re.compile(r"^DRAM sc(\d) cycle (\d+): COMMAND_(\w+) rank (\d+) bank (\d+) row ([0-9a-fA-F]+) col (\d+)")
WINDOW_START = re.compile(r"^\[(\d+)\] window opens")
WINDOW_END = re.compile(r"^\[(\d+)\] window of (\d+) clk_dfi cycles closed")
BURST_CYCLES = 4


def read_log(path):
    commands = []
    start = end = None
    with open(path) as log:
        for line in log:
            match = COMMAND.match(line)
            if match:
                sc, cycle, name, rank, bank, row, col = match.groups()
                commands.append((int(sc), int(cycle), name, int(rank), int(bank), int(row, 16), int(col)))
                continue
            match = WINDOW_START.match(line)
            if match and start is None:
                start = int(match.group(1))
                continue
            match = WINDOW_END.match(line)
            if match and end is None:
                end = int(match.group(1))
    return commands, start, end


def figures(commands, sc, start, end):
    count = defaultdict(int)
    last_act = {}
    read_of_line = {}
    reopened = 0
    writes_after_read = 0
    turnarounds = 0
    last_cas = None
    for this_sc, cycle, name, rank, bank, row, col in commands:
        if this_sc != sc:
            continue
        inside = start <= cycle < end
        if name == "ACT":
            last_act[(rank, bank)] = cycle
        if name == "RD":
            read_of_line[(rank, bank, row, col)] = cycle
        if name == "WR" and inside:
            read_cycle = read_of_line.pop((rank, bank, row, col), None)
            if read_cycle is not None:
                writes_after_read += 1
                if last_act.get((rank, bank), -1) > read_cycle:
                    reopened += 1
        if name in ("RD", "WR"):
            if inside and last_cas is not None and last_cas != name:
                turnarounds += 1
            last_cas = name
        if inside:
            count[name] += 1
    window = end - start
    writes = count["WR"]
    precharges = count["PREPB"] + count["PRESB"] + count["PREAB"]
    return {
        "window_cycles": window,
        "RD": count["RD"],
        "WR": writes,
        "ACT": count["ACT"],
        "PRE": precharges,
        "REF": count["REFAB"] + count["REFSB"],
        "bus_busy_pct": 100.0 * BURST_CYCLES * (count["RD"] + writes) / window,
        "act_per_write": count["ACT"] / writes if writes else float("nan"),
        "pre_per_write": precharges / writes if writes else float("nan"),
        "rmw_writes": writes_after_read,
        "rmw_writes_reopened_pct": 100.0 * reopened / writes_after_read if writes_after_read else float("nan"),
        "turnarounds": turnarounds,
        "turnarounds_per_write": turnarounds / writes if writes else float("nan"),
    }


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: command_trace.py BENCH_LOG")
    commands, start, end = read_log(sys.argv[1])
    if not commands:
        sys.exit("command_trace: no DRAM commands in the log (run the bench with +trace)")
    if start is None or end is None or end <= start:
        sys.exit("command_trace: no measurement window in the log (a workload run prints one)")
    for sc in (0, 1):
        result = figures(commands, sc, start, end)
        print(f"sc{sc} " + " ".join(f"{key}={value:.3f}" if isinstance(value, float) else f"{key}={value}"
                                     for key, value in result.items()))


if __name__ == "__main__":
    main()
