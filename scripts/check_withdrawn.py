#!/usr/bin/env python3
"""Fails when a Verilog netlist, a DEF or a GDS holds a withdrawn cell.

Exit 0 when every file is clean, 1 when a withdrawn cell is found, 2 when a file can't be
read or holds no cells.
"""

import collections
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from restricted_lib import is_withdrawn  # noqa: E402

KEYWORDS = {
    "assign", "wire", "input", "output", "inout", "reg", "logic", "tri", "tri0", "tri1",
    "supply0", "supply1", "wand", "wor", "parameter", "localparam", "defparam", "specify",
    "endspecify", "initial", "always", "function", "endfunction", "task", "endtask", "genvar",
    "generate", "endgenerate", "timescale", "begin", "end", "integer", "real",
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class Unreadable(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="strict") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise Unreadable(str(error))


def verilog_cells(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`[^\n]*", " ", text)

    modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + ")", text)
    if not modules:
        raise Unreadable("no module")

    counts = collections.Counter()
    for body in re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S):
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            match = re.match(r"\s*(" + IDENTIFIER + r")\s*(?:#\s*\(.*\)\s*)?(" + IDENTIFIER + r")\s*(\[[^\]]*\]\s*)?\(",
                             statement, flags=re.S)
            if match and match.group(1) not in KEYWORDS and match.group(1) != "endmodule":
                counts[match.group(1).lstrip("\\")] += 1
    for name in modules:
        counts[name.lstrip("\\")] += 0
    if sum(counts.values()) == 0:
        raise Unreadable("no cell instance")
    return counts


def def_cells(path):
    text = read_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise Unreadable("no COMPONENTS section")
    counts = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), flags=re.M))
    declared = int(section.group(1))
    if sum(counts.values()) != declared:
        raise Unreadable("COMPONENTS declares %d, %d read" % (declared, sum(counts.values())))
    if declared == 0:
        raise Unreadable("no components")
    return counts


def gds_cells(path):
    try:
        import klayout.db as kdb
    except ImportError:
        try:
            import pya as kdb
        except ImportError:
            raise Unreadable("the klayout Python module is missing (run with $PYTHON_EXE)")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Unreadable(str(error).splitlines()[0])

    # a structure that is only referenced is a ghost cell, and still counts
    counts = collections.Counter()
    for cell in layout.each_cell():
        counts[cell.name] += 0
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            counts[layout.cell(instance.cell_index).name] += 1
    if not counts:
        raise Unreadable("no cells")
    return counts


def cells_of(path):
    name = path[:-3] if path.endswith(".gz") else path
    if name.endswith((".v", ".sv")):
        return verilog_cells(path)
    if name.endswith(".def"):
        return def_cells(path)
    if name.endswith((".gds", ".gds2", ".gdsii")):
        return gds_cells(path)
    raise Unreadable("unknown file kind")


def main(paths):
    if not paths:
        print("usage: check_withdrawn.py FILE.v|FILE.def|FILE.gds ...", file=sys.stderr)
        return 2
    status = 0
    for path in paths:
        try:
            counts = cells_of(path)
        except Unreadable as error:
            print("%s: cannot be checked: %s" % (path, error))
            status = max(status, 2)
            continue
        found = sorted(name for name in counts if is_withdrawn(name))
        if found:
            listed = ", ".join("%s (%d)" % (name, counts[name]) for name in found)
            print("%s: withdrawn cells: %s" % (path, listed))
            status = max(status, 1)
        else:
            print("%s: no withdrawn cell among %d cell names" % (path, len(counts)))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
