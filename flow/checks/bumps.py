#!/usr/bin/env python3
# ============================================================================
# bumps.py  Bump pattern of the top and its sign-off feed points
# ============================================================================

import argparse
import os
import sys
import textwrap

from layout_points import InputError, distance_to_outline, inside, read_points, strap_under

# ----------------------------------------------------------------------------
# Pattern
# ----------------------------------------------------------------------------

# The M9 straps alternate between VDD and VSS every 5 um (VSS at x = 1.7 +
# 10k um, VDD at 6.7 + 10k), and so do the M8 straps in y. Each rail has a
# bump every 50 um in x and y, on a crossing of two straps of its own net.
#
# The bump grids are placed from the outline and the straps, not from typed
# coordinates. The output stage stands in the ninth slot along the notch's
# upright edge and draws the top's densest current there, and the band runs
# along the notch's lower edge. Of the origins on each rail's straps, those
# qualify that give each rail a column at most NEAR_EDGE um west of the
# notch's upright edge and the VSS grid a row at most NEAR_EDGE_ROW um below
# its lower edge, with every bump at least SPACING um from the other rail's.
# Among them the one is taken whose larger coverage radius (the longest
# distance from a point of the outline to the nearest bump of a rail, on a
# 3 um sample grid) is smallest.
LAYER = "M9"
CROSSING_LAYER = "M8"
PITCH = 50.0
NEAR_EDGE = 25.0
NEAR_EDGE_ROW = 10.0
SPACING = 25.0
SAMPLE = 3.0

# Bump centres keep this far inside the outline, so that a pad of up to
# 16 um stays within the block.
CLEARANCE = 8.0


