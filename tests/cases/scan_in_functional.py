#!/usr/bin/env python3
"""Writes a copy of a partition netlist in which scan_in[0] drives the functional input of a register."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # the first scan flop whose functional input is a plain net takes scan_in[0] there instead
    flop = re.compile(r"(sg13g2_sdfrbpq_\d\s+\S+\s*\((?:[^;]*?))\.D\(([^()]+)\)")
    match = flop.search(text)
    if not match:
        print("scan_in_functional: no scan flop in %s" % source, file=sys.stderr)
        return 2
    name = match.group(1).split()[1]
    text = text[:match.start()] + match.group(1) + ".D(scan_in[0])" + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)
    print("scan_in_functional: %s takes scan_in[0] at D instead of %s" % (name, match.group(2).strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
