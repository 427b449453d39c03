#!/usr/bin/env python3
# ============================================================================
# ir_judge.py  Worst static drop of one level against its budget
# ============================================================================

import argparse
import csv
import sys
import tomllib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as text:
            return text.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


def read_results(path):
    results = []
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split()
        if len(fields) < 6:
            raise InputError(f"{path}:{number}: cannot parse {line[:80]!r}")
        name, net, volts, vsrc, voltages, worst = fields[:6]
        try:
            results.append({"name": name, "net": net, "volts": float(volts), "vsrc": vsrc,
                            "voltages": voltages, "reported": float(worst), "instances": fields[6:]})
        except ValueError:
            raise InputError(f"{path}:{number}: not a number in {line[:80]!r}") from None
    if not results:
        raise InputError(f"{path}: no result")
    return results


def budget_from(limits_path):
    try:
        with open(limits_path, "rb") as text:
            return float(tomllib.load(text)["limits"]["ir_drop_pct"])
    except OSError as error:
        raise InputError(f"cannot read {limits_path}: {error.strerror}") from None
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{limits_path}: no limits.ir_drop_pct ({error})") from None


# Drop of every terminal: below the supply on a power net, above ground on
# a ground net
def read_drops(path, volts):
    lines = read_lines(path)
    if not lines or next(csv.reader(lines[:1])) != HEADER:
        raise InputError(f"{path}: first line is not {','.join(HEADER)}")
    drops = []
    for number, row in enumerate(csv.reader(lines[1:]), start=2):
        if len(row) != len(HEADER):
            raise InputError(f"{path}:{number}: cannot parse {','.join(row)[:80]!r}")
        try:
            x, y, voltage = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            raise InputError(f"{path}:{number}: not a number in {','.join(row)[:80]!r}") from None
        drop = volts - voltage if volts > 0 else voltage
        drops.append((drop, row[0], row[2], x, y))
    if not drops:
        raise InputError(f"{path}: no terminal")
    return drops


def read_feed_points(path):
    points = []
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split(",")
        if len(fields) != 4:
            raise InputError(f"{path}:{number}: cannot parse {line[:80]!r}")
        points.append((float(fields[0]), float(fields[1])))
    return points


def main():
    parser = argparse.ArgumentParser(description="Judge the static drop of one level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--results", required=True, help="results list of the analysis")
    parser.add_argument("--blocks", required=True, help="hardened blocks and macros of the level")
    parser.add_argument("--power", required=True, help="total power of the level")
    parser.add_argument("--supply", required=True, type=float, help="supply voltage of the budget")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limits", help="sign-off limits that give the budget")
    parser.add_argument("--budget", type=float, help="budget in percent of the supply, over the limits")
    parser.add_argument("--list-feeds", action="store_true", help="list every feed point in the report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        if args.budget is None and not args.limits:
            raise InputError("no budget: give --limits or --budget")
        budget = args.budget if args.budget is not None else budget_from(args.limits)
        results = read_results(args.results)
        blocks = set(read_lines(args.blocks))
        power_fields = " ".join(read_lines(args.power)).split()
        if len(power_fields) != 2:
            raise InputError(f"{args.power}: expected a name and a power")
        power_watts = float(power_fields[1])
        for result in results:
            result["drops"] = read_drops(result["voltages"], result["volts"])
            result["points"] = read_feed_points(result["vsrc"])
    except (InputError, ValueError) as error:
        print(f"ir drop: {args.level}: {error}", file=sys.stderr)
        return 2

    limit_mv = budget / 100.0 * args.supply * 1e3
    lines = [
        f"Static drop of {args.level} at {args.corner}, {power_watts * 1e3:.1f} mW in total",
        f"Budget {budget:.2f}% of {args.supply:.3f} V, that is {limit_mv:.2f} mV on each net",
        "",
        f"{'Feed':<12} {'Net':<4} {'Points':>6} {'Worst mV':>9} {'%':>6}  {'Cells mV':>9}  Worst terminal",
    ]
    worst_result = None
    for result in results:
        drops = result["drops"]
        worst = max(drops)
        cells = [drop for drop in drops if drop[1] not in blocks]
        worst_cell = max(cells)[0] * 1e3 if cells else 0.0
        result["worst"] = worst
        drop, instance, layer, x, y = worst
        lines.append(f"{result['name']:<12} {result['net']:<4} {len(result['points']):>6} {drop * 1e3:>9.2f} "
                     f"{100.0 * drop / args.supply:>6.2f}  {worst_cell:>9.2f}  {instance} ({x:.2f}, {y:.2f}) {layer}")
        if worst_result is None or drop > worst_result["worst"][0]:
            worst_result = result

    placements = {result["name"]: result["instances"] for result in results if result["instances"]}
    if placements:
        lines.append("")
        for name, instances in placements.items():
            lines.append(f"{name} is the feed of {', '.join(instances)}.")

    # Drop at each hardened block's supply pins, which adds to the block's own
    block_names = sorted({drop[1] for result in results for drop in result["drops"] if drop[1] in blocks})
    if block_names:
        lines += ["", "Drop at the supply pins of each block, in mV", "",
                  f"{'Block':<28} " + " ".join(f"{result['name'] + ' ' + result['net']:>16}" for result in results)]
        for name in block_names:
            values = [max((drop[0] for drop in result["drops"] if drop[1] == name), default=0.0)
                      for result in results]
            lines.append(f"{name:<28} " + " ".join(f"{value * 1e3:>16.2f}" for value in values))

    shown = len(lines)
    if args.list_feeds:
        for result in results:
            lines += ["", f"Feed points of {result['net']} ({result['name']}), x and y in um"]
            lines += [f"  {x:9.3f} {y:9.3f}" for x, y in result["points"]]

    drop = worst_result["worst"][0]
    passed = drop <= limit_mv / 1e3
    verdict = "within" if passed else "above"
    summary = (f"ir drop: {args.level}: worst {drop * 1e3:.2f} mV ({100.0 * drop / args.supply:.2f}%) "
               f"on {worst_result['net']} ({worst_result['name']}), {verdict} the budget of "
               f"{limit_mv:.2f} mV ({budget:.2f}%)")
    lines += ["", summary]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:shown]))
    print("")
    print(summary, file=sys.stdout if passed else sys.stderr)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
