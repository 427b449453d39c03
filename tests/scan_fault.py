#!/usr/bin/env python3
# ============================================================================
# scan_fault.py  Break two scan chains and expect their failure
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"scan fault: {message}")


# First and last flip-flop of each chain, as the stitch report names them
def chain_ends(path):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    ends = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) >= 5 and fields[0].isdigit():
            ends[int(fields[0])] = (fields[3].replace("\\", ""), fields[4].replace("\\", ""))
    return ends


# Span of an instance statement, from its cell name to the closing ");"
def instance_span(text, name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        token = re.escape(name) + r"\s*\("
    else:
        token = re.escape("\\" + name) + r"\s+\("
    match = re.search(r"^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+" + token, text, re.MULTILINE)
    if not match:
        fail(f"no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        fail(f"no pin {pin} in '{statement.split()[1]}'")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", statement, count=1)
    return text[:start] + changed + text[end:]


def break_chains(options):
    with open(options.netlist) as netlist:
        text = netlist.read()
    ends = chain_ends(options.report)
    for chain in (options.bypass, options.cut):
        if chain not in ends:
            fail(f"{options.report} has no chain {chain}")

    # The latch takes the scan input of the last flip-flop, so the chain is
    # one flip-flop shorter and returns the other polarity.
    last = ends[options.bypass][1]
    start, end = instance_span(text, last)
    bypass_net = pin_net(text[start:end], "SI")
    text = set_pin(text, f"scan_lockup_{options.bypass}", "D", bypass_net)

    # The first flip-flop's scan input is left open
    first = ends[options.cut][0]
    text = set_pin(text, first, "SI", "")

    with open(options.output, "w") as copy:
        copy.write(text)
    print(f"scan fault: chain {options.bypass} latch takes {bypass_net} past {last}, "
          f"chain {options.cut} scan input of {first} open")


# The run on the broken copy must fail on the two chains alone, each in the
# way that its break predicts.
def expect_failures(options):
    lengths = {}
    with open(options.chains) as table:
        for line in table:
            chain, length, odd = (int(field) for field in line.split())
            lengths[chain] = (length, odd)
    with open(options.log) as log:
        lines = log.read().splitlines()

    verdicts = {}
    counts = {}
    diagnoses = {}
    for line in lines:
        match = re.match(r"^chain +(\d+) +length .* (PASS|FAIL)$", line)
        if match:
            verdicts[int(match.group(1))] = match.group(2)
        match = re.match(r"^chain +(\d+) +(\d+) unknown and (\d+) wrong after the flush", line)
        if match:
            counts[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        match = re.match(r"^chain +(\d+) +(behaves as .*|no length and polarity match)$", line)
        if match:
            diagnoses[int(match.group(1))] = match.group(2)

    problems = []
    if sorted(verdicts) != sorted(lengths):
        problems.append(f"verdicts for chains {sorted(verdicts)}, table has {sorted(lengths)}")
    for chain, verdict in sorted(verdicts.items()):
        broken = chain in (options.bypass, options.cut)
        if verdict != ("FAIL" if broken else "PASS"):
            problems.append(f"chain {chain} gave {verdict}")

    length, odd = lengths.get(options.bypass, (0, 0))
    polarity = "true" if odd else "inverted"
    wanted = f"behaves as length {length - 1}, {polarity}"
    if diagnoses.get(options.bypass) != wanted:
        problems.append(f"chain {options.bypass} does not report '{wanted}'")
    if counts.get(options.cut, (0, 0))[0] == 0:
        problems.append(f"chain {options.cut} shows no unknown after the flush")

    summary = f"scan shift: plane_slice, 2 of {len(lengths)} chains fail"
    if not any(summary in line for line in lines):
        problems.append(f"no line '{summary}'")

    if problems:
        for problem in problems:
            print(f"scan fault: {problem}")
        sys.exit(1)
    print(f"scan fault: chains {options.bypass} and {options.cut} fail as broken, the others pass")


def main():
    parser = argparse.ArgumentParser(description="Break two scan chains and check the shift finds them")
    commands = parser.add_subparsers(dest="command", required=True)

    breaking = commands.add_parser("break", help="write a netlist copy with two broken chains")
    breaking.add_argument("--netlist", required=True)
    breaking.add_argument("--report", required=True)
    breaking.add_argument("--output", required=True)

    expecting = commands.add_parser("expect", help="check the shift log of the broken copy")
    expecting.add_argument("--log", required=True)
    expecting.add_argument("--chains", required=True)

    for command in (breaking, expecting):
        command.add_argument("--bypass", type=int, required=True,
                             help="chain whose last flip-flop the lockup latch passes over")
        command.add_argument("--cut", type=int, required=True,
                             help="chain whose first flip-flop loses its scan input")

    options = parser.parse_args()
    if options.command == "break":
        break_chains(options)
    else:
        expect_failures(options)


if __name__ == "__main__":
    main()
