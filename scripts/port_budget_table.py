#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("mode corner group direction setup setup_budget setup_left setup_pin hold hold_budget hold_left hold_pin "
           "setup_slack setup_slack_pin hold_slack hold_slack_pin").split()
NUMBERS = {"setup", "setup_budget", "setup_left", "hold", "hold_budget", "hold_left", "setup_slack", "hold_slack"}


class Unreadable(Exception):
    pass


def read_rows(folder, modes, corners):
    rows = []
    for mode in modes:
        for corner in corners:
            path = Path(folder) / f"{mode}.{corner}.tsv"
            if not path.is_file():
                raise Unreadable(f"no table {path}")
            lines = [line for line in path.read_text().splitlines() if line.strip()]
            if not lines:
                raise Unreadable(f"{path} holds no port group")
            for line in lines:
                fields = line.split("\t")
                if len(fields) == 5 and fields[4] == "constant":
                    continue
                if len(fields) != len(COLUMNS):
                    raise Unreadable(f"{path}: unread line '{line}'")
                row = dict(zip(COLUMNS, fields))
                if (row["mode"], row["corner"]) != (mode, corner):
                    raise Unreadable(f"{path}: a line of {row['mode']} {row['corner']}")
                try:
                    for key in NUMBERS:
                        row[key] = float(row[key])
                except ValueError:
                    raise Unreadable(f"{path}: unread line '{line}'")
                rows.append(row)
    return rows


def spec_budgets(path, section="Port budgets"):
    """Budgets by group from the table of the specification's section, Port budgets or a grade's."""
    lines = Path(path).read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines)
                     if line.strip() == section and set(lines[index + 1].strip()) == {"~"})
    except StopIteration:
        raise Unreadable(f"{path} has no section {section}")
    rules = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index].strip())]
    if len(rules) < 3:
        raise Unreadable(f"{path}: no table under {section}")
    header = lines[rules[0] + 1].split()
    if header != ["group", "ports", "dir", "-max", "-min"]:
        raise Unreadable(f"{path}: the budget table's columns are {header}")
    budgets = {}
    group = None
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        fields = line.split()
        ports = re.findall(r"``(\w+)``", line)
        if line[0] == " ":
            if group is None or not ports:
                raise Unreadable(f"{path}: unread line '{line}'")
            budgets[group]["ports"] += ports
            continue
        if len(fields) < 5 or not ports:
            raise Unreadable(f"{path}: unread line '{line}'")
        group = fields[0]
        direction = {"in": "input", "out": "output"}.get(fields[-3])
        try:
            maximum, minimum = float(fields[-2]), float(fields[-1])
        except ValueError:
            raise Unreadable(f"{path}: unread line '{line}'")
        if direction is None or group in budgets:
            raise Unreadable(f"{path}: unread line '{line}'")
        budgets[group] = {"direction": direction, "max": maximum, "min": minimum, "ports": ports}
    if not budgets:
        raise Unreadable(f"{path}: the budget table is empty")
    return budgets


def sdc_faults(path, budgets):
    """Budgets of the partition's constraints that differ from the specification's or are missing. The
    constraints are read as written back by the timer, one port bit a line with every budget a number,
    or as hand-written lines with the budget a number."""
    found = {}
    text = Path(path).read_text()
    for line in text.splitlines():
        written = re.match(r"\s*set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{?\w+\}?\]\s+(?:-clock_fall\s+)?"
                           r"-(max|min)\s+-add_delay\s+\[get_ports (?:\{([^}]*)\}|(\w+))\]\s*$", line)
        if written:
            direction, value, side, braced, plain = written.groups()
            port = braced or plain
            base = re.sub(r"\[\d+\]$", "", port.strip())
            try:
                number = float(value)
            except ValueError:
                raise Unreadable(f"{path}: unread line '{line.strip()}'")
            if (base, side) in found and found[(base, side)] != (direction, number):
                raise Unreadable(f"{path}: the bits of {base} take different -{side} delays")
            found[(base, side)] = (direction, number)
            continue
        if re.match(r"\s*set_(input|output)_delay\s+\S+\s+-clock", line):
            raise Unreadable(f"{path}: unread line '{line.strip()}'")
        match = re.match(r"\s*set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(\S+)\s+(.*)$", line)
        if not match:
            continue
        direction, side, value, target = match.groups()
        ports = re.findall(r"\w+", target.replace("get_ports", "")) if "get_ports" in target else None
        if ports is None:
            variable = target.strip().lstrip("$")
            definition = re.search(r"set\s+%s\s+\[get_ports\s+\{?([^}\]]*)\}?\]" % re.escape(variable), text)
            if not definition:
                raise Unreadable(f"{path}: unread line '{line.strip()}'")
            ports = re.findall(r"\w+", definition.group(1))
        try:
            number = float(value)
        except ValueError:
            raise Unreadable(f"{path}: unread line '{line.strip()}'")
        for port in ports:
            found[(port, side)] = (direction, number)
    faults = []
    for group, budget in budgets.items():
        for port in budget["ports"]:
            for side in ("max", "min"):
                if (port, side) not in found:
                    faults.append(f"{path} gives {port} no -{side} delay")
                elif found[(port, side)] != (budget["direction"], budget[side]):
                    faults.append(f"{path} gives {port} -{side} {found[(port, side)][1]}, "
                                  f"the specification {budget[side]} ({group})")
    return faults


