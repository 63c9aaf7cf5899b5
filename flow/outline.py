#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from settings import read_settings

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_modules(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        cells = {}
        for statement in body.split(";"):
            head = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", statement, re.S)
            if not head:
                continue
            cell = head.group(1)
            if cell in ("input", "output", "inout", "wire", "assign", "reg", "logic", "module", "supply0", "supply1"):
                continue
            cells[cell] = cells.get(cell, 0) + 1
        modules[name] = cells
    return modules


def flatten(modules, top, sizes):
    counts = {}

    def walk(name, factor):
        for cell, count in modules[name].items():
            if cell in modules:
                walk(cell, factor * count)
            else:
                counts[cell] = counts.get(cell, 0) + factor * count

    if top not in modules:
        sys.exit(f"outline: module {top} is not in the netlist")
    walk(top, 1)
    return counts


def tally(counts, sizes, blocks):
    standard = 0.0
    macros = 0.0
    cells = 0
    flops = 0
    scan_delta = 0.0
    macro_list = []
    block_count = 0
    for cell, count in sorted(counts.items()):
        if cell in blocks:
            block_count += count
            continue
        if cell not in sizes:
            sys.exit(f"outline: no LEF size for {cell}")
        width, height = sizes[cell]
        area = width * height * count
        if cell.startswith("sg13g2_"):
            standard += area
            cells += count
            if cell in SCAN_TWIN:
                flops += count
                twin_width, twin_height = sizes[SCAN_TWIN[cell]]
                scan_delta += (twin_width * twin_height - width * height) * count
        else:
            macros += area
            macro_list.append((cell, count, width, height))
    return {
        "cells": cells,
        "flops": flops,
        "standard_area": round(standard, 2),
        "scan_delta": round(scan_delta, 2),
        "macro_area": round(macros, 2),
        "macros": macro_list,
        "blocks": block_count,
    }


# the outline was frozen at RTL freeze, so the partition core and the band come from the
# settings and the netlists must still fit them within the floorplan check's tolerance of the
# starting utilization
FIT_TOLERANCE = 0.02
def on_grid(value, step, name):
    steps = round(value / step)
    if abs(steps * step - value) > 1e-6:
        sys.exit(f"outline: {name} of {value} um is off the {step} um grid")
    return steps * step


def solve(part, top, part_settings, top_settings):
    part_ceiling = part_settings["utilization"] + FIT_TOLERANCE
    top_ceiling = top_settings["utilization"] + FIT_TOLERANCE
    part_need = (part["standard_area"] + part["scan_delta"] + part["macro_area"]) / part_ceiling
    band_need = (top["standard_area"] + top["scan_delta"] + top["macro_area"]) / top_ceiling
    margin_x, margin_y = part_settings["core_margin"]
    channel_x, channel_y = top_settings["channel"]
    edge_x, edge_y = top_settings["die_margin"]
    top_margin_x, top_margin_y = top_settings["core_margin"]

    core_width = on_grid(part_settings["core_size"][0], SITE_WIDTH, "partition core width")
    core_height = on_grid(part_settings["core_size"][1], ROW_HEIGHT, "partition core height")
    band_core = on_grid(top_settings["band_core_height"], ROW_HEIGHT, "band core height")
    part_width = core_width + 2 * margin_x
    part_height = core_height + 2 * margin_y
    die_width = 2 * part_width + channel_x + 2 * edge_x
    band = top_margin_y + band_core
    die_height = band + 2 * part_height + channel_y + edge_y
    band_area = (die_width - 2 * top_margin_x) * band_core
    part_core_area = core_width * core_height

    # the SRAMs stand side by side on the north edge, with a halo each between them
    least_width = sum(width * count for _, count, width, _ in part["macros"]) + 2 * part_settings["macro_halo"][0]
    faults = []
    if core_width < least_width:
        faults.append(f"the partition's SRAMs need a core {least_width:.2f} um wide, and it is {core_width:.2f} um")
    if part_need > part_core_area:
        faults.append(f"the partition needs {part_need:.0f} um2 at {part_ceiling:.0%}, "
                      f"and its core holds {part_core_area:.0f} um2")
    if abs(die_width / die_height - top_settings["die_ratio"]) > 0.0005:
        faults.append(f"the die is {die_width / die_height:.4f}:1, not {top_settings['die_ratio']}:1")
    if band_need > band_area:
        faults.append(f"the top needs {band_need:.0f} um2 at {top_ceiling:.0%}, "
                      f"and its band holds {band_area:.0f} um2")
    if faults:
        sys.exit("outline: the netlists no longer fit the frozen outline: " + "; ".join(faults))

    return {
        "part": {
            "die": [0.0, 0.0, round(part_width, 3), round(part_height, 3)],
            "core": [margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3)],
            "utilization": round((part["standard_area"] + part["scan_delta"] + part["macro_area"]) / part_core_area, 4),
        },
        "top": {
            "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
            "core": [top_margin_x, top_margin_y, round(die_width - top_margin_x, 3), round(die_height - top_margin_y, 3)],
            "band": [top_margin_x, top_margin_y, round(die_width - top_margin_x, 3), round(band, 3)],
            "ratio": round(die_width / die_height, 4),
            "utilization": round((top["standard_area"] + top["scan_delta"] + top["macro_area"]) / band_area, 4),
            "partition_origins": [
                [edge_x, band],
                [edge_x + part_width + channel_x, band],
                [edge_x, band + part_height + channel_y],
                [edge_x + part_width + channel_x, band + part_height + channel_y],
            ],
        },
    }


