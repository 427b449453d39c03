# ============================================================================
# port_budgets.py  Slice port budgets across the flat timing reports
# ============================================================================

import argparse
import re
import sys
import textwrap

SLICES = tuple(range(8))
INTERFACES = ("link", "merge_in", "merge_out", "desc_addr", "desc_data", "others", "scan_in", "scan_out")
CHECKS = ("setup", "hold")
LEVELS = ("inside one slice", "at the top")
WORST_PATHS = 10

# The top's functional constraints make the slice chains false paths, so
# only shift mode times the scan ports.
TIMED = {
    "func": ("link", "merge_in", "merge_out", "desc_addr", "desc_data", "others"),
    "shift": INTERFACES,
}

NUMBER = r"-?\d+\.\d"
BUDGET_HEADER = re.compile(r"^slice\s+interface\s+check\s+pins\s+timed\s+slack\s+outside\s+budget\s+margin\b")
BUDGET_ROW = re.compile(
    rf"^([0-7])\s+({'|'.join(INTERFACES)})\s+(setup|hold)\s+(\d+)\s+(\d+)\s+"
    rf"(?:({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+),\s+(\S+)"
    rf"|none\s+none\s+none\s+none\s+-)$")
PATH_HEADER = re.compile(r"^rank\s+slack\s+launch\s+capture\s+group\s+startpoint -> endpoint$")
PATH_ROW = re.compile(rf"^\s*(\d+)\s+({NUMBER})\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) -> (\S+)$")


class ReportError(Exception):
    pass


def table_lines(lines, start, header):
    """Lines of the table whose header follows a title at start, up to the next blank line."""
    index = start + 1
    while index < len(lines) and not lines[index].strip():
        index += 1
    if index == len(lines) or not header.match(lines[index]):
        raise ReportError(f"line {start + 1}: no table header after '{lines[start]}'")
    rows = []
    index += 1
    while index < len(lines) and lines[index].strip():
        rows.append((index + 1, lines[index]))
        index += 1
    return rows


def find_line(lines, text):
    matches = [index for index, line in enumerate(lines) if line == text]
    if len(matches) != 1:
        raise ReportError(f"{len(matches)} lines '{text}', expected one")
    return matches[0]


def read_report(path):
    with open(path) as report:
        lines = report.read().splitlines()

    header = {}
    for field in ("mode", "corner"):
        for line in lines:
            match = re.match(rf"^{field}\s+(\S+)$", line)
            if match:
                header[field] = match.group(1)
                break
        else:
            raise ReportError(f"no line for {field}")
    if header["mode"] not in TIMED:
        raise ReportError(f"unknown mode {header['mode']}")

    budgets = {}
    for number, line in table_lines(lines, find_line(lines, "Port budgets by slice"), BUDGET_HEADER):
        match = BUDGET_ROW.match(line)
        if not match:
            raise ReportError(f"unparsed line {number}: {line}")
        key = (int(match.group(1)), match.group(2), match.group(3))
        if key in budgets:
            raise ReportError(f"line {number}: second line for slice {key[0]} {key[1]} {key[2]}")
        row = {"pins": int(match.group(4)), "timed": int(match.group(5))}
        if match.group(6) is not None:
            row.update(slack=float(match.group(6)), outside=float(match.group(7)),
                       budget=float(match.group(8)), margin=float(match.group(9)),
                       slack_pin=match.group(10), margin_pin=match.group(11))
            if row["timed"] == 0:
                raise ReportError(f"line {number}: figures with no timed pin")
        elif row["timed"] != 0:
            raise ReportError(f"line {number}: timed pins with no figures")
        budgets[key] = row
    for plane in SLICES:
        for interface in INTERFACES:
            for check in CHECKS:
                if (plane, interface, check) not in budgets:
                    raise ReportError(f"no line for slice {plane} {interface} {check}")

    for check in CHECKS:
        for level in LEVELS:
            title = f"Worst {check} paths {level}"
            rows = table_lines(lines, find_line(lines, title), PATH_HEADER)
            for number, line in rows:
                if not PATH_ROW.match(line):
                    raise ReportError(f"unparsed line {number}: {line}")
            if len(rows) != WORST_PATHS:
                raise ReportError(f"{len(rows)} paths under '{title}', expected {WORST_PATHS}")

    return header["mode"], header["corner"], budgets


