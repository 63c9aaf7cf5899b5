#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("ete_part", "ete_top")


class Missing(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text()


def match(pattern, text, where):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Missing(f"{where}: no line matches '{pattern}'")
    return found


# the figures of one level of one build, from its sign-off report, the project's checks and
# the flow's stage reports
def level_figures(build, level):
    report = json.loads(read(build / "signoff" / level / "report.json"))
    figures = report["figures"]
    if report.get("verdict") != "PASS":
        raise Missing(f"{build}/signoff/{level}: verdict {report.get('verdict')}, not PASS")
    utilization = read(build / "checks" / "utilization.txt")
    util = match(rf"^utilization {level}: PASS, ([\d.]+)% of the (core|band)", utilization, "utilization.txt")
    congestion = read(build / level / "7_grt_congestion.rpt")
    edges = re.findall(r"comment: capacity:\d+ usage:\d+ congestion:(\d+)", congestion)
    if congestion.strip() and not edges:
        raise Missing(f"{build}/{level}/7_grt_congestion.rpt: no congestion line could be read")
    breakdown = json.loads(read(build / "power_breakdown" / f"{level}.json"))
    row = {
        "die": f"{figures['die_width_um']:,.2f} x {figures['die_height_um']:,.2f} um, {figures['die_area_um2']:,.0f} um2",
        "core": f"{figures['core_width_um']:,.2f} x {figures['core_height_um']:,.2f} um",
        "utilization": f"{util.group(1)}% of the {util.group(2)}",
        "global route": f"{len(edges)} entries of the congestion report, {sum(map(int, edges))} tracks over the adjusted capacity in all",
        "wire length": f"{figures['wire_length_um'] / 1000:,.1f} mm",
        "setup": f"{figures['setup_slack_ns']:+.3f} ns",
        "hold": f"{figures['hold_slack_ns']:+.3f} ns",
        "power": f"{figures['power_mw']:.2f} mW",
        "IR drop": f"{figures['ir_drop_pct']:.4f}%",
        "placed cells": f"{figures['placed_cells']:,}",
    }
    for name, value in breakdown["groups"].items():
        row[f"power: {name}"] = f"{value:.3f} mW"
    for name, (count, area, _) in sorted(breakdown["classes"].items(), key=lambda item: -item[1][0]):
        row[f"cells: {name}"] = f"{count:,} ({area:,.0f} um2)"
    return row


def top_figures(build):
    row = {}
    clock = read(build / "checks" / "clock-tree.txt")
    for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
        found = match(rf"^clock_tree {corner}: PASS, core_clk insertion ([\d.]+) ns, skew ([\d.]+) ns", clock, "clock-tree.txt")
        row[f"core clock at {corner.split('_')[0]}"] = f"insertion {found.group(1)} ns, skew {found.group(2)} ns"
    channels = read(build / "ete_top" / "final_channels.rpt")
    shares = re.findall(r"^(\S+ \S+)\s+(Metal\d)\s+[\d.]+\s+\d+\s+(\d+)\s+([\d.]+)", channels, re.M)
    if not shares:
        raise Missing(f"{build}/ete_top/final_channels.rpt: no way could be read")
    worst = max(shares, key=lambda item: float(item[3]))
    row["channels, routed"] = f"at most {worst[3]} ({worst[0]}, {worst[1]}, {worst[2]} wires)"
    return row


def print_table(title, names, keys, rows):
    print(f"{title}\n")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - figure")
    for name in names:
        print(f"     - {name}")
    for key in keys:
        print(f"   * - {key}")
        for row in rows:
            print(f"     - {row.get(key, 'none')}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", action="append", required=True, help="NAME=FOLDER of a finished build")
    args = parser.parse_args()

    columns = []
    try:
        for item in args.build:
            name, _, folder = item.partition("=")
            build = Path(folder)
            columns.append((name, {level: level_figures(build, level) for level in LEVELS}, top_figures(build)))
    except (Missing, KeyError, ValueError) as error:
        print(f"compare_outlines: ERROR, {error}")
        return 2

    names = [name for name, _, _ in columns]
    for level in LEVELS:
        keys = list(dict.fromkeys(key for _, levels, _ in columns for key in levels[level]))
        print_table(level, names, keys, [levels[level] for _, levels, _ in columns])
    print_table("whole block", names, list(columns[0][2]), [top for _, _, top in columns])
    return 0


if __name__ == "__main__":
    sys.exit(main())
