#!/usr/bin/env python3
# ============================================================================
# check_gds.py  GDS of a level against its LEF abstract
# ============================================================================

import argparse
import dataclasses
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

@dataclasses.dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = dataclasses.field(default_factory=list)


@dataclasses.dataclass
class Macro:
    name: str
    size: tuple = ()
    origin: tuple = (0.0, 0.0)
    pins: dict = dataclasses.field(default_factory=dict)
    obstructions: list = dataclasses.field(default_factory=list)


# Statements that hold nothing compared here
IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "CLASS",
           "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SHAPE", "ANTENNAMODEL",
           "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
           "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA"}


def read_lef(path):
    macro = None
    pin = None
    layer = None
    context = ["LIBRARY"]

    with open(path) as lef:
        lines = lef.readlines()

    for number, text in enumerate(lines, 1):
        words = text.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        state = context[-1]
        where = f"{path}:{number}"

        if state == "LIBRARY":
            if keyword == "UNITS":
                context.append("UNITS")
            elif keyword == "MACRO":
                if macro:
                    raise CheckError(f"{where}: a second macro, {words[1]}")
                macro = Macro(words[1])
                context.append("MACRO")
            elif words == ["END", "LIBRARY"]:
                context[-1] = "DONE"
            elif keyword not in IGNORED:
                raise CheckError(f"{where}: unparsed line: {text.strip()}")
        elif state == "UNITS":
            if keyword == "END":
                context.pop()
            elif keyword != "DATABASE":
                raise CheckError(f"{where}: unparsed line: {text.strip()}")
        elif state == "MACRO":
            if keyword == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro.origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                if words[1] in macro.pins:
                    raise CheckError(f"{where}: pin {words[1]} given twice")
                pin = macro.pins[words[1]] = Pin(words[1])
                context.append("PIN")
            elif keyword == "OBS":
                layer = None
                context.append("OBS")
            elif words == ["END", macro.name]:
                context.pop()
            elif keyword not in IGNORED:
                raise CheckError(f"{where}: unparsed line: {text.strip()}")
        elif state == "PIN":
            if keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "USE":
                pin.use = words[1]
            elif keyword == "PORT":
                layer = None
                context.append("PORT")
            elif words == ["END", pin.name]:
                context.pop()
            elif keyword not in IGNORED:
                raise CheckError(f"{where}: unparsed line: {text.strip()}")
        elif state in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer:
                values = words[3:] if words[1] == "MASK" else words[1:]
                try:
                    x0, y0, x1, y1 = (float(value) for value in values)
                except ValueError:
                    raise CheckError(f"{where}: unparsed rectangle: {text.strip()}")
                shape = (layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                (pin.shapes if state == "PORT" else macro.obstructions).append(shape)
            elif words == ["END"]:
                context.pop()
            elif not (keyword == "CLASS" and state == "PORT"):
                # Polygons and vias would go unchecked, so they stop the check.
                raise CheckError(f"{where}: unparsed line: {text.strip()}")
        else:
            raise CheckError(f"{where}: text after END LIBRARY: {text.strip()}")

    if not macro:
        raise CheckError(f"{path}: no MACRO")
    if context != ["DONE"]:
        raise CheckError(f"{path}: ends inside {context[-1]}")
    if not macro.size:
        raise CheckError(f"{path}: macro {macro.name} has no SIZE")
    return macro


# ----------------------------------------------------------------------------
# Layer map of the GDS merge
# ----------------------------------------------------------------------------

def read_layer_map(path):
    tree = ElementTree.parse(path)
    lefdef = tree.find("reader-options/lefdef")
    if lefdef is None:
        raise CheckError(f"{path}: no LEF/DEF reader options")
    text = lefdef.findtext("layer-map", "")
    layers = {}
    for entry in text.split("'"):
        if ":" not in entry:
            continue
        name, numbers = (part.strip() for part in entry.split(":"))
        layer, datatype = numbers.split("/")
        layers[name] = (int(layer), int(datatype))
    if not layers:
        raise CheckError(f"{path}: empty layer map")
    return {
        "layers": layers,
        "outline": lefdef.findtext("cell-outline-layer", "").strip(),
        "pins": lefdef.findtext("pins-suffix", "").strip(),
        "labels": lefdef.findtext("labels-suffix", "").strip(),
    }


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare a level's GDS with its LEF abstract.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the GDS merge")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    faults = []

    def note(text):
        lines.append(text)
        print(text)

    macro = read_lef(arguments.lef)
    mapping = read_layer_map(arguments.layer_map)

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [macro.name]:
        raise CheckError(f"{arguments.gds}: top cells {[cell.name for cell in tops]}, "
                         f"expected {macro.name} alone")
    top = tops[0]

    def to_box(rect):
        x0, y0, x1, y1 = (round((value - offset) / layout.dbu) for value, offset in
                          zip(rect, macro.origin * 2))
        return db.Box(x0, y0, x1, y1)

    def layer_index(name):
        if name not in mapping["layers"]:
            raise CheckError(f"{arguments.layer_map}: no GDS layer for {name}")
        number, datatype = mapping["layers"][name]
        return layout.find_layer(number, datatype)

    def microns(box):
        return "({:.4f}, {:.4f}) to ({:.4f}, {:.4f})".format(
            box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)

    # Outline
    size_box = to_box((0.0, 0.0) + macro.size)
    outline_index = layer_index(mapping["outline"])
    outline = db.Region(top.begin_shapes_rec(outline_index)) if outline_index is not None else db.Region()
    outline.merge()
    note(f"cell                {macro.name}")
    note(f"LEF size            {macro.size[0]:.3f} by {macro.size[1]:.3f} um")
    if outline.is_empty():
        faults.append(f"the GDS has no outline on {mapping['outline']}")
    else:
        note(f"GDS outline         {microns(outline.bbox())}, {outline.count()} polygon(s), "
             f"area {outline.area() * layout.dbu ** 2:.3f} um2")
        if outline.bbox() != size_box:
            faults.append(f"the GDS outline spans {microns(outline.bbox())}, the LEF size {microns(size_box)}")

    # Whatever of the bounding box lies outside the outline, such as the
    # notch, must hold no LEF shape and no GDS shape.
    open_area = db.Region(size_box) - outline
    note(f"open area           {open_area.area() * layout.dbu ** 2:.3f} um2 inside the size but outside the outline")
    if not open_area.is_empty():
        inner = open_area.sized(-1)
        lef_shapes = db.Region()
        for _, rect in macro.obstructions + [shape for pin in macro.pins.values() for shape in pin.shapes]:
            lef_shapes.insert(to_box(rect))
        if not (lef_shapes & inner).is_empty():
            faults.append(f"LEF shapes lie in the open area: {microns((lef_shapes & inner).bbox())}")
        intruders = 0
        for index in layout.layer_indexes():
            if index == outline_index:
                continue
            for box in open_area.each():
                iterator = top.begin_shapes_rec_overlapping(index, box.bbox())
                while not iterator.at_end():
                    shape_box = iterator.shape().bbox().transformed(iterator.trans())
                    if not (db.Region(shape_box) & inner).is_empty():
                        intruders += 1
                    iterator.next()
        note(f"GDS shapes in it    {intruders}")
        if intruders:
            faults.append(f"{intruders} GDS shapes lie in the open area")

    # The bounding box of every shape equals that of the size with every LEF
    # shape, which may reach past the edge (straps that end beyond it).
    expected = db.Box(size_box)
    for _, rect in macro.obstructions + [shape for pin in macro.pins.values() for shape in pin.shapes]:
        expected += to_box(rect)
    note(f"GDS cell box        {microns(top.bbox())}")
    note(f"LEF box             {microns(expected)}")
    if top.bbox() != expected:
        faults.append(f"the GDS cell spans {microns(top.bbox())}, the LEF size and shapes {microns(expected)}")

    # Pins: each LEF rectangle is a pin shape of the GDS on its layer or the
    # pin's own metal, every GDS pin shape is matched, and each pin has a
    # label of its name on one of its shapes.
    pin_shapes = {}
    labels = {}
    for name, (number, datatype) in mapping["layers"].items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if name.endswith(mapping["pins"]):
            pin_shapes[name[:-len(mapping["pins"])]] = {
                shape.bbox() for shape in top.shapes(index).each() if not shape.is_text()}
        elif name.endswith(mapping["labels"]):
            labels[name[:-len(mapping["labels"])]] = [
                (shape.text_string, shape.text_pos) for shape in top.shapes(index).each(db.Shapes.STexts)]

    def drawn(layer, box):
        """The GDS metal of a LEF layer over box, drawn and pin shapes."""
        region = db.Region()
        for index in (layer_index(layer), layer_index(layer + mapping["pins"])
                      if layer + mapping["pins"] in mapping["layers"] else None):
            if index is not None:
                region += db.Region(top.begin_shapes_rec_overlapping(index, box))
        return region

    # A LEF pin may hold more than the GDS's pin shape: the pin's own wire and
    # via landing behind it, which the slice's abstract gives to the port.
    # Such a shape must lie on the GDS's metal of its layer and join one of
    # the pin's own matched shapes through the pin's shapes on that layer.
    matched = {}
    own_metal = {}
    missing_shapes = []
    missing_labels = []
    for pin in macro.pins.values():
        if not pin.shapes:
            faults.append(f"pin {pin.name} has no shape in the LEF")
            continue
        exact = {}
        others = []
        for layer, rect in pin.shapes:
            box = to_box(rect)
            if box in pin_shapes.get(layer, set()):
                matched.setdefault(layer, set()).add((box.left, box.bottom, box.right, box.top))
                exact.setdefault(layer, []).append(box)
            else:
                others.append((layer, box))
        for layer, box in others:
            joined = db.Region()
            for shape_layer, rect in pin.shapes:
                if shape_layer == layer:
                    joined.insert(to_box(rect))
            joined.merge()
            anchors = db.Region()
            for anchor in exact.get(layer, []):
                anchors.insert(anchor)
            piece = joined.interacting(db.Region(box))
            anchored = not anchors.is_empty() and not piece.interacting(anchors).is_empty()
            covered = (db.Region(box) - drawn(layer, box)).is_empty()
            if anchored and covered:
                own_metal[layer] = own_metal.get(layer, 0) + 1
            else:
                missing_shapes.append(f"{pin.name} on {layer} at {microns(box)}")
        if not any(text == pin.name and to_box(rect).contains(position)
                   for layer, rect in pin.shapes for text, position in labels.get(layer, [])):
            missing_labels.append(pin.name)

    gds_pin_count = sum(len(shapes) for shapes in pin_shapes.values())
    lef_shape_count = sum(len(pin.shapes) for pin in macro.pins.values())
    # A copy of a pin shape among the pin's own metal matches it once
    matched_count = sum(len(boxes) for boxes in matched.values())
    label_names = {text for entries in labels.values() for text, _ in entries}
    extra_labels = sorted(label_names - set(macro.pins))
    note(f"LEF pins            {len(macro.pins)}, {lef_shape_count} shapes")
    note(f"GDS pin shapes      {gds_pin_count}, labels {sum(len(entries) for entries in labels.values())}")
    note("matched by layer    " + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(matched.items())))
    note("pins' own metal     " + (", ".join(f"{layer} {count}" for layer, count in sorted(own_metal.items()))
                                   or "none"))
    if missing_shapes:
        faults.append(f"{len(missing_shapes)} LEF pin shapes have no GDS pin shape at the same place "
                      f"and layer, nor lie on the pin's own metal, first {missing_shapes[0]}")
    if missing_labels:
        faults.append(f"{len(missing_labels)} pins have no label of their name on their shapes, "
                      f"first {missing_labels[0]}")
    if gds_pin_count != matched_count:
        faults.append(f"the GDS has {gds_pin_count} pin shapes, the LEF {matched_count} at their places")
    if extra_labels:
        faults.append(f"{len(extra_labels)} GDS labels name no LEF pin, first {extra_labels[0]}")

    for fault in faults:
        note(f"FAIL                {fault}")
    note(f"verdict             {'FAIL' if faults else 'PASS'}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, RuntimeError) as error:
        print(f"gds check: {error}")
        sys.exit(1)
