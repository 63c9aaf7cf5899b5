#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from layout_views import Unreadable, read_text  # noqa: E402

NETS = ("VDD", "VSS")
PER_LINE = 4


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path} has no {name} section")
    return match.group(1)


# die, units, placed blocks, wires and vias of each supply net of a DEF
def read_layout(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or rectangular DIEAREA")
    scale = int(units.group(1))
    layout = {"scale": scale, "die": tuple(int(value) for value in die.groups()), "blocks": {}, "wires": {}, "vias": {}}

    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             section(text, "COMPONENTS", path), re.M):
        name, master, x, y, orient = match.groups()
        layout["blocks"].setdefault(master, {})[name] = (int(x), int(y), orient)

    via_layers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s.*?\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", section(text, "VIAS", path), re.M):
        via_layers[match.group(1)] = (match.group(2), match.group(3))

    for statement in section(text, "SPECIALNETS", path).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in NETS:
            continue
        net = head.group(1)
        wires = layout["wires"].setdefault(net, [])
        vias = layout["vias"].setdefault(net, [])
        for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b|\bNEW\b", statement)[1:]:
            match = re.match(r"\s*(\S+)\s+(\d+)(.*)", part, re.S)
            if not match:
                raise Unreadable(f"{path}: {net}: unread wire '{part.strip()[:60]}'")
            layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", rest):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            names = [word for word in re.sub(r"\([^)]*\)", " ", rest).split() if word in via_layers]
            if names:
                vias.append((via_layers[names[0]], points[-1]))
                continue
            half = width // 2
            for start, end in zip(points, points[1:]):
                if start[1] == end[1]:
                    box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
                elif start[0] == end[0]:
                    box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
                else:
                    raise Unreadable(f"{path}: {net}: a diagonal wire on {layer}")
                wires.append((layer, box))
    for net in NETS:
        if not layout["wires"].get(net):
            raise Unreadable(f"{path} has no wires on the special net {net}")
    return layout


# supply pin rectangles of one macro in a LEF, in database units
def read_block_pins(path, master, scale):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    body = re.search(rf"^\s*MACRO\s+{re.escape(master)}\b(.*?)^\s*END\s+{re.escape(master)}\b", text, re.S | re.M)
    if not body:
        raise Unreadable(f"{path} has no macro {master}")
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    pins = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN\s+{net}\b(.*?)^\s*END\s+{net}\b", body.group(1), re.S | re.M)
        if not pin:
            raise Unreadable(f"{path}: {master} has no pin {net}")
        layer = None
        shapes = []
        for words in (statement.split() for statement in pin.group(1).split(";")):
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, tuple(round(float(value) * scale) for value in words[-4:])))
        if not shapes:
            raise Unreadable(f"{path}: {master} pin {net} has no shapes")
        pins[net] = shapes
    return (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)), pins


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# a box of the block's own coordinates placed in the top, and back
def place(box, origin, orient, size):
    x, y = origin
    width, height = size
    flips = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}
    if orient not in flips:
        raise Unreadable(f"a block placed {orient} is not handled")
    flip_x, flip_y = flips[orient]
    left, right = (width - box[2], width - box[0]) if flip_x else (box[0], box[2])
    low, high = (height - box[3], height - box[1]) if flip_y else (box[1], box[3])
    return (left + x, low + y, right + x, high + y)


def unplace(box, origin, orient, size):
    x, y = origin
    return place((box[0] - x, box[1] - y, box[2] - x, box[3] - y), (0, 0), orient, size)


# the net's highest layer, as IHP's layer names sort in stack order
def strap_layer(layout):
    return max((layer for layer, _ in layout["wires"]["VDD"]), key=lambda layer: (layer.startswith("TopMetal"), layer))


# the top's straps where they reach the west and east edges of the die, as the squares where the ring joins them
def edge_feeds(layout):
    west, _, east, _ = layout["die"]
    layer = strap_layer(layout)
    feeds = {}
    for net in NETS:
        points = []
        for on, box in layout["wires"][net]:
            width = box[3] - box[1]
            if on != layer or box[2] - box[0] <= width:
                continue
            middle = (box[1] + box[3]) // 2
            if box[0] == west:
                points.append((layer, box[0] + width // 2, middle))
            if box[2] == east:
                points.append((layer, box[2] - width // 2, middle))
        if not points:
            raise Unreadable(f"no {layer} strap of {net} reaches the west or east edge of the die")
        feeds[net] = sorted(points, key=lambda point: (point[2], point[1]))
    return layer, feeds


# the block's supply pins under the top's straps, in the block's coordinates, for each copy
def crossing_feeds(layout, lef, master):
    layer = strap_layer(layout)
    copies = layout["blocks"].get(master)
    if not copies:
        raise Unreadable(f"the top places no {master}")
    size, pins = read_block_pins(lef, master, layout["scale"])
    found = {}
    for name, (x, y, orient) in sorted(copies.items()):
        found[name] = {}
        for net in NETS:
            points = set()
            for pin_layer, pin in pins[net]:
                placed = place(pin, (x, y), orient, size)
                for on, strap in layout["wires"][net]:
                    region = overlap(placed, strap) if on == layer else None
                    if region is None:
                        continue
                    joined = [point for layers, point in layout["vias"][net]
                              if layers == (pin_layer, layer) and inside(point, region)]
                    if not joined:
                        raise Unreadable(f"{name}: the {net} strap at y {strap[1] / layout['scale']:g} crosses a pin "
                                         f"at x {placed[0] / layout['scale']:g} with no via")
                    own = unplace(region, (x, y), orient, size)
                    points.add((pin_layer, (own[0] + own[2]) // 2, (own[1] + own[3]) // 2))
            if not points:
                raise Unreadable(f"no {layer} strap of {net} crosses a pin of {name}")
            found[name][net] = sorted(points, key=lambda point: (point[1], point[2]))
    return layer, found


def microns(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def toml_lines(feeds, scale):
    lines = []
    for net in NETS:
        lines.append(f"sources.{net} = [")
        points = [f'["{layer}", {microns(x, scale)}, {microns(y, scale)}]' for layer, x, y in feeds[net]]
        for first in range(0, len(points), PER_LINE):
            lines.append("  " + ", ".join(points[first:first + PER_LINE]) + ",")
        lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("top", "block"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", help="the block's abstract, for --level block")
    parser.add_argument("--block", default="ete_part")
    parser.add_argument("--copy", help="the copy whose crossings are printed, for --level block")
    args = parser.parse_args()

    try:
        layout = read_layout(args.def_file)
        scale = layout["scale"]
        if args.level == "top":
            layer, feeds = edge_feeds(layout)
            counts = ", ".join(f"{net} {len(feeds[net])}" for net in NETS)
            print(f"# {layer} strap ends on the west and east edges of the die ({counts})")
            print("\n".join(toml_lines(feeds, scale)))
            return 0

        if not args.lef or not args.copy:
            parser.error("--level block needs --lef and --copy")
        layer, found = crossing_feeds(layout, args.lef, args.block)
        if args.copy not in found:
            raise Unreadable(f"the top has no {args.block} named {args.copy}")
        chosen = found[args.copy]
        for name, feeds in found.items():
            same = all(set(feeds[net]) == set(chosen[net]) for net in NETS)
            counts = ", ".join(f"{net} {len(feeds[net])}" for net in NETS)
            print(f"# {name}: {counts} crossings under the top's {layer} straps"
                  f"{', the same as ' + args.copy if same and name != args.copy else ''}")
        print("\n".join(toml_lines(chosen, scale)))
        return 0
    except Unreadable as error:
        print(f"feed_points: ERROR, {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
