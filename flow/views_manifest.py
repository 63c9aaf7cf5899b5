#!/usr/bin/env python3
"""Copies a level's layout, abstract and timing views into its views folder and lists every file there."""

import argparse
import hashlib
import os
import re
import shutil
import sys

CORNERS = {
    "slow_1p08V_125C": "slow corner (1.08 V, 125 C)",
    "typ_1p20V_25C": "typical corner (1.20 V, 25 C)",
    "fast_1p32V_m40C": "fast corner (1.32 V, -40 C)",
}


def describe(level, name):
    corner = "|".join(CORNERS)
    kinds = [
        (r"%s\.gds" % level, "layout, with the kit's cells, the macros and fill merged in"),
        (r"%s\.lef" % level, "abstract: outline, pins and blockages"),
        (r"%s_(%s)\.lib" % (level, corner), "timing model at the {}"),
        (r"%s\.v" % level, "netlist with the physical-only cells"),
        (r"%s_logic\.v" % level, "netlist without the physical-only cells"),
        (r"%s_(%s)\.spef" % (level, corner), "parasitics for the {}"),
        (r"%s_(\w+)\.sdc" % level, "constraints of the {} mode, every port budget a number"),
        (r"physical_cells\.txt", "the physical-only cells by LEF class, with their count"),
        (r"parasitics\.txt", "the scaling of each corner's parasitics from the one extraction"),
    ]
    for pattern, text in kinds:
        match = re.fullmatch(pattern, name)
        if match:
            words = [CORNERS.get(group, group) for group in match.groups()]
            return text.format(*words)
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--database", required=True, help="the final database that the views come from")
    parser.add_argument("--copy", action="append", default=[], metavar="SOURCE[:NAME]")
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    os.makedirs(args.views, exist_ok=True)
    for item in args.copy:
        source, _, name = item.partition(":")
        shutil.copyfile(source, os.path.join(args.views, name or os.path.basename(source)))

    rows = []
    for name in sorted(os.listdir(args.views)):
        path = os.path.join(args.views, name)
        if name == "MANIFEST.txt" or not os.path.isfile(path):
            continue
        text = describe(args.level, name)
        if text is None:
            print("views: %s is no view of %s" % (path, args.level), file=sys.stderr)
            return 1
        rows.append((name, sha256(path), text))

    width = max(len(row[0]) for row in rows)
    with open(os.path.join(args.views, "MANIFEST.txt"), "w") as manifest:
        manifest.write("%s hand-off views, from %s (make views)\n\n" % (args.level, args.database))
        for note in args.note:
            manifest.write("%s\n\n" % note)
        for name, digest, text in rows:
            manifest.write("%-*s  %s\n" % (width, name, text))
        for extra in ("physical_cells.txt", "parasitics.txt"):
            path = os.path.join(args.views, extra)
            if os.path.isfile(path):
                manifest.write("\n%s:\n" % extra)
                with open(path) as handle:
                    manifest.write("".join("  " + line for line in handle))
        manifest.write("\nsha256:\n")
        for name, digest, text in rows:
            manifest.write("  %s  %s\n" % (digest, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
