# ============================================================================
# derive_budgets.py  Slice port budgets from the top's placements
# ============================================================================

import argparse
import math
import re
import sys

from port_budgets import CHECKS, SLICES, TIMED, ReportError, read_report

# Each interface's delay lines in the slice's mode constraints
SDC_TARGETS = {
    "link": ("input", "$link_inputs"),
    "merge_in": ("input", "$merge_inputs"),
    "merge_out": ("output", "$merge_outputs"),
    "desc_addr": ("input", "[get_ports {desc_addr[*]}]"),
    "desc_data": ("output", "[get_ports {desc_data[*]}]"),
    "others": ("input", "$other_inputs"),
    "scan_in": ("input", "[get_ports {scan_in[*]}]"),
    "scan_out": ("output", "[get_ports {scan_out[*]}]"),
}

# Each interface's port entries in the sign-off configuration. An interface
# whose entries name a mode takes its budgets from that mode's sessions
# alone; the others take the worst of both modes, written into both files.
TOML_NAMES = {
    "link": ["link_*"],
    "merge_in": ["req_*", "adv_*", "sync_*", "phase*"],
    "merge_out": ["head_ready*", "rd_*", "evt_*", "link_failed", "drop"],
    "desc_addr": ["desc_addr*"],
    "desc_data": ["desc_data*"],
    "others": ["cfg_timeout*", "rst_core_n", "plane_id*"],
    "scan_in": ["scan_in*"],
    "scan_out": ["scan_out*"],
}
PER_MODE = ("link", "desc_addr", "scan_in", "scan_out")
STEP = 5.0


def worst_outside(reports, modes, interface, check):
    """The largest outside delay for setup, or the smallest for hold, with where it occurs."""
    worst = None
    for mode, corner, budgets in reports:
        if mode not in modes or interface not in TIMED[mode]:
            continue
        for plane in SLICES:
            row = budgets[(plane, interface, check)]
            if not row["timed"]:
                continue
            better = worst is None or (row["outside"] > worst[0] if check == "setup" else row["outside"] < worst[0])
            if better:
                worst = (row["outside"], plane, corner, row["margin_pin"], mode)
    return worst


def budget_of(outside, check, margin):
    if check == "setup":
        return math.ceil((outside + margin) / STEP) * STEP
    return math.floor((outside - margin) / STEP) * STEP


def derive(reports, margin):
    """Budgets by (mode, interface, check), each with the worst outside delay it covers."""
    modes = sorted({mode for mode, _, _ in reports})
    if modes != ["func", "shift"]:
        raise ReportError(f"sessions of modes {', '.join(modes)}, both func and shift are needed")
    derived = {}
    for interface in SDC_TARGETS:
        for check in CHECKS:
            groups = [[mode] for mode in modes] if interface in PER_MODE else [modes]
            for group in groups:
                worst = worst_outside(reports, group, interface, check)
                if worst is None:
                    continue
                for mode in group:
                    if interface in TIMED[mode]:
                        derived[(mode, interface, check)] = (budget_of(worst[0], check, margin), worst)
    for mode in modes:
        for interface in TIMED[mode]:
            for check in CHECKS:
                if (mode, interface, check) not in derived:
                    raise ReportError(f"no path through {interface} for {check} in {mode} mode")
    return derived


def number(value):
    return f"{value:.0f}"


def write_sdc(path, mode, derived, interfaces=tuple(SDC_TARGETS), checks=CHECKS):
    with open(path) as file:
        text = file.read()
    for (budget_mode, interface, check), (budget, _) in derived.items():
        if budget_mode != mode or interface not in interfaces or check not in checks:
            continue
        direction, target = SDC_TARGETS[interface]
        bound = "max" if check == "setup" else "min"
        pattern = re.compile(rf"^(set_{direction}_delay +\{{\*\}}\$core_edge +-{bound} +)(-?\d+ *)( {re.escape(target)}) *$",
                             re.MULTILINE)
        text, count = pattern.subn(lambda match: match.group(1) + number(budget).ljust(len(match.group(2)))
                                   + match.group(3), text)
        if count != 1:
            raise ReportError(f"{path}: {count} lines set the {bound} delay of {target}, expected one")
    with open(path, "w") as file:
        file.write(text)


