# ============================================================================
# layout_points.py  Reader of the top's supply points and outline
# ============================================================================

import collections


class InputError(Exception):
    pass


Strap = collections.namedtuple("Strap", "net layer x0 y0 x1 y1")
Slice = collections.namedtuple("Slice", "name master orient x0 y0 x1 y1")
Feed = collections.namedtuple("Feed", "instance net x y width height")

FIELDS = {"strap": 7, "slice": 8, "feed": 7}


def numbers(values, where):
    try:
        return [float(value) for value in values]
    except ValueError:
        raise InputError(f"{where}: not a number in {' '.join(values)!r}") from None


def read_points(path):
    outline = None
    straps, slices, feeds = [], [], []
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None

    for number, line in enumerate(lines, start=1):
        where = f"{path}:{number}"
        fields = line.split()
        if not fields:
            raise InputError(f"{where}: empty line")
        kind = fields[0]
        if kind == "outline":
            values = numbers(fields[1:], where)
            if len(values) < 8 or len(values) % 2:
                raise InputError(f"{where}: an outline needs pairs of coordinates")
            outline = list(zip(values[0::2], values[1::2]))
            if outline[0] == outline[-1]:
                outline.pop()
        elif kind in FIELDS and len(fields) == FIELDS[kind]:
            if kind == "strap":
                straps.append(Strap(fields[1], fields[2], *numbers(fields[3:], where)))
            elif kind == "slice":
                slices.append(Slice(fields[1], fields[2], fields[3], *numbers(fields[4:], where)))
            else:
                feeds.append(Feed(fields[1], fields[2], *numbers(fields[3:], where)))
        else:
            raise InputError(f"{where}: cannot parse {line[:80]!r}")

    if outline is None:
        raise InputError(f"{path}: no outline")
    if not straps:
        raise InputError(f"{path}: no strap")
    return outline, straps, slices, feeds


# Rectilinear outline, by a ray towards +x
def inside(outline, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y):
            crossing_x = x0 + (y - y0) * (x1 - x0) / (y1 - y0)
            if crossing_x > x:
                crossings += 1
    return crossings % 2 == 1


def distance_to_outline(outline, x, y):
    nearest = float("inf")
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        near_x = min(max(x, min(x0, x1)), max(x0, x1))
        near_y = min(max(y, min(y0, y1)), max(y0, y1))
        nearest = min(nearest, ((x - near_x) ** 2 + (y - near_y) ** 2) ** 0.5)
    return nearest


def strap_under(straps, net, layer, x, y):
    for strap in straps:
        if strap.net == net and strap.layer == layer and strap.x0 <= x <= strap.x1 and strap.y0 <= y <= strap.y1:
            return strap
    return None
