#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Chain lengths and polarities from the stitch reports
# ============================================================================

import argparse
import re
import sys

SLICE_CHAINS = 8
TOP_OWN_CHAINS = 4


def fail(message):
    sys.exit(f"scan chains: {message}")


def read_report(path, count):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    if not lines or lines[0].split()[:2] != ["chain", "length"]:
        fail(f"{path} has no chain table")

    lengths = {}
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}: cannot read row '{line}'")
        chain = int(fields[0])
        if chain in lengths:
            fail(f"{path} lists chain {chain} twice")
        lengths[chain] = int(fields[1])

    if sorted(lengths) != list(range(count)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {count - 1}")
    if min(lengths.values()) < 1:
        fail(f"{path} has an empty chain")
    return [lengths[chain] for chain in range(count)]


# Slice instances in the top's netlist
def slice_instances(netlist):
    pattern = re.compile(r"^\s*plane_slice\s+\\?(\S+)\s*\(")
    names = []
    try:
        with open(netlist) as text:
            for line in text:
                match = pattern.match(line)
                if match:
                    names.append(match.group(1))
    except OSError as error:
        fail(f"cannot read {netlist}: {error.strerror}")
    if not names:
        fail(f"{netlist} holds no plane_slice instance")
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain table of one level")
    parser.add_argument("--level", choices=["plane_slice", "resequencer"], required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report")
    parser.add_argument("--top-netlist")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    slice_lengths = read_report(options.slice_report, SLICE_CHAINS)
    if options.level == "plane_slice":
        lengths = slice_lengths
    else:
        if not options.top_report or not options.top_netlist:
            fail("the top needs --top-report and --top-netlist")
        lengths = read_report(options.top_report, TOP_OWN_CHAINS)
        planes = len(slice_instances(options.top_netlist))
        lengths += [planes * length for length in slice_lengths]

    # Every scan flip-flop of the kit drives the next one from QN, and the
    # lockup latch passes its input unchanged and adds no shift cycle. A
    # chain of odd length therefore returns the complement of its input.
    with open(options.output, "w") as table:
        for chain, length in enumerate(lengths):
            table.write(f"{chain} {length} {length % 2}\n")

    print(f"scan chains: {options.level}, {len(lengths)} chains, lengths "
          + " ".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