def toml_entries(text):
    """Start and end of each port entry, with its name, modes and key."""
    starts = [match.start() for match in re.finditer(r"^\[\[timing\.port\]\]$", text, re.MULTILINE)]
    entries = []
    for index, start in enumerate(starts):
        end = text.find("\n\n", start)
        end = len(text) if end < 0 else end
        body = text[start:end]
        name = re.search(r'^name\s*=\s*"([^"]*)"', body, re.MULTILINE)
        modes = re.search(r"^modes\s*=\s*\[([^\]]*)\]", body, re.MULTILINE)
        entries.append((start, end, name.group(1) if name else None,
                        re.findall(r'"(\w+)"', modes.group(1)) if modes else None))
    return entries


def write_toml(path, derived):
    with open(path) as file:
        text = file.read()
    edits = []
    for interface, names in TOML_NAMES.items():
        direction = SDC_TARGETS[interface][0]
        key = "input_ns" if direction == "input" else "output_ns"
        for name in names:
            matches = [entry for entry in toml_entries(text) if entry[2] == name]
            if not matches:
                raise ReportError(f"{path}: no port entry named {name}")
            for start, end, _, modes in matches:
                # Entries of a mode in which the top does not time the
                # interface keep their budgets.
                modes = [mode for mode in modes or ["func", "shift"] if (mode, interface, "setup") in derived]
                if not modes:
                    continue
                least = max(derived[(mode, interface, "hold")][0] for mode in modes)
                most = min(derived[(mode, interface, "setup")][0] for mode in modes)
                body = text[start:end]
                line = re.compile(rf"^({key}\s*=\s*)\[[^\]]*\]", re.MULTILINE)
                body, count = line.subn(lambda match: f"{match.group(1)}[{least / 1000:g}, {most / 1000:g}]", body)
                if count != 1:
                    raise ReportError(f"{path}: entry {name} has {count} lines {key}, expected one")
                edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    with open(path, "w") as file:
        file.write(text)


def main(argv):
    parser = argparse.ArgumentParser(description="Slice port budgets from the top's placements")
    parser.add_argument("reports", nargs="+", help="flat timing reports of every mode and corner")
    parser.add_argument("--margin", type=float, required=True, help="ps added to each worst outside delay")
    parser.add_argument("--func-sdc", help="functional constraints of the slice to write")
    parser.add_argument("--shift-sdc", help="shift constraints of the slice to write")
    parser.add_argument("--layout-sdc", help="layout additions of the slice, whose scan data take the shift hold budgets")
    parser.add_argument("--toml", help="sign-off configuration of the slice to write")
    arguments = parser.parse_args(argv)

    try:
        reports = [read_report(path) for path in arguments.reports]
        derived = derive(reports, arguments.margin)
    except (OSError, ReportError) as error:
        print(f"derive budgets: {error}")
        return 1

    print(f"{'mode':6} {'interface':9} {'check':5} {'outside':>8} {'budget':>7}  slice corner pin")
    for (mode, interface, check), (budget, worst) in sorted(derived.items()):
        outside, plane, corner, pin, _ = worst
        print(f"{mode:6} {interface:9} {check:5} {outside:8.1f} {budget:7.0f}  {plane:5} {corner:6} {pin}")

    try:
        if arguments.func_sdc:
            write_sdc(arguments.func_sdc, "func", derived)
        if arguments.shift_sdc:
            write_sdc(arguments.shift_sdc, "shift", derived)
        if arguments.layout_sdc:
            write_sdc(arguments.layout_sdc, "shift", derived, ("scan_in", "scan_out"), ("hold",))
        if arguments.toml:
            write_toml(arguments.toml, derived)
    except (OSError, ReportError) as error:
        print(f"derive budgets: {error}")
        return 1
    written = [path for path in (arguments.func_sdc, arguments.shift_sdc, arguments.layout_sdc, arguments.toml) if path]
    print(f"derive budgets: margin {arguments.margin:g} ps" + (f", written to {', '.join(written)}" if written else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
