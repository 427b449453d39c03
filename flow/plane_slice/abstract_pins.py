#!/usr/bin/env python3
# ============================================================================
# abstract_pins.py  Pin clearance in the slice's LEF abstract
# ============================================================================

"""Cut the obstructions of each routing layer back from the signal pins on it.

The abstract keeps the real shapes near the edges as obstructions, pin
copies and the pin's own wire behind it included. At the top, a wire that
ends on a pin then has its end-of-line keep-out reach that obstruction, which
the router and the routing check read as another net's metal. Every
obstruction that touches a pin on its layer loses the part within CLEARANCE
of the pin. The metal removed belongs to the pin's own net, so the real
layout keeps its spacing to anything the top draws there.
"""

import argparse
import re
import sys

# One track pitch of M4 and M5, which is more than the kit's 48 nm
# end-of-line keep-out
CLEARANCE = 0.048 + 0.024

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


class InputError(Exception):
    pass


def read_lef(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


def pin_boxes(lines, macro):
    """Signal pin rectangles by layer, from the PIN sections of the macro.

    Supply pins are left out: the obstructions that touch them are their own
    rails and straps."""
    boxes = {}
    in_macro = False
    pin = layer = None
    supply = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif in_macro and pin is None and words[:1] == ["PIN"] and len(words) == 2:
            pin, layer, supply = words[1], None, False
        elif pin is not None and words == ["END", pin]:
            pin = None
        elif pin is not None and words[:1] == ["USE"]:
            supply = words[1].rstrip(";") in ("POWER", "GROUND")
        elif pin is not None and not supply:
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
            match = RECT.match(line)
            if match:
                if layer is None:
                    raise InputError(f"line {number}: a rectangle of pin {pin} without a layer")
                boxes.setdefault(layer, []).append(tuple(float(v) for v in match.groups()[1:]))
    if not in_macro:
        raise InputError(f"no macro {macro}")
    if pin is not None:
        raise InputError(f"pin {pin} has no END")
    if not boxes:
        raise InputError(f"no pin rectangle in macro {macro}")
    return boxes


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def subtract(box, cut):
    """The parts of box outside cut, as up to four rectangles."""
    if not (box[0] < cut[2] and cut[0] < box[2] and box[1] < cut[3] and cut[1] < box[3]):
        return [box]
    parts = []
    if box[0] < cut[0]:
        parts.append((box[0], box[1], cut[0], box[3]))
    if cut[2] < box[2]:
        parts.append((cut[2], box[1], box[2], box[3]))
    x0, x1 = max(box[0], cut[0]), min(box[2], cut[2])
    if box[1] < cut[1]:
        parts.append((x0, box[1], x1, cut[1]))
    if cut[3] < box[3]:
        parts.append((x0, cut[3], x1, box[3]))
    return [part for part in parts if part[2] - part[0] > 1e-6 and part[3] - part[1] > 1e-6]


def clear_obstructions(lines, pins):
    """Rewrite the OBS section; returns new lines and the count of cuts."""
    out = []
    in_obs = False
    layer = None
    cuts = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        if in_obs:
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
            match = RECT.match(line)
            if match and layer in pins:
                box = tuple(float(v) for v in match.groups()[1:])
                parts = [box]
                for pin in pins[layer]:
                    if not touches(box, pin):
                        continue
                    grown = (pin[0] - CLEARANCE, pin[1] - CLEARANCE, pin[2] + CLEARANCE, pin[3] + CLEARANCE)
                    parts = [piece for part in parts for piece in subtract(part, grown)]
                if parts != [box]:
                    cuts += 1
                    indent = match.group(1)
                    out.extend(f"{indent}RECT  " + " ".join(number(v) for v in part) + " ;" for part in parts)
                    continue
        out.append(line)
    if in_obs:
        raise InputError("the OBS section has no END")
    return out, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        lines = read_lef(args.lef)
        pins = pin_boxes(lines, args.macro)
        if not any(line.split()[:1] == ["OBS"] for line in lines):
            raise InputError(f"{args.lef} has no OBS section")
        result, cuts = clear_obstructions(lines, pins)
    except InputError as error:
        print(f"abstract pins: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"abstract pins: {cuts} obstructions cut back {CLEARANCE:.3f} um from "
          f"{sum(len(boxes) for boxes in pins.values())} pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
