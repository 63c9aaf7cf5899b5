#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from grade_throughput import Unreadable, steady_state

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
    for mode in ("func", "shift", "capture"):
        row[f"setup, {mode}, slow"] = f"{figures[f'setup_slack_{mode}_slow_1p08V_125C_ns']:+.3f} ns"
        row[f"hold, {mode}, fast"] = f"{figures[f'hold_slack_{mode}_fast_1p32V_m40C_ns']:+.3f} ns"
    row["worst setup path, func, slow"] = worst_path(build / "signoff" / level / "timing/func/slow_1p08V_125C/sta.tsv", "max")
    row["worst hold path, func, fast"] = worst_path(build / "signoff" / level / "timing/func/fast_1p32V_m40C/sta.tsv", "min")
    for name, value in breakdown["groups"].items():
        row[f"power: {name}"] = f"{value:.3f} mW"
    for name, (count, area, _) in sorted(breakdown["classes"].items(), key=lambda item: -item[1][0]):
        row[f"cells: {name}"] = f"{count:,} ({area:,.0f} um2)"
    return row


# the worst path of a timing table of sign-off, setup or hold, by its ends
def worst_path(path, side):
    worst = None
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side or fields[2] not in ("setup", "hold", "output setup", "output hold"):
            continue
        if len(fields) < 7:
            raise Missing(f"{path}: unread line '{line[:80]}'")
        slack = float(fields[4])
        if worst is None or slack < worst[0]:
            worst = (slack, fields[6], fields[5])
    if worst is None:
        raise Missing(f"{path}: no {side} slack")
    return f"{worst[0]:+.3f} ns, ``{worst[1]}`` to ``{worst[2]}``"


# the top's figure, budget and flat slack of each partition port group at the slow corner
PORT_COLUMNS = 16


def port_groups(build):
    row = {}
    path = build / "checks" / "port_budgets" / "func.slow_1p08V_125C.tsv"
    for line in read(path).splitlines():
        fields = line.split("\t")
        if len(fields) == 5 and fields[4] == "constant":
            continue
        if len(fields) != PORT_COLUMNS:
            raise Missing(f"{path}: unread line '{line[:80]}'")
        row[f"port group {fields[2]}"] = (f"top {fields[4]} of {fields[5]} ns, flat slack "
                                          f"{float(fields[12]):+.3f} ns")
    if not row:
        raise Missing(f"{path}: no port group")
    return row


# the sector's windows per ms at the build's clock from its workload run, read as the throughput
# check reads it, and the whole block's energy per window at the top's power
def throughput(build, clock_mhz, power_mw):
    try:
        windows, cycles = steady_state(build / "signoff" / "ete_top" / "bench" / "run.test=workload.log")
    except (Unreadable, OSError) as error:
        raise Missing(str(error))
    rate = windows * clock_mhz * 1000 / cycles
    return {
        "core clock": f"{clock_mhz:g} MHz",
        "windows per ms": f"{rate:,.0f}",
        "energy per window": f"{power_mw / (rate * 1000) * 1e6:.1f} nJ at {power_mw:.2f} mW",
    }


def top_figures(build):
    row = port_groups(build)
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
    parser.add_argument("--build", action="append", required=True,
                        help="NAME=FOLDER of a finished build, or NAME=FOLDER=MHZ with its core clock")
    args = parser.parse_args()

    columns = []
    try:
        for item in args.build:
            name, folder, *clock = item.split("=")
            build = Path(folder)
            levels = {level: level_figures(build, level) for level in LEVELS}
            top = top_figures(build)
            if clock:
                power = json.loads(read(build / "signoff" / "ete_top" / "report.json"))["figures"]["power_mw"]
                top.update(throughput(build, float(clock[0]), power))
            columns.append((name, levels, top))
    except (Missing, KeyError, ValueError) as error:
        print(f"compare_builds: ERROR, {error}")
        return 2

    names = [name for name, _, _ in columns]
    for level in LEVELS:
        keys = list(dict.fromkeys(key for _, levels, _ in columns for key in levels[level]))
        print_table(level, names, keys, [levels[level] for _, levels, _ in columns])
    keys = list(dict.fromkeys(key for _, _, top in columns for key in top))
    print_table("whole block", names, keys, [top for _, _, top in columns])
    return 0


if __name__ == "__main__":
    sys.exit(main())
