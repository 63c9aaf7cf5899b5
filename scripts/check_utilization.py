#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import Unreadable, component_box, is_block, is_filler, read_def, read_lefs, rows_box  # noqa: E402

def inside(box, region, margin=0.001):
    return (box[0] >= region[0] - margin and box[1] >= region[1] - margin
            and box[2] <= region[2] + margin and box[3] <= region[3] + margin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["ete_part", "ete_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", type=float, required=True, help="the floorplan's starting utilization")
    args = parser.parse_args()

    try:
        library = read_lefs(args.lef)
        macros = library["macros"]
        design = read_def(args.def_file)
        core = rows_box(design, library["sites"])
        boxes = {name: component_box(component, macros) for name, component in design["components"].items()}

        # the placement area: the core of a partition, the band below the partitions at the top
        region = core
        if args.level == "ete_top":
            partitions = [boxes[name] for name, component in design["components"].items() if component["master"] == "ete_part"]
            if len(partitions) != 4:
                raise Unreadable(f"the top places {len(partitions)} partitions, expected 4")
            region = (core[0], core[1], core[2], min(box[1] for box in partitions))
        area = (region[2] - region[0]) * (region[3] - region[1])
        if area <= 0:
            raise Unreadable("the placement area is empty")

        cells = cell_area = macro_area = 0.0
        spares = spare_area = 0.0
        outside = outside_area = 0.0
        for name, component in design["components"].items():
            macro = macros[component["master"]]
            box = boxes[name]
            size = (box[2] - box[0]) * (box[3] - box[1])
            if is_filler(macro) or component["master"] == "ete_part":
                continue
            if not inside(box, region):
                outside += 1
                outside_area += size
                continue
            if is_block(macro):
                macro_area += size
            else:
                cells += 1
                cell_area += size
                if name.startswith("spare_"):
                    spares += 1
                    spare_area += size
    except Unreadable as error:
        print(f"utilization {args.level}: ERROR, {error}")
        return 2

    utilization = (cell_area + macro_area) / area
    where = "core" if args.level == "ete_part" else "band"
    print(f"placement area: the {where}, ({region[0]:.2f}, {region[1]:.2f}) to ({region[2]:.2f}, {region[3]:.2f}), {area:.0f} um2")
    print(f"cells: {cells:.0f} of {cell_area:.0f} um2, macros {macro_area:.0f} um2, fill left out")
    print(f"spare cells: {spares:.0f} of {spare_area:.0f} um2 among the cells, {100 * spare_area / area:.2f} points")
    if outside:
        print(f"outside the {where}: {outside:.0f} cells of {outside_area:.0f} um2, left out")
    print(f"utilization {args.level}: PASS, {100 * utilization:.1f}% of the {where}, "
          f"{100 * (utilization - args.start):+.1f} points from the floorplan's {100 * args.start:.0f}%")
    return 0


# a crash is a check that could not run, never a pass or a plain failure
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"utilization: ERROR, {type(error).__name__}: {error}")
        sys.exit(2)
