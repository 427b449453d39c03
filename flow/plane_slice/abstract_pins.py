#!/usr/bin/env python3
# ============================================================================
# abstract_pins.py  Pins' own metal in the slice's LEF abstract
# ============================================================================

"""Give each signal pin of the slice's LEF abstract its own metal behind it.

The abstract keeps the real shapes near the edges as obstructions, pin
copies and the pin's own wire and via landing behind it included. At the
top, a wire that ends on a pin then has its end-of-line keep-out reach that
obstruction, which the router and the routing check read as another net's
metal. Every obstruction that touches a pin on its layer is therefore moved
into that pin's port: it is the pin's own net, so the top may join it, and
other nets keep their spacing to it. Cutting those obstructions away instead
hid the slice's metal behind each pin, and the top's router put other nets'
vias 24 nm from the slice's own (V4.S.1-2-3 in the merged layout).
"""

import argparse
import re
import sys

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
    """Signal pin rectangles by layer, each with its pin's name, from the PIN
    sections of the macro.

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
                boxes.setdefault(layer, []).append((pin, tuple(float(v) for v in match.groups()[1:])))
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


def move_obstructions(lines, pins):
    """Move each obstruction that touches a pin into that pin's port.

    Returns the new lines and the count of moved rectangles."""
    moved = {}
    kept = []
    in_obs = False
    layer = None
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
                owners = sorted({name for name, pin in pins[layer] if touches(box, pin)})
                if len(owners) > 1:
                    raise InputError(f"an obstruction on {layer} at {' '.join(number(v) for v in box)} "
                                     f"touches pins {', '.join(owners)}")
                if owners:
                    moved.setdefault((owners[0], layer), []).append(box)
                    continue
        kept.append(line)
    if in_obs:
        raise InputError("the OBS section has no END")

    out = []
    pin = layer = None
    placed = set()
    for line in kept:
        words = line.split()
        if pin is None and words[:1] == ["PIN"] and len(words) == 2:
            pin, layer = words[1], None
        elif pin is not None and words == ["END", pin]:
            pin = None
        elif pin is not None:
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
        out.append(line)
        match = RECT.match(line)
        if pin is not None and match and (pin, layer) in moved and (pin, layer) not in placed:
            placed.add((pin, layer))
            out.extend(f"{match.group(1)}RECT  " + " ".join(number(v) for v in box) + " ;"
                       for box in moved[(pin, layer)])
    missing = set(moved) - placed
    if missing:
        raise InputError(f"no port rectangle to join for {len(missing)} pins, first {sorted(missing)[0]}")
    return out, sum(len(boxes) for boxes in moved.values())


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
        result, count = move_obstructions(lines, pins)
    except InputError as error:
        print(f"abstract pins: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"abstract pins: {count} obstructions moved into the ports of "
          f"{sum(len(boxes) for boxes in pins.values())} pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