def toml_faults(path, budgets):
    """Port limits of the sign-off configuration that differ from the specification's budgets."""
    entries = {entry["name"]: entry for entry in tomllib.loads(Path(path).read_text()).get("timing", {}).get("port", [])}
    faults = []
    for direction in ("input", "output"):
        mine = [budget for budget in budgets.values() if budget["direction"] == direction]
        loosest = [max(budget["min"] for budget in mine), min(budget["max"] for budget in mine)]
        given = entries.get("*", {}).get(f"{direction}_ns")
        if given != loosest:
            faults.append(f"{path}: entry '*' gives {direction}_ns {given}, the specification's loosest {loosest}")
    for group, budget in budgets.items():
        for port in budget["ports"]:
            names = [name for name in (port, port + "*") if name in entries]
            key = f"{budget['direction']}_ns"
            expected = [budget["min"], budget["max"]]
            if len(names) != 1 or entries[names[0]].get(key) != expected:
                given = entries[names[0]].get(key) if len(names) == 1 else None
                faults.append(f"{path}: {port} has {key} {given}, the specification {expected} ({group})")
    return faults


def budget_step(args):
    try:
        budgets = spec_budgets(args.spec, args.section)
        faults = []
        for path in args.sdc:
            faults += sdc_faults(path, budgets)
        for path in args.toml:
            faults += toml_faults(path, budgets)
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        print(f"port_budget_spec: ERROR, {error}")
        return 2
    with open(args.out, "w") as handle:
        for group, budget in budgets.items():
            handle.write("\t".join([group, budget["direction"], f"{budget['max']:.3f}", f"{budget['min']:.3f}",
                                     " ".join(budget["ports"])]) + "\n")
    for group, budget in budgets.items():
        print(f"port_budget_spec: {group} {budget['direction']} -max {budget['max']:.2f} -min {budget['min']:.2f} "
              f"({', '.join(budget['ports'])})")
    checked = ", ".join(args.sdc + args.toml)
    if faults:
        print(f"port_budget_spec: FAIL, {'; '.join(faults)}")
        return 1
    print(f"port_budget_spec: PASS, {len(budgets)} groups of {args.spec} ({args.section}) in {checked}")
    return 0


def simple_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    budget = steps.add_parser("budgets", help="the specification's budgets, and the files that must agree with them")
    budget.add_argument("--spec", required=True)
    budget.add_argument("--section", default="Port budgets", help="the section whose table gives the budgets")
    budget.add_argument("--sdc", nargs="*", default=[])
    budget.add_argument("--toml", nargs="*", default=[])
    budget.add_argument("--out", required=True, help="the budgets by group, for the timing sessions")
    table = steps.add_parser("table", help="the figures of the timing sessions against the budgets")
    table.add_argument("--folder", required=True)
    table.add_argument("--modes", nargs="+", required=True)
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--setup-corner", required=True)
    table.add_argument("--source", required=True, help="the build and commit that the figures come from")
    table.add_argument("--rst", required=True)
    args = parser.parse_args()
    if args.step == "budgets":
        return budget_step(args)

    try:
        rows = read_rows(args.folder, args.modes, args.corners)
    except (Unreadable, OSError) as error:
        print(f"port_budget_table: ERROR, {error}")
        return 2
    groups = list(dict.fromkeys(row["group"] for row in rows))

    # worst setup figure at the setup corner and worst hold figure at every corner, over modes
    budget_lines = []
    for group in groups:
        setup = min((row for row in rows if row["group"] == group and row["corner"] == args.setup_corner),
                    key=lambda row: row["setup_left"])
        hold = min((row for row in rows if row["group"] == group), key=lambda row: row["hold_left"])
        budget_lines.append([group, setup["direction"],
                             f"{setup['setup']:.3f}", f"{setup['setup_budget']:.3f}", f"{setup['setup_left']:.3f}",
                             f"{setup['setup_pin']} ({setup['mode']})",
                             f"{hold['hold']:.3f}", f"{hold['hold_budget']:.3f}", f"{hold['hold_left']:.3f}",
                             f"{hold['hold_pin']} ({hold['mode']}, {hold['corner'].split('_')[0]})"])
    budgets = simple_table(["group", "direction", "setup (ns)", "-max", "left", "at", "hold (ns)", "-min", "left", "at"],
                           budget_lines)

    slack_lines = []
    for group in groups:
        for mode in args.modes:
            found = {row["corner"]: row for row in rows if row["group"] == group and row["mode"] == mode}
            if not found:
                continue
            first = next(iter(found.values()))
            slack_lines.append([group, mode, f"{first['setup_budget']:.2f} / {first['hold_budget']:.2f}"]
                               + [f"{found[corner]['setup_slack']:+.3f}" if corner in found else "-"
                                  for corner in args.corners]
                               + [f"{found[corner]['hold_slack']:+.3f}" if corner in found else "-"
                                  for corner in args.corners])
    corner_names = [corner.split("_")[0] for corner in args.corners]
    slacks = simple_table(["group", "mode", "budget -max / -min (ns)"]
                          + [f"setup {name}" for name in corner_names] + [f"hold {name}" for name in corner_names],
                          slack_lines)

    print(budgets)
    print()
    print(slacks)
    Path(args.rst).write_text(f".. written by make port-budgets (scripts/port_budget_table.py) from {args.source}\n\n"
                              f"{budgets}\n\n{slacks}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