def inner_corner(outline):
    """The one reflex corner of an L outline."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    turn = 1 if area > 0 else -1
    corners = []
    count = len(outline)
    for index in range(count):
        (xa, ya), (xb, yb), (xc, yc) = outline[index - 1], outline[index], outline[(index + 1) % count]
        cross = (xb - xa) * (yc - yb) - (yb - ya) * (xc - xb)
        if cross * turn < 0:
            corners.append((xb, yb))
    if len(corners) != 1:
        raise InputError(f"the outline has {len(corners)} inner corners, and the bump grid needs one")
    return corners[0]


def strap_phases(straps, net, layer, upright):
    """Origins modulo the pitch at which a bump of NET lies on a strap of LAYER."""
    centres = {round((s.x0 + s.x1) / 2 if upright else (s.y0 + s.y1) / 2, 4)
               for s in straps if s.net == net and s.layer == layer}
    if not centres:
        raise InputError(f"no {layer} strap of {net}")
    return sorted({round(centre % PITCH, 4) for centre in centres})


def grid(outline, first_x, first_y):
    x_low = min(x for x, _ in outline)
    x_high = max(x for x, _ in outline)
    y_low = min(y for _, y in outline)
    y_high = max(y for _, y in outline)
    points = []
    y = first_y
    while y <= y_high:
        x = first_x
        while x <= x_high:
            if x >= x_low and y >= y_low and inside(outline, x, y) \
                    and distance_to_outline(outline, x, y) >= CLEARANCE:
                points.append((round(x, 4), round(y, 4)))
            x = round(x + PITCH, 4)
        y = round(y + PITCH, 4)
    return points


def coverage_radius(points, samples):
    worst = 0.0
    for x, y in samples:
        nearest = min((x - bx) ** 2 + (y - by) ** 2 for bx, by in points)
        worst = max(worst, nearest)
    return worst ** 0.5


def choose_origins(outline, straps):
    corner_x, corner_y = inner_corner(outline)
    x_low = min(x for x, _ in outline)
    x_high = max(x for x, _ in outline)
    y_low = min(y for _, y in outline)
    y_high = max(y for _, y in outline)
    samples = []
    x = x_low
    while x <= x_high:
        y = y_low
        while y <= y_high:
            if inside(outline, x + 1e-6, y + 1e-6):
                samples.append((x, y))
            y += SAMPLE
        x += SAMPLE

    def near_edge(points, column):
        if column:
            return any(corner_x - NEAR_EDGE <= x <= corner_x and y > corner_y for x, y in points)
        return any(corner_y - NEAR_EDGE_ROW <= y <= corner_y and x > corner_x for x, y in points)

    grids = {}
    for net in ("VDD", "VSS"):
        grids[net] = []
        for first_x in strap_phases(straps, net, LAYER, True):
            for first_y in strap_phases(straps, net, CROSSING_LAYER, False):
                points = grid(outline, first_x, first_y)
                if points and near_edge(points, True) and (net != "VSS" or near_edge(points, False)):
                    grids[net].append(((first_x, first_y), points))
        if not grids[net]:
            raise InputError(f"no {net} grid has a column within {NEAR_EDGE:g} um of the notch's edge")

    best = None
    radii = {}
    for (vdd_origin, vdd_points), (vss_origin, vss_points) in \
            ((vdd, vss) for vdd in grids["VDD"] for vss in grids["VSS"]):
        spacing = min(((ax - bx) ** 2 + (ay - by) ** 2) ** 0.5
                      for ax, ay in vdd_points for bx, by in vss_points)
        if spacing < SPACING:
            continue
        for origin, points in ((vdd_origin, vdd_points), (vss_origin, vss_points)):
            if origin not in radii:
                radii[origin] = coverage_radius(points, samples)
        score = max(radii[vdd_origin], radii[vss_origin])
        key = (round(score, 6), vdd_origin, vss_origin)
        if best is None or key < best[0]:
            best = (key, {"VDD": (vdd_origin, vdd_points, radii[vdd_origin], spacing),
                          "VSS": (vss_origin, vss_points, radii[vss_origin], spacing)})
    if best is None:
        raise InputError(f"no pair of grids keeps the rails' bumps {SPACING:g} um apart")
    return (corner_x, corner_y), best[1]


def bump_points(outline, straps):
    corner, chosen = choose_origins(outline, straps)
    bumps = {}
    for net, (_, points, _, _) in chosen.items():
        for x, y in points:
            for layer in (LAYER, CROSSING_LAYER):
                if strap_under(straps, net, layer, x, y) is None:
                    raise InputError(f"the {net} bump at ({x:.3f}, {y:.3f}) is on no {layer} strap of {net}")
        bumps[net] = points
    return corner, chosen, bumps


def write_sources(path, corner, chosen, bumps, layout, target):
    lines = [
        "# " + "=" * 76,
        f"# {os.path.basename(path)}  Generated by flow/checks/bumps.py (make {target})",
        "# " + "=" * 76,
        "",
        f"# Bumps of the top, read against {layout}.",
    ]
    grids = "; ".join(f"{len(points)} {net} bumps at ({origin[0]:g} + {PITCH:g}i, {origin[1]:g} + {PITCH:g}j) um, "
                      f"coverage radius {radius:.1f} um"
                      for net, (origin, points, radius, _) in chosen.items())
    spacing = min(entry[3] for entry in chosen.values())
    text = (f"Grids chosen from the outline (inner corner at ({corner[0]:g}, {corner[1]:g}) um) and the straps: "
            f"{grids}. Each bump lies on a crossing of {LAYER} and {CROSSING_LAYER} straps of its own net, at "
            f"least {CLEARANCE:g} um inside the outline and {spacing:.1f} um from the other rail's. Each source "
            f"is the point on {LAYER} under the centre of a bump.")
    lines += textwrap.wrap(text, width=76, initial_indent="# ", subsequent_indent="# ")
    lines += ["", "[power]"]
    for net, points in bumps.items():
        lines.append(f"sources.{net} = [")
        lines.extend(f'    ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points)
        lines.append("]")
    temporary = path + ".tmp"
    with open(temporary, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Write the top's bump list as sign-off feed points")
    parser.add_argument("--points", required=True, help="supply points of the top's layout")
    parser.add_argument("--layout", required=True, help="DEF that the supply points were read from")
    parser.add_argument("--target", required=True, help="make target named in the file's heading")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        outline, straps, _, _ = read_points(args.points)
        corner, chosen, bumps = bump_points(outline, straps)
    except InputError as error:
        print(f"bumps: {error}", file=sys.stderr)
        return 1

    write_sources(args.out, corner, chosen, bumps, args.layout, args.target)
    for net, (origin, points, radius, _) in chosen.items():
        print(f"bumps: {len(points)} {net} bumps on {LAYER}, first at ({points[0][0]:.3f}, {points[0][1]:.3f}), "
              f"coverage radius {radius:.1f} um")
    print(f"bumps: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
