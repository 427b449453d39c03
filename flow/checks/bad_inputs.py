#!/usr/bin/env python3
# ============================================================================
# bad_inputs.py  Faulty copies of layouts and lists for the checks
# ============================================================================

import argparse
import re
import shutil
import sys
from pathlib import Path

UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
PLACEMENT = re.compile(r"(\+\s*(?:FIXED|PLACED)\s*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")
POINT = re.compile(r'^(\s*\["\w+",\s*)(-?[\d.]+)(,.*)$')


class InputError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().split("\n")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


# DEF with one component moved. Its placement may stand on a later line of
# the component.
def move(args):
    lines = read_lines(args.source)
    units = None
    in_components = False
    start = re.compile(rf"^\s*-\s+{re.escape(args.instance)}\s")
    moved = 0
    for number, line in enumerate(lines):
        match = UNITS.match(line)
        if match:
            units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        if not in_components or not start.match(line):
            continue
        if units is None:
            raise InputError("no UNITS before COMPONENTS")
        for index in range(number, len(lines)):
            found = PLACEMENT.search(lines[index])
            if found:
                x = int(found.group(2)) + round(args.dx * units)
                lines[index] = (lines[index][:found.start()] + f"{found.group(1)}{x}{found.group(3)}"
                                f"{found.group(4)}{found.group(5)}" + lines[index][found.end():])
                moved += 1
                break
            if lines[index].rstrip().endswith(";"):
                break
    if moved != 1:
        raise InputError(f"{args.instance} is placed {moved} times in {args.source}")
    Path(args.copy).write_text("\n".join(lines))
    return f"{args.instance} moved {args.dx:g} um east"


# Sign-off sources with the first point of a net moved along x
def move_source(args):
    lines = read_lines(args.source)
    in_net = False
    for index, line in enumerate(lines):
        if line.startswith(f"sources.{args.net} "):
            in_net = True
        elif in_net:
            found = POINT.match(line)
            if not found:
                break
            x = float(found.group(2)) + args.dx
            lines[index] = f"{found.group(1)}{x:.3f}{found.group(3)}"
            Path(args.copy).write_text("\n".join(lines))
            return f"first {args.net} source moved {args.dx:g} um east"
    raise InputError(f"no source of {args.net} in {args.source}")


# Supply points with every strap moved along x
def drop_straps(args):
    lines = read_lines(args.source)
    kept, dropped = [], 0
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "strap" and fields[1] == args.net and fields[2] == args.layer \
                and float(fields[5]) < args.west_of:
            dropped += 1
            continue
        kept.append(line)
    if not dropped:
        raise InputError(f"no {args.layer} strap of {args.net} west of {args.west_of:g} um in {args.source}")
    Path(args.copy).write_text("\n".join(kept))
    return f"{dropped} {args.layer} straps of {args.net} west of {args.west_of:g} um dropped"


# Analysis results whose first voltage file has a line that is no record
def spoil_voltages(args):
    results = read_lines(args.source)
    fields = results[0].split()
    if len(fields) < 6:
        raise InputError(f"{args.source}: cannot parse its first line")
    target = Path(args.copy).with_suffix(".csv")
    shutil.copyfile(fields[4], target)
    with open(target, "a") as out:
        out.write("this line is no terminal\n")
    fields[4] = str(target)
    results[0] = " ".join(fields)
    Path(args.copy).write_text("\n".join(results))
    return f"{fields[4]} ends on an unparsable line"


def main():
    parser = argparse.ArgumentParser(description="Write a faulty copy of a layout or list")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("move", move), ("move-source", move_source), ("drop-straps", drop_straps),
                           ("spoil-voltages", spoil_voltages)):
        command = commands.add_parser(name)
        command.add_argument("source")
        command.add_argument("copy")
        command.set_defaults(function=function)
        if name == "move":
            command.add_argument("--instance", required=True)
        if name in ("move-source", "drop-straps"):
            command.add_argument("--net", required=True)
        if name == "drop-straps":
            command.add_argument("--layer", required=True)
            command.add_argument("--west-of", type=float, required=True, help="um")
        elif name != "spoil-voltages":
            command.add_argument("--dx", type=float, required=True, help="um")
    args = parser.parse_args()

    try:
        done = args.function(args)
    except InputError as error:
        print(f"bad inputs: {error}", file=sys.stderr)
        return 1
    print(f"bad inputs: {args.copy}: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