def judge(path, mode, corner, budgets):
    """Failures of one report: an untimed interface, a negative flat slack or a budget exceeded."""
    failures = []
    for (plane, interface, check), row in sorted(budgets.items()):
        name = f"slice {plane} {interface} {check}"
        if row["timed"] == 0:
            if interface in TIMED[mode]:
                failures.append(f"{path}: {name}: no path through the interface")
            continue
        if row["slack"] < 0:
            failures.append(f"{path}: {name}: flat slack {row['slack']:.1f} ps")
        if row["margin"] < 0:
            failures.append(f"{path}: {name}: outside delay {row['outside']:.1f} ps against a budget "
                            f"of {row['budget']:.1f} ps at {row['margin_pin']}, margin {row['margin']:.1f} ps")
    return failures


def pair(values):
    if not values:
        return "--"
    return " / ".join("--" if value is None else f"{value:.1f}" for value in values)


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def least(reports, field, plane, interface, check, modes):
    values = [budgets[(plane, interface, check)][field]
              for mode, _, budgets in reports
              if mode in modes and budgets[(plane, interface, check)]["timed"]]
    return min(values) if values else None


def worst_margin(reports, mode, interface, check):
    """The slice and corner with the least margin of one interface, or None if no session times it."""
    worst = None
    for report_mode, corner, budgets in reports:
        if report_mode != mode:
            continue
        for plane in SLICES:
            row = budgets[(plane, interface, check)]
            if row["timed"] and (worst is None or row["margin"] < worst[0]["margin"]):
                worst = (row, plane, corner)
    return worst


def interface_table(reports, mode):
    rows = [["Interface", "Check", "Budget", "Outside", "Margin", "Slice", "Corner", "Pin"]]
    for interface in TIMED[mode]:
        for check in CHECKS:
            worst = worst_margin(reports, mode, interface, check)
            if worst is None:
                rows.append([interface, check] + ["--"] * 6)
                continue
            row, plane, corner = worst
            rows.append([interface, check, f"{row['budget']:.1f}", f"{row['outside']:.1f}",
                         f"{row['margin']:.1f}", str(plane), corner, row["margin_pin"]])
    return rst_table(rows)


def summary(paths, reports):
    lines = [f".. Made by flow/resequencer/port_budgets.py from {', '.join(paths)}", ""]
    sessions = ", ".join(f"{mode} at {corner}" for mode, corner, _ in reports)
    lines += textwrap.wrap(f"The table gives the worst flat slack through each interface of each slice, "
                           f"setup and hold in ps, over {sessions}. A dash marks an interface that no "
                           f"session times.", 80) + [""]
    rows = [["Slice"] + list(INTERFACES)]
    for plane in SLICES:
        cells = [str(plane)]
        for interface in INTERFACES:
            values = [least(reports, "slack", plane, interface, check, TIMED) for check in CHECKS]
            cells.append("--" if values == [None, None] else pair(values))
        rows.append(cells)
    lines += rst_table(rows)

    for mode in sorted({mode for mode, _, _ in reports}):
        lines += [""] + textwrap.wrap(f"The table gives the least margin to the slice's port budgets in "
                                      f"{mode} mode, setup and hold in ps, at any corner. A negative margin "
                                      f"means that the top spends more outside the slice than the slice was "
                                      f"built to allow.", 80) + [""]
        rows = [["Slice"] + list(TIMED[mode])]
        for plane in SLICES:
            rows.append([str(plane)] + [pair([least(reports, "margin", plane, interface, check, (mode,))
                                              for check in CHECKS])
                                        for interface in TIMED[mode]])
        lines += rst_table(rows)

        lines += [""] + textwrap.wrap(f"The table gives the least margin of each interface over the eight "
                                      f"slices in {mode} mode, with the budget, the outside delay, the "
                                      f"slice, corner and pin where it occurs, in ps.", 80) + [""]
        lines += interface_table(reports, mode)
    return lines


def main(argv):
    parser = argparse.ArgumentParser(description="Slice port budgets across the flat timing reports")
    parser.add_argument("reports", nargs="*")
    parser.add_argument("-o", "--output", help="RST file for the tables")
    arguments = parser.parse_args(argv)
    if not arguments.reports:
        print("port budgets: no report given")
        return 1

    reports = []
    failures = []
    for path in arguments.reports:
        try:
            mode, corner, budgets = read_report(path)
        except OSError as error:
            print(f"port budgets: {error}")
            return 1
        except ReportError as error:
            print(f"port budgets: {path}: {error}")
            return 1
        reports.append((mode, corner, budgets))
        failures += judge(path, mode, corner, budgets)

    tables = summary(arguments.reports, reports)
    print("\n".join(tables))
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write("\n".join(tables) + "\n")
    print()
    for failure in failures:
        print(f"port budgets: {failure}")
    print("port budgets: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
