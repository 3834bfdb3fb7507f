#!/usr/bin/env python3
"""Insert latency of each slice: the bench's latency run on the RTL against this testbench on the
RTL and on the final netlists of both levels."""
import argparse
import re
import sys

BOUND = 12
SLICES = range(8)
BENCH_LINE = re.compile(r"slice (\d) latency (\d+) cycles create, (\d+) update")
NETLIST_LINE = re.compile(r"^LATENCY slice (\d) create (-?\d+) update (-?\d+)$")


def read(path, pattern, closing):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, [f"cannot read {path}: {error.strerror}"]
    figures = {}
    problems = []
    for line in lines:
        match = pattern.search(line)
        if match:
            figures[int(match.group(1))] = max(int(match.group(2)), int(match.group(3)))
    if closing not in lines:
        problems.append(f"{path}: no '{closing}' line")
    missing = [slice for slice in SLICES if slice not in figures]
    if missing:
        problems.append(f"{path}: no figure for slice {missing[0]}")
    return figures, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="log of the bench's latency run on the RTL")
    parser.add_argument("--rtl", required=True, help="log of this testbench on the RTL")
    parser.add_argument("--netlist", required=True, help="log of this testbench on the netlists")
    arguments = parser.parse_args()

    bench, problems = read(arguments.bench, BENCH_LINE, "BENCH PASS")
    rtl, more = read(arguments.rtl, NETLIST_LINE, "LATENCY PASS")
    problems += more
    netlist, more = read(arguments.netlist, NETLIST_LINE, "LATENCY PASS")
    problems += more
    if problems:
        for problem in problems:
            print(f"FAIL latency: {problem}")
        sys.exit(1)

    print(f"{'slice':<6} {'RTL (bench)':>12} {'RTL':>5} {'netlist':>8}   cycles, worst of create and update")
    failed = False
    for slice in SLICES:
        print(f"{slice:<6} {bench[slice]:>12} {rtl[slice]:>5} {netlist[slice]:>8}")
        if netlist[slice] > BOUND or bench[slice] > BOUND:
            print(f"FAIL latency: slice {slice} takes more than {BOUND} cycles")
            failed = True
        if netlist[slice] != bench[slice]:
            print(f"FAIL latency: slice {slice} takes {netlist[slice]} cycles on the netlists and {bench[slice]} on the RTL")
            failed = True
        if rtl[slice] != bench[slice]:
            print(f"FAIL latency: slice {slice}: this testbench counts {rtl[slice]} cycles on the RTL, the bench {bench[slice]}")
            failed = True
    if failed:
        sys.exit(1)
    print("PASS latency: every slice within the bound and equal on RTL and netlists")


if __name__ == "__main__":
    main()