# the smallest die at the starting utilization of both levels and the die ratio, on the row and
# site grids, with the SRAMs side by side; the settings freeze its figures, and this prints them
def derive(part, top, part_settings, top_settings):
    margin_x, margin_y = part_settings["core_margin"]
    channel_x, channel_y = top_settings["channel"]
    edge_x, edge_y = top_settings["die_margin"]
    top_margin_x, top_margin_y = top_settings["core_margin"]
    part_area = part["standard_area"] + part["scan_delta"] + part["macro_area"]
    top_area = top["standard_area"] + top["scan_delta"] + top["macro_area"]
    least_width = sum(width * count for _, count, width, _ in part["macros"]) + 2 * part_settings["macro_halo"][0]
    ratio = top_settings["die_ratio"]
    best = None
    for height_rows in range(1, 2000):
        core_height = height_rows * ROW_HEIGHT
        for band_rows in range(1, 400):
            band_core = band_rows * ROW_HEIGHT
            die_height = top_margin_y + band_core + 2 * (core_height + 2 * margin_y) + channel_y + edge_y
            target = (ratio * die_height - 2 * edge_x - channel_x) / 2 - 2 * margin_x
            core_width = round(target / SITE_WIDTH) * SITE_WIDTH
            die_width = 2 * (core_width + 2 * margin_x) + channel_x + 2 * edge_x
            if abs(die_width / die_height - ratio) > 0.0005 or core_width < least_width:
                continue
            if part_area / (core_width * core_height) > part_settings["utilization"]:
                continue
            if top_area / ((die_width - 2 * top_margin_x) * band_core) > top_settings["utilization"]:
                continue
            if best is None or die_width * die_height < best[0]:
                best = (die_width * die_height, core_width, core_height, band_core)
            break
        if best and core_height > 2 * best[2]:
            break
    if best is None:
        sys.exit("outline: no outline meets the starting utilization and the die ratio")
    return {"die_area": round(best[0]), "core_size": [round(best[1], 2), round(best[2], 2)],
            "band_core_height": round(best[3], 2)}


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def write_tcl(path, figures):
    lines = []
    for key, value in figures.items():
        if isinstance(value, list) and value and isinstance(value[0], list):
            value = " ".join("{" + " ".join(number(v) for v in item) + "}" for item in value)
        elif isinstance(value, list):
            value = " ".join(number(v) for v in value)
        else:
            value = number(value)
        lines.append(f"set outline_{key} {{{value}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--part-settings", nargs="+", required=True, help="the product's settings, then another outline's")
    parser.add_argument("--top-settings", nargs="+", required=True)
    parser.add_argument("--part-out", required=True, help="folder of the partition's outline files")
    parser.add_argument("--top-out", required=True, help="folder of the top's outline files")
    args = parser.parse_args()

    part_settings = read_settings(args.part_settings)
    top_settings = read_settings(args.top_settings)
    sizes = read_lef_sizes(args.lef)
    part_counts = flatten(read_modules(args.part_netlist), "ete_part", sizes)
    top_counts = flatten(read_modules(args.top_netlist), "ete_top", sizes)
    part = tally(part_counts, sizes, blocks=set())
    top = tally(top_counts, sizes, blocks={"ete_part"})
    if top["blocks"] != 4:
        sys.exit(f"outline: the top holds {top['blocks']} partitions, not 4")
    derived = derive(part, top, part_settings, top_settings)
    print(f"derived at {100 * part_settings['utilization']:.0f}% and {100 * top_settings['utilization']:.0f}%: "
          f"core_size {{{derived['core_size'][0]:.2f} {derived['core_size'][1]:.2f}}}, "
          f"band_core_height {derived['band_core_height']:.2f}, die {derived['die_area']} um2")
    figures = solve(part, top, part_settings, top_settings)

    for level, summary, out in (("part", part, args.part_out), ("top", top, args.top_out)):
        folder = Path(out)
        folder.mkdir(parents=True, exist_ok=True)
        record = {"netlist": summary, **figures[level]}
        (folder / "outline.json").write_text(json.dumps(record, indent=2) + "\n")
        write_tcl(folder / "outline.tcl", figures[level])
        print(f"{level}: die {figures[level]['die'][2]:.2f} x {figures[level]['die'][3]:.2f} um, "
              f"utilization {100 * figures[level]['utilization']:.1f}%, {summary['cells']} cells "
              f"({summary['flops']} flops), cells {summary['standard_area']:.0f} + scan "
              f"{summary['scan_delta']:.0f} + macros {summary['macro_area']:.0f} um2")
    print(f"top: ratio {figures['top']['ratio']:.3f}, band {figures['top']['band'][3]:.2f} um")


if __name__ == "__main__":
    main()
