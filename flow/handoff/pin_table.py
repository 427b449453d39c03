#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Notch-edge pin order of the top from its DEF
# ============================================================================

import argparse
import os
import subprocess
import sys


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

# Shapes of a pin are given about its placement point and turned by its
# orientation, as in LEF/DEF: (x, y) maps to the pair below.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}
PLACEMENTS = ("PLACED", "FIXED", "COVER")


# Sections that are read record by record, and those passed over whole
RECORDS = {"PINS": "pin", "SPECIALNETS": "special"}
SKIPPED = {"COMPONENTS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "NETS",
           "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "SLOTS"}


def statements(path):
    """Yield the DEF's header statements, section counts and the records of
    PINS and SPECIALNETS as token lists. Reading stops once both are read."""
    section = None
    tokens = []
    done = set()
    try:
        source = open(path, "r", errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in RECORDS:
                    section = words[0]
                    yield "count", words, number
                elif words[0] in SKIPPED:
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    break
                else:
                    tokens.extend(words)
                    if tokens[-1].endswith(";") or words[0] == "END":
                        yield "header", tokens, number
                        tokens = []
                continue
            if words[:2] == ["END", section]:
                if tokens:
                    raise InputError(f"{path}:{number}: the record '{' '.join(tokens[:2])}' has no closing ';'")
                if section in RECORDS:
                    done.add(section)
                section = None
                if done == set(RECORDS):
                    return
                continue
            if section not in RECORDS:
                continue
            if words[0] == "-" and tokens:
                raise InputError(f"{path}:{number}: the record '{' '.join(tokens[:2])}' has no closing ';'")
            tokens.extend(words)
            if tokens[-1] == ";":
                yield RECORDS[section], tokens, number
                tokens = []
    if section in RECORDS:
        raise InputError(f"{path}: the {section} section has no END {section}")
    for name in RECORDS:
        if name not in done:
            raise InputError(f"{path}: no {name} section")


def number_at(tokens, index, what):
    try:
        return int(tokens[index])
    except (IndexError, ValueError):
        found = tokens[index] if index < len(tokens) else "the end of the record"
        raise InputError(f"{what}: expected a number, found {found}")


def point_at(tokens, index, what):
    if index >= len(tokens) or tokens[index] != "(":
        raise InputError(f"{what}: expected '(', found {tokens[index] if index < len(tokens) else 'nothing'}")
    x = number_at(tokens, index + 1, what)
    y = number_at(tokens, index + 2, what)
    if index + 3 >= len(tokens) or tokens[index + 3] != ")":
        raise InputError(f"{what}: a point has no closing ')'")
    return (x, y), index + 4


def parse_pin(tokens):
    """Name, use and shapes (layer, x0, y0, x1, y1 in DEF units, placed) of
    one pin record."""
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"cannot parse the pin record '{' '.join(tokens[:4])}'")
    name = tokens[1]
    what = f"pin {name}"
    use = "SIGNAL"
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(tokens) and tokens[index] != ";":
        word = tokens[index]
        if word != "+":
            index += 1
            continue
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        if keyword == "USE":
            use = tokens[index + 2]
            index += 3
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
            index += 2
        elif keyword == "LAYER":
            layer = tokens[index + 2] if index + 2 < len(tokens) else ""
            index += 3
            while index < len(tokens) and tokens[index] not in ("(", "+", ";"):
                index += 2
            low, index = point_at(tokens, index, what)
            high, index = point_at(tokens, index, what)
            ports[-1]["shapes"].append((layer, low, high))
        elif keyword in PLACEMENTS:
            origin, index = point_at(tokens, index + 2, what)
            orientation = tokens[index] if index < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise InputError(f"{what}: unknown orientation '{orientation}'")
            ports[-1]["place"] = (origin, orientation)
            index += 1
        elif keyword in ("POLYGON", "VIA"):
            raise InputError(f"{what}: {keyword} shapes are not read by this script")
        else:
            index += 2

    shapes = []
    for port in ports:
        if not port["shapes"]:
            raise InputError(f"{what}: a port without a LAYER shape")
        if port["place"] is None:
            raise InputError(f"{what}: a port without a placement")
        (x, y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, low, high in port["shapes"]:
            corners = [turn(*low), turn(*high)]
            xs = [x + corner[0] for corner in corners]
            ys = [y + corner[1] for corner in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return name, use, shapes


WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")


def parse_special(tokens):
    """Shapes (layer, x0, y0, x1, y1 in DEF units, kind) of one special net.
    Paths end flush at their points and are as wide as given."""
    name = tokens[1] if len(tokens) > 1 else ""
    what = f"special net {name}"
    shapes = []
    index = 2
    while index < len(tokens) and tokens[index] != ";":
        word = tokens[index]
        if word == "+" and index + 1 < len(tokens) and tokens[index + 1] == "RECT":
            layer = tokens[index + 2] if index + 2 < len(tokens) else ""
            low, index = point_at(tokens, index + 3, what)
            high, index = point_at(tokens, index, what)
            shapes.append((layer, min(low[0], high[0]), min(low[1], high[1]),
                           max(low[0], high[0]), max(low[1], high[1]), "RECT"))
            continue
        if word == "+" and index + 1 < len(tokens) and tokens[index + 1] == "POLYGON":
            raise InputError(f"{what}: POLYGON shapes are not read by this script")
        if word not in WIRING or (word != "NEW" and tokens[index - 1] != "+"):
            index += 1
            continue
        index += 2 if word == "SHIELD" else 1
        layer = tokens[index] if index < len(tokens) else ""
        width = number_at(tokens, index + 1, what)
        index += 2
        kind = ""
        while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "SHAPE":
                kind = tokens[index + 2]
            index += 3
        points = []
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            if tokens[index] == "(":
                x = tokens[index + 1] if index + 1 < len(tokens) else ""
                y = tokens[index + 2] if index + 2 < len(tokens) else ""
                try:
                    close = tokens.index(")", index, index + 5)
                except ValueError:
                    raise InputError(f"{what}: a {layer} point has no closing ')'")
                previous = points[-1] if points else None
                if (x == "*" or y == "*") and previous is None:
                    raise InputError(f"{what}: a path starts with '*'")
                x = previous[0] if x == "*" else number_at([x], 0, what)
                y = previous[1] if y == "*" else number_at([y], 0, what)
                points.append((x, y))
                index = close + 1
            elif index + 1 < len(tokens) and tokens[index + 1] == "DO":
                index += 8
            else:
                index += 1
        if not points:
            raise InputError(f"{what}: a {layer} wire without a point")
        half = width // 2
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            if xa == xb:
                shapes.append((layer, xa - half, min(ya, yb), xa + half, max(ya, yb), kind))
            elif ya == yb:
                shapes.append((layer, min(xa, xb), ya - half, max(xa, xb), ya + half, kind))
            else:
                raise InputError(f"{what}: a diagonal {layer} wire from ({xa}, {ya}) to ({xb}, {yb})")
    return shapes


def read_def(path):
    units = None
    area = None
    declared = {}
    pins = []
    wiring = []
    for kind, tokens, number in statements(path):
        if kind == "count":
            declared[tokens[0]] = number_at(tokens, 1, f"{path}:{number}: {tokens[0]}")
        elif kind == "header":
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = number_at(tokens, 3, f"{path}:{number}: UNITS")
            elif tokens[0] == "DIEAREA":
                points = []
                index = 1
                while index < len(tokens) and tokens[index] == "(":
                    point, index = point_at(tokens, index, f"{path}:{number}: DIEAREA")
                    points.append(point)
                if index >= len(tokens) or tokens[index] != ";":
                    raise InputError(f"{path}:{number}: cannot parse the DIEAREA statement")
                area = points
        else:
            try:
                if kind == "pin":
                    pins.append(parse_pin(tokens))
                else:
                    wiring.extend(parse_special(tokens))
            except InputError as error:
                raise InputError(f"{path}:{number}: {error}")
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS statement")
    if area is None:
        raise InputError(f"{path}: no DIEAREA statement")
    if declared.get("PINS") != len(pins):
        raise InputError(f"{path}: PINS declares {declared.get('PINS')} pins, {len(pins)} records were read")
    if not wiring:
        raise InputError(f"{path}: SPECIALNETS holds no supply wiring")
    return units, area, pins, wiring


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def notch_of(area, path):
    """Concave corner, the two inner edges and the notch rectangle of an L."""
    if len(area) == 2:
        raise InputError(f"{path}: DIEAREA is a rectangle, not an L with one concave corner")
    count = len(area)
    for index in range(count):
        (x0, y0), (x1, y1) = area[index], area[(index + 1) % count]
        if x0 != x1 and y0 != y1:
            raise InputError(f"{path}: DIEAREA edge {area[index]} to {area[(index + 1) % count]} is not rectilinear")

    doubled_area = sum(area[i][0] * area[(i + 1) % count][1] - area[(i + 1) % count][0] * area[i][1]
                       for i in range(count))
    concave = []
    for index in range(count):
        before, here, after = area[index - 1], area[index], area[(index + 1) % count]
        cross = (here[0] - before[0]) * (after[1] - here[1]) - (here[1] - before[1]) * (after[0] - here[0])
        if cross == 0:
            raise InputError(f"{path}: DIEAREA has a straight or repeated vertex at {here}")
        if (cross > 0) != (doubled_area > 0):
            concave.append(index)
    if count != 6 or len(concave) != 1:
        raise InputError(f"{path}: DIEAREA has {count} vertices and {len(concave)} concave corners, "
                         f"not an L with one concave corner")

    corner_index = concave[0]
    corner = area[corner_index]
    x_low = min(x for x, _ in area)
    x_high = max(x for x, _ in area)
    y_low = min(y for _, y in area)
    y_high = max(y for _, y in area)
    outer = [(x, y) for x in (x_low, x_high) for y in (y_low, y_high) if (x, y) not in area]
    if len(outer) != 1:
        raise InputError(f"{path}: DIEAREA leaves {len(outer)} corners of its box empty, not one")
    outer = outer[0]

    edges = []
    for neighbour in (area[corner_index - 1], area[(corner_index + 1) % count]):
        if neighbour[0] == corner[0]:
            side = "west" if outer[0] > corner[0] else "east"
            edges.append({"side": side, "axis": 1, "fixed": corner[0], "end": neighbour})
        else:
            side = "south" if outer[1] > corner[1] else "north"
            edges.append({"side": side, "axis": 0, "fixed": corner[1], "end": neighbour})
    edges.sort(key=lambda edge: edge["axis"], reverse=True)

    notch = (min(corner[0], outer[0]), min(corner[1], outer[1]), max(corner[0], outer[0]), max(corner[1], outer[1]))
    box = (x_low, y_low, x_high, y_high)
    return corner, outer, edges, notch, box


def outline_edges(area):
    count = len(area)
    for index in range(count):
        (x0, y0), (x1, y1) = area[index], area[(index + 1) % count]
        if x0 == x1:
            yield {"axis": 1, "fixed": x0, "low": min(y0, y1), "high": max(y0, y1)}
        else:
            yield {"axis": 0, "fixed": y0, "low": min(x0, x1), "high": max(x0, x1)}


# ----------------------------------------------------------------------------
# Pins on the notch edges
# ----------------------------------------------------------------------------

def edge_gap(shape, edge):
    """Gap between a shape and an outline edge across it, its depth across
    the edge and its centre along it."""
    _, x0, y0, x1, y1 = shape
    if edge["axis"] == 1:
        low, high, along = x0, x1, (y0 + y1) / 2
    else:
        low, high, along = y0, y1, (x0 + x1) / 2
    if along < edge["low"] or along > edge["high"]:
        return None
    gap = max(0, low - edge["fixed"], edge["fixed"] - high)
    return gap, high - low, along


def notch_pins(units, area, pins, path):
    corner, outer, edges, notch, box = notch_of(area, path)
    outline = list(outline_edges(area))
    rows = {edge["side"]: [] for edge in edges}

    for name, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            continue
        for shape in shapes:
            layer, x0, y0, x1, y1 = shape
            if x1 > notch[0] and x0 < notch[2] and y1 > notch[1] and y0 < notch[3]:
                raise InputError(f"{path}: pin {name} lies in the notch, at ({x0 / units:.3f}, {y0 / units:.3f}) "
                                 f"to ({x1 / units:.3f}, {y1 / units:.3f}) um")

        # Each pin belongs to the outline edge nearest its first shape, and
        # stands on it when the gap is less than the pin's own depth.
        shape = shapes[0]
        nearest = None
        for edge in outline:
            found = edge_gap(shape, edge)
            if found and (nearest is None or found[0] < nearest[1][0]):
                nearest = (edge, found)
        if nearest is None:
            raise InputError(f"{path}: pin {name} faces no edge of the outline")
        edge, (gap, depth, along) = nearest
        if gap >= depth:
            raise InputError(f"{path}: pin {name} stands {gap / units:.3f} um from the nearest edge, "
                             f"more than its depth of {depth / units:.3f} um")

        for notch_edge in edges:
            if notch_edge["axis"] == edge["axis"] and notch_edge["fixed"] == edge["fixed"]:
                layers = sorted({shape[0] for shape in shapes})
                position = abs(along - corner[notch_edge["axis"]])
                rows[notch_edge["side"]].append((position, name, layers, gap))

    for side in rows:
        rows[side].sort()
    if not any(rows.values()):
        raise InputError(f"{path}: no pin stands on the notch's edges")
    return corner, outer, edges, box, rows


# ----------------------------------------------------------------------------
# Supply wiring along the notch edges
# ----------------------------------------------------------------------------

def supply_gaps(units, area, wiring, path):
    """Smallest gap between the supply wiring of each layer and each of the
    notch's edges, with the kinds of wire that came nearest."""
    corner, outer, edges, notch, _ = notch_of(area, path)
    gaps = {}
    for layer, x0, y0, x1, y1, kind in wiring:
        if x1 > notch[0] and x0 < notch[2] and y1 > notch[1] and y0 < notch[3]:
            raise InputError(f"{path}: a {layer} supply wire lies in the notch, at ({x0 / units:.3f}, "
                             f"{y0 / units:.3f}) to ({x1 / units:.3f}, {y1 / units:.3f}) um")
        low = (x0, y0)
        high = (x1, y1)
        for edge in edges:
            along = edge["axis"]
            across = 1 - along
            span = sorted((corner[along], edge["end"][along]))
            if high[along] <= span[0] or low[along] >= span[1]:
                continue
            if outer[across] > corner[across]:
                gap = corner[across] - high[across]
            else:
                gap = low[across] - corner[across]
            if gap < 0:
                continue
            found = gaps.setdefault(layer, {}).get(edge["side"])
            if found is None or gap < found[0]:
                gaps[layer][edge["side"]] = (gap, {kind})
            elif gap == found[0]:
                found[1].add(kind)
    if not gaps:
        raise InputError(f"{path}: no supply wire runs along the notch's edges")
    return gaps


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def commit_name():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--", ".", ":!doc/notch_pins.rst"],
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"cannot read the commit: {error}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


WIRE_KINDS = {"FOLLOWPIN": "rails", "STRIPE": "straps", "RING": "rings", "DRCFILL": "fill", "RECT": "shapes"}


def write_table(out, source, commit, units, box, corner, outer, edges, rows, gaps):
    um = lambda value: f"{value / units:.3f}"
    name = os.path.basename(out)
    lines = [
        ".. " + "=" * 74,
        f".. {name}  Generated by flow/handoff/pin_table.py (make notch-pins)",
        ".. " + "=" * 74,
        "",
        f".. Read from {source} at commit {commit}.",
        "",
        ".. section: notch corners",
        "",
        f"The die's bounding box is {um(box[2] - box[0])} by {um(box[3] - box[1])} um, with its lower left corner",
        f"at ({um(box[0])}, {um(box[1])}) um. The notch's corners, read from the same die area, are",
        "listed below. The inner corner is the concave corner of the L.",
        "",
    ]
    corner_rows = [("Inner corner", um(corner[0]), um(corner[1]))]
    corner_rows += [(f"End of the notch's {edge['side']} edge", um(edge["end"][0]), um(edge["end"][1]))
                    for edge in edges]
    corner_rows.append(("Outer corner", um(outer[0]), um(outer[1])))
    lines += table(("Corner", "x (um)", "y (um)"), corner_rows)

    lines += ["", ".. section: pin summary", "",
              "The pins on each of the notch's edges are summarized below. The gap is the",
              "distance from the end of a pin to the edge.", ""]
    summary = []
    for edge in edges:
        found = rows[edge["side"]]
        length = abs(edge["end"][edge["axis"]] - corner[edge["axis"]])
        layers = ", ".join(sorted({layer for row in found for layer in row[2]})) or "none"
        insets = sorted({um(row[3]) for row in found})
        insets = " to ".join([insets[0], insets[-1]] if len(insets) > 1 else insets) or "none"
        summary.append((edge["side"].capitalize(), um(length), str(len(found)), layers, insets))
    lines += table(("Edge", "Length (um)", "Pins", "Layers", "Gap (um)"), summary)

    lines += ["", ".. section: keep-outs", "",
              "The gaps that the supply wiring of each layer keeps from the notch's edges",
              "are listed below. A layer with no wire beside an edge is marked none.", ""]
    keep_rows = []
    for layer in sorted(gaps, key=lambda name: (len(name), name)):
        cells = [layer]
        kinds = set()
        for edge in edges:
            found = gaps[layer].get(edge["side"])
            cells.append(um(found[0]) if found else "none")
            kinds |= found[1] if found else set()
        cells.append(", ".join(sorted(WIRE_KINDS.get(kind, kind.lower() or "wires") for kind in kinds)))
        keep_rows.append(cells)
    lines += table(("Layer", *(f"{edge['side'].capitalize()} edge (um)" for edge in edges), "Nearest"), keep_rows)

    lines += ["", ".. section: pin order", "",
              "The pins are listed below in order along each edge. The position is the",
              "distance of the pin's centre from the inner corner, and the coordinate is",
              "its y on a vertical edge and its x on a horizontal one.", ""]
    pin_rows = []
    for edge in edges:
        for position, pin, layers, _ in rows[edge["side"]]:
            coordinate = corner[edge["axis"]] + position * (1 if edge["end"][edge["axis"]] > corner[edge["axis"]] else -1)
            pin_rows.append((str(len(pin_rows) + 1), f"``{pin}``", edge["side"].capitalize(),
                             um(position), um(coordinate), ", ".join(layers)))
    lines += table(("No.", "Pin", "Edge", "Position (um)", "Coordinate (um)", "Layer"), pin_rows)

    temporary = out + ".tmp"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, out)


def main():
    parser = argparse.ArgumentParser(description="Write the pin order along the notch's edges of the top")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--out", required=True, help="RST file to write")
    args = parser.parse_args()

    try:
        units, area, pins, wiring = read_def(args.def_file)
        corner, outer, edges, box, rows = notch_pins(units, area, pins, args.def_file)
        gaps = supply_gaps(units, area, wiring, args.def_file)
        commit = commit_name()
    except InputError as error:
        print(f"notch pins: {error}", file=sys.stderr)
        return 1

    write_table(args.out, args.def_file, commit, units, box, corner, outer, edges, rows, gaps)
    for edge in edges:
        print(f"notch pins: {len(rows[edge['side']])} on the {edge['side']} edge")
    print(f"notch pins: inner corner at ({corner[0] / units:.3f}, {corner[1] / units:.3f}) um, "
          f"written to {args.out} at commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
