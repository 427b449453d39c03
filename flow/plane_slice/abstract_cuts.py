# ============================================================================
# abstract_cuts.py  Via cuts near the edges in the slice's LEF abstract
# ============================================================================

"""Add the slice's via cuts near its edges to the abstract's obstructions.

The layout tool's abstract keeps the real metal within its edge detail and
blankets the rest, but writes no via layer. At the top, the router then sees
no cut where the slice has one, and may put another net's via closer than
the cut spacing (V4.S.1-2-3 in the merged layout of run 14). Every cut of the
routed slice's GDS that reaches within BAND of an edge of the outline is
written as an obstruction on its via layer.

Run by the layout viewer in batch mode, with these variables:
  gds       the routed slice's GDS (cells merged)
  lyt       the technology file of that merge, whose LEF/DEF layer map gives
            the GDS layer of each via layer
  lef_in    the abstract to extend
  lef_out   where to write the result
  macro     the macro's name in lef_in
"""

import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

# Band along each edge whose cuts are written, in um. It is wider than the
# abstract's edge detail, so that no cut at the border of the real shapes is
# left out; cuts under the blanket obstruction do no harm.
BAND = 1.0

# Via layers the top's router can use over or next to the slice
VIA_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]


class InputError(Exception):
    pass


def via_layer_numbers(lyt_path):
    """GDS layer and datatype of each via layer, from the LEF/DEF layer map."""
    try:
        text = open(lyt_path).read()
    except OSError as error:
        raise InputError(f"cannot read {lyt_path}: {error.strerror}") from None
    numbers = {}
    for name, layer, datatype in re.findall(r"'(V\d) : (\d+)/(\d+)'", text):
        numbers[name] = (int(layer), int(datatype))
    missing = [name for name in VIA_LAYERS if name not in numbers]
    if missing:
        raise InputError(f"{lyt_path} maps no GDS layer for {', '.join(missing)}")
    return numbers


def outline(lines, macro):
    """The macro's SIZE as (width, height), and its ORIGIN, which must be 0 0."""
    in_macro = False
    size = None
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif in_macro and words[:1] == ["ORIGIN"] and (float(words[1]), float(words[2])) != (0.0, 0.0):
            raise InputError(f"macro {macro} has ORIGIN {words[1]} {words[2]}")
        elif in_macro and words[:1] == ["SIZE"] and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif in_macro and words == ["END", macro]:
            break
    if size is None:
        raise InputError(f"no SIZE for macro {macro}")
    return size


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def edge_cuts(layout, top, numbers, size):
    """Cut boxes in um by via layer, each touching the band along an edge."""
    dbu = layout.dbu
    width, height = round(size[0] / dbu), round(size[1] / dbu)
    band = round(BAND / dbu)
    strips = [db.Box(0, 0, width, band), db.Box(0, height - band, width, height),
              db.Box(0, 0, band, height), db.Box(width - band, 0, width, height)]
    cuts = {}
    for name in VIA_LAYERS:
        index = layout.find_layer(*numbers[name])
        if index is None:
            continue
        region = db.Region()
        for strip in strips:
            region += db.Region(top.begin_shapes_rec_overlapping(index, strip))
        boxes = sorted({(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
                        for box in (polygon.bbox() for polygon in region.each())})
        if boxes:
            cuts[name] = boxes
    return cuts


def extend(lines, macro, cuts):
    """Insert the cut obstructions at the end of the macro's OBS section."""
    out = []
    in_macro = in_obs = False
    done = False
    for line in lines:
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            in_macro = True
        elif in_macro and words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            indent = line[:len(line) - len(line.lstrip())] + "  "
            for name, boxes in cuts.items():
                out.append(f"{indent}LAYER {name} ;")
                out.extend(f"{indent}  RECT  " + " ".join(number(v) for v in box) + " ;" for box in boxes)
            in_obs = False
            done = True
        out.append(line)
    if not done:
        raise InputError(f"macro {macro} has no OBS section with an END")
    return out


def main():
    try:
        lef_lines = open(lef_in).read().splitlines()
        size = outline(lef_lines, macro)
        numbers = via_layer_numbers(lyt)
        layout = db.Layout()
        layout.read(gds)
        top = layout.cell(macro)
        if top is None:
            raise InputError(f"{gds} has no cell {macro}")
        bbox = top.dbbox()
        if abs(bbox.width() - size[0]) > 0.1 or abs(bbox.height() - size[1]) > 0.1:
            raise InputError(f"the GDS cell is {bbox.width():.3f} by {bbox.height():.3f} um, "
                             f"the abstract {size[0]} by {size[1]} um")
        cuts = edge_cuts(layout, top, numbers, size)
        if "V4" not in cuts:
            raise InputError(f"no V4 cut within {BAND} um of an edge of {macro}")
        result = extend(lef_lines, macro, cuts)
    except (InputError, OSError, RuntimeError) as error:
        print(f"abstract cuts: {error}", file=sys.stderr)
        sys.exit(1)
    with open(lef_out, "w") as handle:
        handle.write("\n".join(result) + "\n")
    counts = ", ".join(f"{len(boxes)} {name}" for name, boxes in cuts.items())
    print(f"abstract cuts: {counts} within {BAND} um of the edges added as obstructions")


main()
