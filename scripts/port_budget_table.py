#!/usr/bin/env python3

import argparse
import sys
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
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--source", required=True, help="the build and commit that the figures come from")
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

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
