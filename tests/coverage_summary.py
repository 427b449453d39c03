#!/usr/bin/env python3
# ============================================================================
# coverage_summary.py  Line and branch figures from merged coverage data
# ============================================================================

import argparse
import collections
import re
import sys

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(?P<key>[^']*)' (?P<count>\d+)$")

# Verilator's point comments, sorted into the two measures. A case item and
# an else-if arm are statement blocks and branch arms at once.
LINE_KINDS = {"block", "if", "else", "elsif", "case"}
BRANCH_KINDS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}


class InputError(Exception):
    pass


def read_points(path):
    points = collections.defaultdict(int)
    with open(path, encoding="latin-1") as data:
        lines = data.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise InputError(f"{path}: first line is not '{HEADER}'")

    for number, text in enumerate(lines[1:], start=2):
        match = POINT.match(text)
        if not match:
            raise InputError(f"{path}:{number}: not a coverage point: {text[:80]!r}")
        fields = {}
        for item in match["key"].split("\x01"):
            if not item:
                continue
            name, separator, value = item.partition("\x02")
            if not separator:
                raise InputError(f"{path}:{number}: field without a value: {item!r}")
            fields[name] = value
        for name in ("f", "l", "t", "o", "page"):
            if name not in fields:
                raise InputError(f"{path}:{number}: point without field '{name}'")
        if fields["t"] not in ("line", "branch"):
            raise InputError(f"{path}:{number}: point of type {fields['t']!r}, built without line coverage?")

        # Instances and parameter sets of one module count as one
        page, _, module = fields["page"].partition("/")
        if page not in ("v_line", "v_branch") or not module or not fields["l"].isdigit():
            raise InputError(f"{path}:{number}: unreadable page or line: {fields['page']!r} {fields['l']!r}")
        module = module.split("__", 1)[0]
        key = (module, fields["f"], int(fields["l"]), fields.get("n", ""), fields["t"], fields["o"],
               spanned_lines(fields.get("S", fields["l"])))
        points[key] += int(match["count"])
    return points


# A span such as '137-138,141-142' lists the source lines of a block
def spanned_lines(span):
    lines = []
    for part in span.split(","):
        first, _, last = part.partition("-")
        if not first.isdigit() or not (last or first).isdigit():
            raise InputError(f"unreadable line span {span!r}")
        lines.extend(range(int(first), int(last or first) + 1))
    return tuple(lines)


# Each exclusion names its first line and quotes text from it, so that an
# edit which moves the code makes the exclusion fail instead of missing
EXCLUSION = re.compile(r'^(?P<file>\S+)\s+(?P<first>\d+)(-(?P<last>\d+))?\s+"(?P<text>[^"]+)"\s+(?P<reason>\S.*)$')


def read_exclusions(path):
    exclusions = []
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = EXCLUSION.match(line)
            if not match:
                raise InputError(f'{path}:{number}: expected FILE LINE[-LINE] "TEXT" REASON')
            first = int(match["first"])
            with open(match["file"]) as source:
                source_lines = source.read().splitlines()
            if first > len(source_lines) or match["text"] not in source_lines[first - 1]:
                raise InputError(f"{path}:{number}: line {first} of {match['file']} does not hold {match['text']!r}")
            exclusions.append({"file": match["file"], "first": first, "last": int(match["last"] or first),
                               "reason": match["reason"], "where": f"{path}:{number}", "used": 0})
    return exclusions


# A point is left out when its own line or any line of its block is
def excluded(exclusions, file, lines):
    for exclusion in exclusions:
        if exclusion["file"] == file and any(exclusion["first"] <= line <= exclusion["last"] for line in lines):
            exclusion["used"] += 1
            return True
    return False


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", help="merged coverage data")
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--files", required=True, nargs="+", help="RTL files that must be measured")
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--uncovered", required=True)
    args = parser.parse_args()

    try:
        points = read_points(args.data)
        exclusions = read_exclusions(args.exclusions)
    except (InputError, OSError) as error:
        print(f"coverage: {error}", file=sys.stderr)
        return 2

    rtl = set(args.files)
    seen_files = {key[1] for key in points}
    missing = sorted(rtl - seen_files)

    # Lines: a source line of statement blocks is covered when every block
    # that holds it ran. Branches: each arm on its own.
    lines = collections.defaultdict(lambda: collections.defaultdict(list))
    branches = collections.defaultdict(list)
    files_of = collections.defaultdict(set)
    uncovered = []
    for (module, file, line, column, kind, comment, span), count in sorted(points.items()):
        if file not in rtl:
            continue
        files_of[module].add(file)
        if excluded(exclusions, file, (line,) + span):
            continue
        if kind == "line" and comment in LINE_KINDS:
            for spanned in span:
                lines[module][(file, spanned)].append(count)
        if comment in BRANCH_KINDS:
            branches[module].append(count)
        if count == 0:
            uncovered.append(f"{file}:{line}: {module}: {comment} never reached")

    unused = [e for e in exclusions if e["used"] == 0]

    rows = []
    totals = {"lines": [0, 0], "branches": [0, 0]}
    for module in sorted(files_of):
        line_hit = sum(1 for counts in lines[module].values() if min(counts) > 0)
        line_total = len(lines[module])
        branch_hit = sum(1 for count in branches[module] if count > 0)
        branch_total = len(branches[module])
        totals["lines"][0] += line_hit
        totals["lines"][1] += line_total
        totals["branches"][0] += branch_hit
        totals["branches"][1] += branch_total
        rows.append((module, line_hit, line_total, branch_hit, branch_total))

    line_percent = percent(*totals["lines"])
    branch_percent = percent(*totals["branches"])

    with open(args.summary, "w") as out:
        out.write(f"{'Module':<22} {'Lines':>11} {'%':>7}   {'Branches':>11} {'%':>7}\n")
        for module, line_hit, line_total, branch_hit, branch_total in rows:
            out.write(f"{module:<22} {line_hit:>5} / {line_total:<4} {percent(line_hit, line_total):>6.1f}"
                      f"   {branch_hit:>5} / {branch_total:<4} {percent(branch_hit, branch_total):>6.1f}\n")
        out.write(f"{'total':<22} {totals['lines'][0]:>5} / {totals['lines'][1]:<4} {line_percent:>6.1f}"
                  f"   {totals['branches'][0]:>5} / {totals['branches'][1]:<4} {branch_percent:>6.1f}\n")
        out.write(f"minimum {args.minimum:.1f}% of lines and of branches\n")
        for file in missing:
            out.write(f"no points in {file}\n")
    with open(args.uncovered, "w") as out:
        out.write("\n".join(uncovered) + ("\n" if uncovered else ""))

    with open(args.summary) as text:
        sys.stdout.write(text.read())

    failed = False
    for exclusion in unused:
        print(f"coverage: {exclusion['where']}: exclusion matches no point", file=sys.stderr)
        failed = True
    if not rows:
        print("coverage: no point of the RTL in the data", file=sys.stderr)
        failed = True
    if line_percent < args.minimum or branch_percent < args.minimum:
        print(f"coverage: {line_percent:.1f}% of lines and {branch_percent:.1f}% of branches, "
              f"below {args.minimum:.1f}%", file=sys.stderr)
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
