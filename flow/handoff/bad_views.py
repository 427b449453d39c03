#!/usr/bin/env python3
# ============================================================================
# bad_views.py  Spoiled copies of hand-off views for the fault targets
# ============================================================================

import argparse
import re
import sys


def move_pin(lines, pin, step, rank=0):
    """Move the pin's rectangle of the given rank (0 for its first) by step in x."""
    inside = False
    seen = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:2] == ["END", pin]:
            break
        elif inside and words[:1] == ["RECT"]:
            if seen < rank:
                seen += 1
                continue
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            lines[index] = f"        RECT {x0 + step:.3f} {y0:.3f} {x1 + step:.3f} {y1:.3f} ;\n"
            return lines
    raise SystemExit(f"bad views: no pin {pin} with a rectangle of rank {rank}")


def rename_pin(lines, pin, name):
    pattern = re.compile(rf"^(\s*(PIN|END) ){re.escape(pin)}\s*$")
    renamed = [pattern.sub(rf"\g<1>{name}", line) for line in lines]
    if renamed == lines:
        raise SystemExit(f"bad views: no pin {pin}")
    return renamed


def resize(lines, width, height):
    for index, line in enumerate(lines):
        if line.split()[:1] == ["SIZE"]:
            lines[index] = f"  SIZE {width} BY {height} ;\n"
            return lines
    raise SystemExit("bad views: no SIZE")


def add_obstruction(lines, layer, box):
    for index, line in enumerate(lines):
        if line.split() == ["OBS"]:
            lines.insert(index + 1, f"    LAYER {layer} ;\n      RECT {' '.join(box)} ;\n")
            return lines
    raise SystemExit("bad views: no OBS")


def add_gds_shape(source, target, layer, box):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    number, datatype = (int(value) for value in layer.split("/"))
    top.shapes(layout.layer(number, datatype)).insert(db.DBox(*(float(value) for value in box)))
    layout.write(target)


def main():
    parser = argparse.ArgumentParser(description="Write a spoiled copy of a hand-off view.")
    parser.add_argument("action", choices=["move-pin", "rename-pin", "resize", "add-obstruction", "add-gds-shape"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin")
    parser.add_argument("--name")
    parser.add_argument("--step", type=float, default=1.0)
    parser.add_argument("--rank", type=int, default=0, help="which rectangle of the pin move-pin moves")
    parser.add_argument("--layer")
    parser.add_argument("--box", nargs=4)
    parser.add_argument("--size", nargs=2)
    arguments = parser.parse_args()

    if arguments.action == "add-gds-shape":
        add_gds_shape(arguments.source, arguments.target, arguments.layer, arguments.box)
        return 0

    with open(arguments.source) as source:
        lines = source.readlines()
    if arguments.action == "move-pin":
        lines = move_pin(lines, arguments.pin, arguments.step, arguments.rank)
    elif arguments.action == "rename-pin":
        lines = rename_pin(lines, arguments.pin, arguments.name)
    elif arguments.action == "resize":
        lines = resize(lines, *arguments.size)
    else:
        lines = add_obstruction(lines, arguments.layer, arguments.box)
    with open(arguments.target, "w") as target:
        target.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
