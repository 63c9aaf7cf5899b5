#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

VERTICAL = ("Metal2", "Metal4")
HORIZONTAL = ("Metal3", "Metal5")
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
CUT_STEP = 20.0
LIMIT = 0.5


def read_floorplan(path, lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / scale for v in re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    blocks = []
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            blocks.append((float(x) / scale, float(y) / scale, float(x) / scale + width, float(y) / scale + height))
    if len(blocks) != 4:
        sys.exit(f"channel_usage: {path} holds {len(blocks)} partitions, not 4")
    return die, blocks


# the channels and margins, each with its layers, its span across the wires and the cut lines
def regions(die, blocks):
    west = sorted(blocks, key=lambda box: box[0])[:2]
    east = sorted(blocks, key=lambda box: box[0])[2:]
    south = sorted(blocks, key=lambda box: box[1])[:2]
    north = sorted(blocks, key=lambda box: box[1])[2:]
    west_right = max(box[2] for box in west)
    east_left = min(box[0] for box in east)
    south_top = max(box[3] for box in south)
    north_bottom = min(box[1] for box in north)
    bottom = min(box[1] for box in blocks)
    top = max(box[3] for box in blocks)
    left = min(box[0] for box in blocks)
    right = max(box[2] for box in blocks)

    def steps(low, high):
        count = max(1, int((high - low) // CUT_STEP))
        return [low + (k + 0.5) * (high - low) / count for count in [count] for k in range(count)]

    along_y = steps(bottom, south_top) + steps(north_bottom, top)
    along_x = steps(left, west_right) + steps(east_left, right)
    return [
        ("vertical channel", VERTICAL, (west_right, east_left), along_y),
        ("west margin", VERTICAL, (die[0], left), along_y),
        ("east margin", VERTICAL, (right, die[2]), along_y),
        ("horizontal channel", HORIZONTAL, (south_top, north_bottom), along_x),
        ("north margin", HORIZONTAL, (top, die[3]), along_x),
    ]


# wire segments (layer, x1, y1, x2, y2) of the routed signal nets
def routed_segments(path):
    text = Path(path).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"channel_usage: {path} has no NETS section")
    segments = []
    for statement in match.group(1).split(";"):
        for path_text in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
            words = path_text.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path_text)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (float(x), float(y))
                else:
                    current = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                if previous is not None and current != previous:
                    segments.append((layer, previous[0] / scale, previous[1] / scale, current[0] / scale, current[1] / scale))
                previous = current
    return segments


# guide boxes (layer, x1, y1, x2, y2) of the global route
def guide_segments(path):
    segments = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[4].startswith(("Metal", "TopMetal")):
            x1, y1, x2, y2 = (int(v) / 1000.0 for v in words[:4])
            segments.append((words[4], x1, y1, x2, y2))
    return segments


def usage(segments, layers, span, cuts, vertical):
    low, high = span
    worst = {}
    for layer in layers:
        starts = []
        ends = []
        for x1, y1, x2, y2 in segments.get(layer, []):
            across = (x1 + x2) / 2 if vertical else (y1 + y2) / 2
            if low <= across <= high:
                first, last = sorted((y1, y2) if vertical else (x1, x2))
                starts.append(first)
                ends.append(last)
        starts.sort()
        ends.sort()
        # wires that cross the cut: begun before it and not ended at or before it
        worst[layer] = max((bisect.bisect_left(starts, cut) - bisect.bisect_right(ends, cut), cut) for cut in cuts)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF with the placed partitions")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the partition")
    parser.add_argument("--routed", help="DEF with the detailed routes")
    parser.add_argument("--guides", help="guides of the global route")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.routed) == bool(args.guides):
        sys.exit("channel_usage: give --routed or --guides")

    die, blocks = read_floorplan(args.floorplan, args.lef)
    segments = {}
    for layer, *box in routed_segments(args.routed) if args.routed else guide_segments(args.guides):
        segments.setdefault(layer, []).append(box)
    if not segments:
        sys.exit("channel_usage: no wires read")
    lines = [f"{'region':<20} {'layer':<7} {'width_um':>8} {'tracks':>6} {'used':>5} {'share':>6}  worst cut"]
    failed = 0
    for name, layers, span, cuts in regions(die, blocks):
        vertical = layers == VERTICAL
        for layer, (used, cut) in usage(segments, layers, span, cuts, vertical).items():
            width = span[1] - span[0]
            tracks = int(width / PITCH[layer])
            share = used / tracks if tracks else 1.0
            failed += share > LIMIT
            where = f"{'y' if vertical else 'x'} = {cut:.0f} um"
            lines.append(f"{name:<20} {layer:<7} {width:8.2f} {tracks:6d} {used:5d} {share:6.2f}  {where}")
    if args.guides:
        # a guide covers whole gcells, so these counts overstate the wires and judge nothing
        lines.append(f"estimate only: {failed} layers of channels and margins over {LIMIT:.0%} of their tracks "
                     f"in the global route guides; the routed report is the check")
    else:
        lines.append(f"{'FAIL' if failed else 'PASS'}: {failed} layers of channels and margins over {LIMIT:.0%} of their tracks")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
