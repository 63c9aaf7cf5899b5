#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_classes  # noqa: E402


# the flow's classes of inserted cells, with the synthesized cells split into registers, clock
# gates, cells that a repair resized and the rest
def classify(name, cell, synthesized):
    if cell_classes.FILLER.match(cell):
        return "filler"
    label = cell_classes.classify(name, cell)
    if label != "synthesized":
        return label
    if re.match(r"sg13g2_s?dfr", cell):
        return "registers"
    if cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        return "clock gates"
    if name in synthesized and synthesized[name] != cell:
        return "resized"
    return "synthesized logic"


def named_unit(name):
    head = name.split(".")[0]
    return head if re.match(r"(u_|g_link)", head) and "." in name else None


# cells that the flow names without a hierarchy count to the unit that most of their loads
# belong to, found backwards from the named registers, clock gates and macros
def units_of(cells, pins):
    unit = {name: named_unit(name) for name in cells}
    loads = collections.defaultdict(list)
    outputs = {}
    for name, table in pins.items():
        for pin, net in table.items():
            if pin in ("X", "Y", "Q", "GCLK", "Q_N", "L_HI", "L_LO") or pin.endswith("DOUT"):
                outputs.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    for _ in range(100):
        changed = False
        for name in cells:
            if unit[name] is not None:
                continue
            votes = collections.Counter(unit[load] for net in outputs.get(name, []) for load in loads[net]
                                        if unit[load] is not None)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return {name: value or "(ports and ties)" for name, value in unit.items()}


def read_netlist(path):
    cells = {}
    pins = collections.defaultdict(dict)
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[name][pin] = net.strip().lstrip("\\")
    return cells, pins


def gated_registers(cells, pins):
    driver = {}
    for name, table in pins.items():
        cell = cells[name]
        for pin, net in table.items():
            if pin in ("X", "Y", "Q", "GCLK", "Q_N"):
                driver[net] = name
    gated = 0
    total = 0
    for name, cell in cells.items():
        if not re.match(r"sg13g2_s?dfr", cell) or name.startswith("spare_"):
            continue
        total += 1
        net = pins[name].get("CLK")
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            if cells[source] in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
                gated += 1
                break
            net = pins[source].get("A")
    return gated, total


def rows_of(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def table(title, header, lines):
    print(title)
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for line in [header] + lines:
        print(f"   * - {line[0]}")
        for value in line[1:]:
            print(f"     - {value}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder, with report.json and power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--synth", required=True, help="the level's synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for cell areas")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    folder = Path(args.signoff)
    report = json.loads((folder / "report.json").read_text())
    figures = report["figures"]
    power_rows = rows_of(folder / "power" / "instances.tsv")
    if not power_rows:
        sys.exit("power_breakdown: the instance power table is empty")

    sizes = {}
    for lef in args.lef:
        for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.S):
            sizes[macro] = float(width) * float(height)

    cells, pins = read_netlist(args.netlist)
    synthesized, _ = read_netlist(args.synth)
    missing = [name for name in (row["instance"].replace("\\", "") for row in power_rows) if name not in cells]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    unit = units_of(cells, pins)
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in power_rows:
        name = row["instance"].replace("\\", "")
        cell = row["cell"]
        if cell not in sizes:
            sys.exit(f"power_breakdown: no LEF size for {cell}")
        label = classify(name, cell, synthesized)
        if label == "filler":
            continue
        power = float(row["total_w"]) * 1e3
        for key, store in ((label, by_class), (unit[name], by_unit)):
            store[key][0] += 1
            store[key][1] += sizes[cell] if label != "macros and partitions" else 0.0
            store[key][2] += power

    # sign-off counts standard cells only
    placed = sum(entry[0] for name, entry in by_class.items() if name != "macros and partitions")
    if placed != figures["placed_cells"]:
        sys.exit(f"power_breakdown: {placed} cells counted, sign-off placed {figures['placed_cells']}")
    gated, registers = gated_registers(cells, pins)

    groups = [
        ("clock network", figures["clock_power_mw"]),
        ("registers", figures["sequential_power_mw"]),
        ("combinational logic", figures["combinational_power_mw"]),
        ("SRAMs and partitions", figures["macro_power_mw"]),
        ("leakage (inside the groups above)", figures["leakage_power_mw"]),
    ]
    total = figures["power_mw"]
    table(f"Power by group, {report['name']}: {total:.2f} mW", ["group", "mW", "share"],
          [[name, f"{value:.3f}", f"{100 * value / total:.1f}%"] for name, value in groups])
    table(f"Cells by class, {report['name']}: {placed:,} placed", ["class", "cells", "area, um2", "mW"],
          [[name, f"{value[0]:,}", f"{value[1]:,.0f}", f"{value[2]:.3f}"]
           for name, value in sorted(by_class.items(), key=lambda item: -item[1][0])])
    table(f"By unit, {report['name']}", ["unit", "cells", "area, um2", "mW"],
          [[name, f"{value[0]:,}", f"{value[1]:,.0f}", f"{value[2]:.3f}"]
           for name, value in sorted(by_unit.items(), key=lambda item: -item[1][2])])
    print(f"Registers behind a clock gate: {gated:,} of {registers:,} ({100 * gated / registers:.1f}%), spares left out.")
    own = total - figures["macro_power_mw"]
    print(f"Clock network share of the level's power: {100 * figures['clock_power_mw'] / total:.1f}%, "
          f"and {100 * figures['clock_power_mw'] / own:.1f}% of the {own:.2f} mW outside the SRAMs and partitions.")
    print()

    if args.json:
        Path(args.json).write_text(json.dumps({
            "power_mw": total, "groups": dict(groups), "placed_cells": placed,
            "classes": {name: value for name, value in by_class.items()},
            "units": {name: value for name, value in by_unit.items()},
            "gated_registers": gated, "registers": registers,
        }, indent=1))


if __name__ == "__main__":
    main()
