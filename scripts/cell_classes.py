#!/usr/bin/env python3
"""Counts the placed cells of layout DEFs by the step that made them, fillers left out."""

import argparse
import re
import sys
from pathlib import Path

# first match wins; the names are those that the flow's repairs, tree and scripts give
CLASSES = [
    ("spares", r"spare_"),
    ("clock leaf buffers", r"clkbuf_leaf"),
    ("clock tree, other", r"clkbuf_|clkload|clock_"),
    ("hold buffers", r"hold\d"),
    ("rebuffer and split", r"rebuffer\d|split\d"),
    ("remapped gates", r"remap\d|gate_clone"),
    ("fanout, slew and cap", r"fanout\d|load_slew\d|max_cap\d|max_length\d|wire\d"),
    ("port buffers", r"input\d|output\d"),
    ("scan buffers", r"scan_out_buffer"),
    ("diodes", r"antenna|ANTENNA|route_diode_"),
]
FILLER = re.compile(r"sg13g2_(fill|decap)_")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
BLOCKS = {"ete_part"}


def components(path):
    found = []
    inside = False
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(COMPONENTS\b.*|END COMPONENTS|-\s+(\S+)\s+(\S+))", text, re.M):
        if match.group(1).startswith("COMPONENTS"):
            inside = True
        elif match.group(1).startswith("END COMPONENTS"):
            break
        elif inside:
            found.append((match.group(2).replace("\\", ""), match.group(3)))
    if not inside:
        sys.exit(f"cell_classes: {path} has no COMPONENTS section")
    return found


def classify(name, master):
    if FILLER.match(master):
        return None
    if master in BLOCKS or master.startswith("RM_IHPSG13"):
        return "macros and partitions"
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    if TIE.match(master):
        return "ties"
    return "synthesized"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()

    labels = ["synthesized", "remapped gates", "rebuffer and split", "fanout, slew and cap", "port buffers",
              "scan buffers", "hold buffers", "clock leaf buffers", "clock tree, other", "spares", "ties", "diodes"]
    columns = []
    for path in args.defs:
        counts = {}
        for name, master in components(path):
            label = classify(name, master)
            if label is not None:
                counts[label] = counts.get(label, 0) + 1
        columns.append((Path(path).stem, counts))

    width = max(len(label) for label in labels + ["placed cells"])
    print(f"{'class':<{width}}" + "".join(f" {stem:>11}" for stem, _ in columns))
    for label in labels:
        print(f"{label:<{width}}" + "".join(f" {counts.get(label, 0):>11,}" for _, counts in columns))
    totals = [sum(value for key, value in counts.items() if key != "macros and partitions") for _, counts in columns]
    print(f"{'placed cells':<{width}}" + "".join(f" {total:>11,}" for total in totals))


if __name__ == "__main__":
    main()
