#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import Unreadable, component_box, read_def, read_lefs  # noqa: E402

# the specification's widest plain channel between partitions
CHANNEL_LIMIT = 40.0
TOLERANCE = 0.005


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the partition's size")
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)["macros"]
        design = read_def(args.def_file)
        partitions = {name: component_box(component, macros) for name, component in design["components"].items()
                      if component["master"] == "ete_part"}
        if len(partitions) != 4:
            raise Unreadable(f"the top places {len(partitions)} partitions, expected 4")
    except Unreadable as error:
        print(f"channels: ERROR, {error}")
        return 2

    # two rows of two, by the centres
    middle_y = sum((box[1] + box[3]) / 2 for box in partitions.values()) / 4
    middle_x = sum((box[0] + box[2]) / 2 for box in partitions.values()) / 4
    quarters = {}
    for name, box in partitions.items():
        quarter = ("north" if (box[1] + box[3]) / 2 > middle_y else "south") + \
                  ("east" if (box[0] + box[2]) / 2 > middle_x else "west")
        quarters.setdefault(quarter, []).append((name, box))
    if sorted(quarters) != ["northeast", "northwest", "southeast", "southwest"] or any(len(v) != 1 for v in quarters.values()):
        print(f"channels: FAIL, the partitions are not in two rows of two ({', '.join(sorted(quarters))})")
        return 1
    place = {quarter: entries[0] for quarter, entries in quarters.items()}
    for quarter in sorted(place):
        name, box = place[quarter]
        print(f"{quarter:9s} {name}: ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})")

    # a channel's width where two neighbours face each other, and whether they face at all
    channels = []
    for first, second, axis in (("southwest", "southeast", 0), ("northwest", "northeast", 0),
                                ("southwest", "northwest", 1), ("southeast", "northeast", 1)):
        low = place[first][1]
        high = place[second][1]
        width = high[axis] - low[axis + 2]
        other = 1 - axis
        facing = min(low[other + 2], high[other + 2]) - max(low[other], high[other])
        channels.append((f"{'vertical' if axis == 0 else 'horizontal'} channel, {first} to {second}", width, facing))

    faults = []
    for label, width, facing in channels:
        verdict = "PASS"
        if width < -TOLERANCE:
            faults.append(f"{label}: the partitions overlap by {-width:.2f} um")
            verdict = "FAIL"
        elif width > CHANNEL_LIMIT + TOLERANCE:
            faults.append(f"{label}: {width:.2f} um against at most {CHANNEL_LIMIT:.0f}")
            verdict = "FAIL"
        if facing <= 0:
            faults.append(f"{label}: the partitions do not face each other")
            verdict = "FAIL"
        print(f"{verdict} {label}: {width:.2f} um wide over {max(facing, 0):.2f} um")

    widths = ", ".join(f"{width:.2f}" for _, width, _ in channels)
    if faults:
        print(f"channels: FAIL, {'; '.join(faults)}")
        return 1
    print(f"channels: PASS, {widths} um against at most {CHANNEL_LIMIT:.0f}")
    return 0


# a crash is a check that could not run, never a pass or a plain failure
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"channels: ERROR, {type(error).__name__}: {error}")
        sys.exit(2)
