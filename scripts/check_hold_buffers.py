#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import Unreadable, is_block, is_filler, read_def, read_lefs  # noqa: E402

# the specification's share of the cell area that hold buffers may take
HOLD_LIMIT = 0.08
# the timing repair names each buffer that it adds for hold hold<N>
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE = "spare_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)["macros"]
        design = read_def(args.def_file)
        cell_area = 0.0
        hold_area = 0.0
        cells = 0
        spares = 0
        holds = collections.Counter()
        for name, component in design["components"].items():
            macro = macros.get(component["master"])
            if macro is None or macro["size"] is None:
                raise Unreadable(f"no LEF size for {component['master']}")
            if is_filler(macro) or is_block(macro):
                continue
            area = macro["size"][0] * macro["size"][1]
            # spare cells would dilute the share, so they are left out of the cell area
            if name.startswith(SPARE):
                spares += 1
                continue
            cell_area += area
            cells += 1
            if HOLD_NAME.match(name):
                hold_area += area
                holds[component["master"]] += 1
        if cells == 0:
            raise Unreadable(f"{args.def_file} places no standard cell")
    except Unreadable as error:
        print(f"hold_buffers {args.level}: ERROR, {error}")
        return 2

    share = hold_area / cell_area
    masters = ", ".join(f"{master} {count}" for master, count in sorted(holds.items())) or "none"
    print(f"{sum(holds.values())} hold buffers ({masters}) of {cells} cells, {spares} spare cells left out")
    figures = (f"{hold_area:.0f} of {cell_area:.0f} um2 of cell area, {100 * share:.2f}% "
               f"against under {100 * HOLD_LIMIT:.0f}%")
    if share >= HOLD_LIMIT:
        print(f"hold_buffers {args.level}: FAIL, {figures}")
        return 1
    print(f"hold_buffers {args.level}: PASS, {figures}")
    return 0


# a crash is a check that could not run, never a pass or a plain failure
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"hold_buffers: ERROR, {type(error).__name__}: {error}")
        sys.exit(2)
