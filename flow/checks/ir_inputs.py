#!/usr/bin/env python3
# ============================================================================
# ir_inputs.py  Feed points and macro power for the drop analysis
# ============================================================================

import argparse
import collections
import os
import sys
import tomllib

from layout_points import InputError, read_points, strap_under

# Supply nets and whether each is fed at the supply voltage or at ground
NETS = {"VDD": True, "VSS": False}


def write_feeds(out_dir, level, entries, volts):
    manifest = []
    for name, net, points, instances in entries:
        path = os.path.join(out_dir, f"{level}_{name}_{net}.vsrc")
        voltage = volts if NETS[net] else 0.0
        with open(path, "w") as out:
            for x, y, size in points:
                out.write(f"{x:.4f},{y:.4f},{size:.4f},{voltage:g}\n")
        manifest.append(f"{name} {net} {voltage:g} {path} {' '.join(instances)}".rstrip())
    path = os.path.join(out_dir, f"{level}.feeds")
    with open(path, "w") as out:
        out.write("\n".join(manifest) + "\n")
    return path


# ----------------------------------------------------------------------------
# Top: the bumps of the sign-off configuration
# ----------------------------------------------------------------------------

# Each bump feeds a square as wide as the strap under it, centred on the
# point that sign-off takes.
def top_feeds(sources_path, straps):
    try:
        with open(sources_path, "rb") as text:
            sources = tomllib.load(text)["power"]["sources"]
    except OSError as error:
        raise InputError(f"cannot read {sources_path}: {error.strerror}") from None
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{sources_path}: no power.sources table ({error})") from None

    entries = []
    for net in NETS:
        points = sources.get(net)
        if not points:
            raise InputError(f"{sources_path}: no source of {net}")
        feeds = []
        for point in points:
            if not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str) \
                    or not all(isinstance(value, (int, float)) for value in point[1:]):
                raise InputError(f"{sources_path}: {net} source {point!r} is not [layer, x, y]")
            layer, x, y = point
            strap = strap_under(straps, net, layer, x, y)
            if strap is None:
                raise InputError(f"{net} source ({x:.3f}, {y:.3f}) on {layer} is on no {layer} strap of {net} "
                                 f"in this layout: run make power-sources")
            feeds.append((x, y, min(strap.x1 - strap.x0, strap.y1 - strap.y0)))
        entries.append(("bumps", net, feeds, []))
    return entries


# ----------------------------------------------------------------------------
# Slice: the vias of the top's straps on each placement
# ----------------------------------------------------------------------------

# Placements whose slice sees the same vias share one analysis. Each via
# feeds a square as long as its array.
def slice_feeds(slices, feeds):
    by_instance = collections.defaultdict(lambda: collections.defaultdict(list))
    for feed in feeds:
        by_instance[feed.instance][feed.net].append((feed.x, feed.y, max(feed.width, feed.height)))
    if not slices:
        raise InputError("the top has no slice")

    groups = collections.defaultdict(list)
    for instance in sorted(slice.name for slice in slices):
        for net in NETS:
            if not by_instance[instance][net]:
                raise InputError(f"{instance} has no {net} via from the top's straps")
        key = tuple(tuple(sorted(by_instance[instance][net])) for net in NETS)
        groups[key].append(instance)

    entries = []
    for number, (key, instances) in enumerate(sorted(groups.items(), key=lambda item: item[1][0]), start=1):
        for net, points in zip(NETS, key):
            entries.append((f"placement{number}", net, list(points), instances))
    return entries


def write_macro_power(limits_path, out_path):
    try:
        with open(limits_path, "rb") as text:
            macro_mw = tomllib.load(text)["power"]["macro_mw"]
    except OSError as error:
        raise InputError(f"cannot read {limits_path}: {error.strerror}") from None
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise InputError(f"{limits_path}: no power.macro_mw table ({error})") from None
    with open(out_path, "w") as out:
        for master, milliwatts in macro_mw.items():
            out.write(f"{master} {milliwatts / 1000.0:g}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the feed points and macro power of one level")
    parser.add_argument("level", choices=["resequencer", "plane_slice"])
    parser.add_argument("--points", required=True, help="supply points of the top's layout")
    parser.add_argument("--volts", required=True, type=float)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--sources", help="sign-off configuration with the bumps (top)")
    parser.add_argument("--limits", help="sign-off limits with the macro power (slice)")
    args = parser.parse_args()

    try:
        _, straps, slices, feeds = read_points(args.points)
        if args.level == "resequencer":
            if not args.sources:
                raise InputError("the top needs --sources")
            entries = top_feeds(args.sources, straps)
        else:
            if not args.limits:
                raise InputError("the slice needs --limits")
            entries = slice_feeds(slices, feeds)
            write_macro_power(args.limits, os.path.join(args.out_dir, f"{args.level}_macros.power"))
    except InputError as error:
        print(f"ir inputs: {error}", file=sys.stderr)
        return 1

    manifest = write_feeds(args.out_dir, args.level, entries, args.volts)
    for name, net, points, instances in entries:
        placed = f" for {', '.join(instances)}" if instances else ""
        print(f"ir inputs: {args.level} {name} {net}: {len(points)} feed points{placed}")
    print(f"ir inputs: {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
