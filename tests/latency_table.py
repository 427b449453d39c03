#!/usr/bin/env python3
# ============================================================================
# latency_table.py  Plane latencies of the RTL and the netlists
# ============================================================================

import argparse
import hashlib
import re
import subprocess
import sys

PLANES = 8
LIMIT = 7

FIGURE = re.compile(r"^plane ([0-7]) latency (\d+) cycles$")
PICKS = re.compile(r"^latency: plane ([0-7]) measured on (\d+) picks$")
CLOSING = re.compile(r"^latency: every plane (\d+) cycles$")


# Latency and pick count of each plane; a log without the bench's closing
# line gives no figure at all
def read_log(path, problems):
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return {}, {}
    if not any(CLOSING.match(line) for line in lines):
        problems.append(f"{path} has no closing line 'latency: every plane N cycles'")
        return {}, {}
    figures = {}
    picks = {}
    for line in lines:
        for pattern, table in ((FIGURE, figures), (PICKS, picks)):
            match = pattern.match(line)
            if match:
                plane = int(match.group(1))
                if plane in table:
                    problems.append(f"{path} gives plane {plane} twice")
                table[plane] = int(match.group(2))
    return figures, picks


def sha256_prefix(path, problems):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return "--"
    return digest.hexdigest()[:12]


def commit_line(target, watched):
    def git(*words):
        result = subprocess.run(["git", *words], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"latency table: git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout

    line = f".. Made by make {target} (tests/latency_table.py) at commit {git('rev-parse', '--short', 'HEAD').strip()}"
    changed = [entry[3:] for entry in git("status", "--porcelain", "--", *watched).splitlines()]
    if changed:
        line += ", with uncommitted changes in " + ", ".join(changed)
    return line


def render(options, rtl, netlist, checksums, verdict):
    def cell(table, plane):
        return str(table[plane]) if plane in table else "--"

    rows = [(str(plane), cell(rtl[0], plane), cell(netlist[0], plane),
             f"{cell(rtl[1], plane)}, {cell(netlist[1], plane)}") for plane in range(PLANES)]
    heads = ("Plane", "RTL", "Netlist", "Picks (RTL, netlist)")
    widths = [max(len(heads[column]), *(len(row[column]) for row in rows)) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)

    def row_text(fields):
        return "  ".join(field.ljust(width) for field, width in zip(fields, widths)).rstrip()

    title = "Grant-to-output latency of each plane"
    lines = [
        commit_line(options.target, options.watch),
        ".. " + "=" * 74,
        f".. {options.name}  Grant-to-output latency, RTL and routed netlists",
        ".. " + "=" * 74,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1. Measured latency",
        "===================",
        "",
        "The latency bench was run on the RTL and on the routed netlists of both",
        "levels, with scan off. The table gives each plane's grant-to-output latency",
        "in ``clk_core`` cycles and the number of picks it was measured on. Every",
        f"figure must be the same and at most {LIMIT}.",
        "",
        rule,
        row_text(heads),
        rule,
        *(row_text(row) for row in rows),
        rule,
        "",
        verdict,
        "",
        "2. Netlists",
        "===========",
        "",
        "The netlists were read in place, with the kit's cell models and the",
        "project's memory and clock-gate models. The LVT and SLVT cells were",
        "simulated with the RVT models, which have the same functions. The runs",
        "have no delays, so timing is left to the flat timing check. The",
        "checksums of the netlists are listed below.",
        "",
    ]
    netlists = [("Top", options.top_netlist), ("Slice", options.slice_netlist)]
    path_width = max(len("File"), *(len(path) + 4 for _, path in netlists))
    lines += [
        f"=====  {'=' * path_width}  ============",
        f"Level  {'File'.ljust(path_width)}  SHA-256",
        f"=====  {'=' * path_width}  ============",
        *(f"{level.ljust(5)}  {('``' + path + '``').ljust(path_width)}  {checksums[path]}"
          for level, path in netlists),
        f"=====  {'=' * path_width}  ============",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-log", required=True)
    parser.add_argument("--netlist-log", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--name", default="latency_table.rst")
    parser.add_argument("--target", default="latency-table")
    parser.add_argument("--watch", nargs="*", default=["rtl", "tests/latency_tb.sv"])
    options = parser.parse_args()

    problems = []
    rtl = read_log(options.rtl_log, problems)
    netlist = read_log(options.netlist_log, problems)
    checksums = {path: sha256_prefix(path, problems) for path in (options.top_netlist, options.slice_netlist)}

    values = set()
    for label, table in (("RTL", rtl[0]), ("netlist", netlist[0])):
        for plane in range(PLANES):
            if plane not in table:
                problems.append(f"no {label} figure for plane {plane}")
            else:
                values.add(table[plane])
                if table[plane] > LIMIT:
                    problems.append(f"{label} plane {plane}: {table[plane]} cycles, above {LIMIT}")
    if len(values) > 1:
        problems.append("the figures differ: " + ", ".join(str(value) for value in sorted(values)))

    if problems:
        verdict = f"The check fails with {len(problems)} problems."
    else:
        verdict = f"Every plane gives {values.pop()} cycles on the RTL and on the netlists."
    text = render(options, rtl, netlist, checksums, verdict)

    # A failing table goes to the log only, never to the committed file
    if problems:
        print(text)
        for problem in problems:
            print(f"latency table: {problem}")
        sys.exit("latency table: FAIL")
    with open(options.output, "w") as output:
        output.write(text)
    print(text)
    print(f"latency table: PASS, written to {options.output}")


if __name__ == "__main__":
    main()
