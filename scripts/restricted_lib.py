#!/usr/bin/env python3
"""Restricted standard-cell library: the kit's Liberty files with the withdrawn cells removed.

The product's cell list withdraws the groups in WITHDRAWN. Each group is found in the
installed kit by name pattern, and the run fails if a pattern finds no cell, so a kit
update that renames a cell cannot let it back in unnoticed. Nothing but the cell groups
is changed in the copies.
"""

import argparse
import fnmatch
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

WITHDRAWN = [
    ("four-input NAND, NOR, AND and OR", ["sg13g2_nand4_*", "sg13g2_nor4_*", "sg13g2_and4_*", "sg13g2_or4_*"]),
    ("four-input mux", ["sg13g2_mux4_*"]),
    ("2-2-1 AOI", ["sg13g2_a221oi_*"]),
    ("tri-state buffers", ["sg13g2_ebufn_*"]),
    ("tri-state inverters", ["sg13g2_einvn_*"]),
    ("plain latches", ["sg13g2_dlh*", "sg13g2_dll*"]),
    ("longest delay cell", ["sg13g2_dlygate4sd3_*"]),
    ("16x buffers", ["sg13g2_buf_16"]),
    ("16x inverters", ["sg13g2_inv_16"]),
]

KEPT = ["sg13g2_lgcp_1", "sg13g2_slgcp_1"]

TOKEN = re.compile(
    r'"(?:\\.|[^"\\])*"'
    r"|/\*.*?\*/"
    r'|\bcell\s*\(\s*"?(?P<cell>[A-Za-z0-9_]+)"?\s*\)\s*\{'
    r"|\{|\}",
    re.S,
)


def patterns():
    return [pattern for _, group in WITHDRAWN for pattern in group]


def is_withdrawn(name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns())


def cell_spans(text):
    """(name, start, end) of each cell group directly inside the library group."""
    spans = []
    depth = 0
    current = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0] in '"/':
            continue
        if match.group("cell") is not None:
            if depth == 1:
                current = (match.group("cell"), match.start())
            depth += 1
        elif token == "{":
            depth += 1
        else:
            depth -= 1
            if depth < 0:
                raise ValueError("unbalanced braces at offset %d" % match.start())
            if depth == 1 and current is not None:
                spans.append((current[0], current[1], match.end()))
                current = None
    if depth != 0:
        raise ValueError("unbalanced braces at end of file")
    return spans


def widen_to_lines(text, start, end):
    line_start = text.rfind("\n", 0, start) + 1
    if text[line_start:start].strip() == "":
        start = line_start
    line_end = text.find("\n", end)
    if line_end < 0:
        line_end = len(text)
    if text[end:line_end].strip() == "":
        end = min(line_end + 1, len(text))
    return start, end


def latch_cells(text, spans):
    found = set()
    for name, start, end in spans:
        body = text[start:end]
        if re.search(r"\blatch\s*\(", body) and "clock_gating_integrated_cell" not in body:
            found.add(name)
    return found


def restrict(text, source):
    spans = cell_spans(text)
    if not spans:
        raise ValueError("%s: no cell groups found" % source)
    names = [name for name, _, _ in spans]

    for reason, group in WITHDRAWN:
        for pattern in group:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in names):
                raise ValueError("%s: pattern %s (%s) finds no cell" % (source, pattern, reason))

    removed = {name for name in names if is_withdrawn(name)}

    # a latch that no pattern names would be a new cell of a withdrawn class
    stray = latch_cells(text, spans) - removed
    if stray:
        raise ValueError("%s: plain latches not covered by a pattern: %s" % (source, " ".join(sorted(stray))))

    missing = [name for name in KEPT if name not in names or name in removed]
    if missing:
        raise ValueError("%s: clock gates that must stay are missing: %s" % (source, " ".join(missing)))

    pieces = []
    position = 0
    for name, start, end in spans:
        if name not in removed:
            continue
        start, end = widen_to_lines(text, start, end)
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    result = "".join(pieces)

    left = [name for name, _, _ in cell_spans(result)]
    if len(left) != len(names) - len(removed) or any(is_withdrawn(name) for name in left):
        raise ValueError("%s: the restricted copy does not check out" % source)
    return result, removed, len(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", default="build/lib")
    args = parser.parse_args()

    source_dir = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib")
    os.makedirs(args.out, exist_ok=True)

    withdrawn = None
    for corner in CORNERS:
        name = "sg13g2_stdcell_%s.lib" % corner
        source = os.path.join(source_dir, name)
        try:
            with open(source, encoding="ascii") as handle:
                text = handle.read()
            result, removed, total = restrict(text, source)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            print("restricted_lib: %s" % error, file=sys.stderr)
            return 1

        if withdrawn is not None and removed != withdrawn:
            print("restricted_lib: %s withdraws other cells than %s" % (corner, CORNERS[0]), file=sys.stderr)
            return 1
        withdrawn = removed

        target = os.path.join(args.out, name)
        with open(target + ".tmp", "w", encoding="ascii") as handle:
            handle.write(result)
        os.replace(target + ".tmp", target)
        print("%s: %d of %d cells kept" % (target, total - len(removed), total))

    dont_use = os.path.join(args.out, "dont_use.txt")
    with open(dont_use + ".tmp", "w", encoding="ascii") as handle:
        handle.write("".join(name + "\n" for name in sorted(withdrawn)))
    os.replace(dont_use + ".tmp", dont_use)
    print("%s: %d withdrawn cells" % (dont_use, len(withdrawn)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
