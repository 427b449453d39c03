#!/usr/bin/env python3
# ============================================================================
# latency_bypass.py  Bypass one register of a netlist
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"latency bypass: {message}")


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", statement)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="RTL name, such as u_merge.slot_plane_pipe[27]")
    parser.add_argument("--output", required=True)
    parser.add_argument("--suffix", default="ASAP7_75t_R")
    options = parser.parse_args()

    try:
        with open(options.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(f"cannot read {options.netlist}: {error.strerror}")

    # The register keeps its RTL name, escaped, with or without a suffix
    # that synthesis appends after '$'
    name = re.escape("\\" + options.register) + r"(?:\$\S*)?"
    pattern = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(" + name + r")\s+\(", re.MULTILINE)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {options.register} in {options.netlist}")
    match = matches[0]
    end = text.index(");", match.end()) + 2
    statement = text[match.start():end]

    # A flip-flop with Q becomes a buffer, one with QN an inverter
    data = pin_net(statement, "D")
    true_output = pin_net(statement, "Q")
    inverted_output = pin_net(statement, "QN")
    if not data or bool(true_output) == bool(inverted_output):
        fail(f"{match.group(1)} {match.group(2)} has no D pin and exactly one of Q and QN")
    if true_output:
        replacement = f" BUFx2_{options.suffix} {match.group(2)}_bypass (.A({data}), .Y({true_output}));"
    else:
        replacement = f" INVx1_{options.suffix} {match.group(2)}_bypass (.A({data}), .Y({inverted_output}));"

    with open(options.output, "w") as output:
        output.write(text[:match.start()])
        output.write(replacement)
        output.write(text[end:])
    print(f"latency bypass: {match.group(1)} {match.group(2)} replaced by{replacement.split('(')[0]}")


if __name__ == "__main__":
    main()
