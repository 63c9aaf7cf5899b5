#!/usr/bin/env python3
"""Copies a SPEF file without the D_NET of the first net that a logic cell output drives.

Usage: owncheck_spef_drop.py SOURCE.spef TARGET.spef

The flat timing check must stop with an error on the copy, since the net would time as an
ideal wire. Tie cell outputs (L_HI, L_LO) are passed over, because the check lets those through.
"""
import re
import sys

source, target = sys.argv[1:3]
names = {}
dropped = None
with open(source) as handle, open(target, "w") as out:
    block = []
    in_net = False
    for line in handle:
        entry = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
        if entry and not in_net:
            names[entry.group(1)] = entry.group(2)
        if line.startswith("*D_NET"):
            in_net = True
            block = [line]
            continue
        if in_net:
            block.append(line)
            if line.startswith("*END"):
                in_net = False
                text = "".join(block)
                driver = re.search(r"^\*I\s+\*\d+:(\w+)\s+O\b", text, re.M)
                if dropped is None and driver and driver.group(1) not in ("L_HI", "L_LO"):
                    key = block[0].split()[1].lstrip("*")
                    dropped = names.get(key, key)
                    continue
                out.write(text)
            continue
        out.write(line)

if dropped is None:
    sys.exit(f"owncheck_spef_drop: no net driven by a logic cell in {source}")
print(f"owncheck_spef_drop: dropped net {dropped}")
