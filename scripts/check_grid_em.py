#!/usr/bin/env python3

import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_views import Unreadable, is_block, read_def, read_lefs, section, statements, transform  # noqa: E402

BUCKET = 10.0
TOLERANCE = 0.002
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


# rectangles of one net by layer, found by point or by area
class Shapes:
    def __init__(self):
        self.buckets = collections.defaultdict(list)
        self.reach = 0.0

    def add(self, layer, box, item):
        self.reach = max(self.reach, box[2] - box[0], box[3] - box[1])
        for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.buckets[layer, i, j].append((box, item))

    def at(self, layer, x, y):
        for box, item in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), []):
            if holds(box, x, y):
                yield box, item

    # items within the largest shape's size of an area, each once
    def near(self, layer, area):
        seen = set()
        for i in range(int((area[0] - self.reach) // BUCKET), int((area[2] + self.reach) // BUCKET) + 1):
            for j in range(int((area[1] - self.reach) // BUCKET), int((area[3] + self.reach) // BUCKET) + 1):
                for box, item in self.buckets.get((layer, i, j), []):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield item


# each via of the DEF and of the LEF as {layer: box about its origin} and its cut count
def via_masters(design, library):
    layers = library["layers"]
    masters = {}
    for name, rects in library["vias"].items():
        masters[name] = shapes_of_rects(name, rects, layers)
    scale = design["scale"]
    _, body = section(design["text"], "VIAS", required=False)
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"unread via '{statement[:60]}'")
        name, rest = match.groups()
        fields = {key: value.split() for key, value in re.findall(r"\+\s+(\w+)\s+([^+]*)", rest)}
        if "VIARULE" in fields:
            cut_width, cut_height = (int(v) / scale for v in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = (int(v) / scale for v in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(v) / scale for v in fields["ENCLOSURE"])
            rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(v) / scale for v in fields.get("ORIGIN", ["0", "0"]))
            offsets = [int(v) / scale for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_width + (columns - 1) * space_x) / 2
            half_y = (rows * cut_height + (rows - 1) * space_y) / 2
            x, y = origin_x, origin_y
            masters[name] = {
                "layers": {
                    bottom: (x + offsets[0] - half_x - bottom_x, y + offsets[1] - half_y - bottom_y,
                             x + offsets[0] + half_x + bottom_x, y + offsets[1] + half_y + bottom_y),
                    top: (x + offsets[2] - half_x - top_x, y + offsets[3] - half_y - top_y,
                          x + offsets[2] + half_x + top_x, y + offsets[3] + half_y + top_y),
                },
                "cut": cut, "cuts": rows * columns,
            }
        elif "RECT" in rest:
            rects = [(layer, tuple(int(v) / scale for v in values)) for layer, *values in
                     re.findall(r"\+\s+RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)]
            masters[name] = shapes_of_rects(name, rects, layers)
        else:
            raise Unreadable(f"via {name} is neither generated nor drawn")
    return masters


def shapes_of_rects(name, rects, layers):
    metal = {}
    cut = None
    cuts = 0
    for layer, box in rects:
        if layer not in layers:
            raise Unreadable(f"via {name} is on the unknown layer {layer}")
        if layers[layer]["type"] == "CUT":
            cut = layer
            cuts += 1
        else:
            old = metal.get(layer)
            metal[layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]),
                                                   max(old[3], box[3]))
    return {"layers": metal, "cut": cut, "cuts": cuts}


# wires and vias of one special net, and the supply pins of the macros on it
def net_geometry(design, library, net):
    scale = design["scale"]
    masters = via_masters(design, library)
    wires = Shapes()
    vias = Shapes()
    _, body = section(design["text"], "SPECIALNETS")
    text = None
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)", statement)
        if match and match.group(1) == net:
            text = statement
    if text is None:
        raise Unreadable(f"the DEF has no special net {net}")
    head = text.split("+", 1)[0]
    pin_names = {pin for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst == "*"}
    counts = collections.Counter()
    for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b|\bNEW\b", text)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", part.split(" + USE ")[0])
        if len(tokens) < 2:
            raise Unreadable(f"{net}: unread wire '{part[:60]}'")
        layer, width = tokens[0], int(tokens[1]) / scale
        if layer not in library["layers"]:
            raise Unreadable(f"{net}: unknown layer {layer}")
        position = 2
        points = []
        last = [None, None]
        while position < len(tokens):
            token = tokens[position]
            # + SHAPE, + STYLE and + MASK each take one word
            if token == "+":
                position += 3
                continue
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                point = []
                for axis, value in enumerate(values[:2]):
                    point.append(last[axis] if value == "*" else int(value) / scale)
                last = point
                points.append(tuple(point))
                position = close + 1
                continue
            if token in masters:
                if not points:
                    raise Unreadable(f"{net}: via {token} without a place")
                master = masters[token]
                x, y = points[-1]
                for metal, box in master["layers"].items():
                    shifted = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                    wires.add(metal, shifted, ("via metal", min(shifted[2] - shifted[0], shifted[3] - shifted[1]),
                                               shifted))
                below, above = sorted(master["layers"], key=library["order"].index)
                shifted = {metal: (box[0] + x, box[1] + y, box[2] + x, box[3] + y) for metal, box in master["layers"].items()}
                item = (token, x, y, master["cut"], master["cuts"], shifted[below], shifted[above], below, above)
                vias.add(master["cut"], shifted[below], item)
                counts["vias"] += 1
                position += 1
                continue
            raise Unreadable(f"{net}: unread word '{token}' in '{part[:60]}'")
        for start, end in zip(points, points[1:]):
            half = width / 2
            box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                   max(start[0], end[0]) + half, max(start[1], end[1]) + half)
            wires.add(layer, box, ("wire", width, box))
            counts["wires"] += 1

    # supply pins of the placed cells and macros
    macros = library["macros"]
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None or component["origin"] is None:
            continue
        kind = "macro pin" if is_block(macro) else "cell pin"
        width, height = macro["size"]
        x, y = component["origin"]
        for pin, data in macro["pins"].items():
            if pin in pin_names and data["use"] in ("POWER", "GROUND"):
                for layer, box in data["shapes"]:
                    placed = transform(component["orient"], x, y, width, height, box)
                    wires.add(layer, placed, (kind, narrow(placed), placed))
                    counts[f"{kind} shapes"] += 1
    return wires, vias, counts


def read_currents(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not rows or [cell.strip() for cell in rows[0]] != HEADER:
        raise Unreadable(f"{path} does not start with the header {','.join(HEADER)}")
    found = []
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != 7:
                raise ValueError
            found.append((row[0].strip(), float(row[1]), float(row[2]), row[3].strip(), float(row[4]), float(row[5]),
                          abs(float(row[6]))))
        except ValueError:
            raise Unreadable(f"{path} line {number} is not read: '{','.join(row)[:60]}'")
    if not found:
        raise Unreadable(f"{path} holds no segment")
    return found


def judge(net, rows, wires, vias, library):
    layers = library["layers"]
    order = library["order"]
    worst = {}
    over = []
    unmatched = []
    via_current = collections.defaultdict(float)
    via_items = {}
    for row in rows:
        layer0, x0, y0, layer1, x1, y1, current = row
        if layer0 not in layers or layer1 not in layers:
            raise Unreadable(f"{net}: unknown layer in {row}")
        if layer0 == layer1:
            found = segment_width(wires, layer0, (x0, y0), (x1, y1))
            if found is None:
                unmatched.append(row)
                continue
            width, kind = found
            density = layers[layer0]["density"]
            if density is None:
                raise Unreadable(f"the technology LEF gives {layer0} no DCCURRENTDENSITY")
            limit = density * width / 1000.0
            record(worst, over, layer0, current, limit,
                   f"{layer0} {kind} {width:.2f} um wide, ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
        else:
            below, above = sorted((layer0, layer1), key=order.index)
            low = (x0, y0) if layer0 == below else (x1, y1)
            high = (x1, y1) if layer0 == below else (x0, y0)
            item = segment_via(wires, vias, order, below, above, low, high)
            if item is None:
                unmatched.append(row)
                continue
            via_current[item[:3]] += current
            via_items[item[:3]] = item
    for key, current in via_current.items():
        name, x, y, cut, cuts = via_items[key][:5]
        density = layers[cut]["density"]
        if density is None:
            raise Unreadable(f"the technology LEF gives {cut} no DCCURRENTDENSITY")
        record(worst, over, cut, current, density * cuts / 1000.0, f"{name} ({cuts} cuts) at ({x:.3f}, {y:.3f})")
    return worst, over, unmatched


# width of a segment on one layer and the kind of shape that sets it, or None off the net's shapes
def segment_width(wires, layer, start, end):
    first = list(wires.at(layer, *start))
    second = list(wires.at(layer, *end))

    # the widest shape that holds both nodes, measured across the current
    both = [(box, item) for box, item in first if holds(box, *end)]
    if both:
        if abs(start[1] - end[1]) < TOLERANCE and abs(start[0] - end[0]) >= TOLERANCE:
            box, item = max(both, key=lambda pair: pair[0][3] - pair[0][1])
            return box[3] - box[1], item[0]
        if abs(start[0] - end[0]) < TOLERANCE and abs(start[1] - end[1]) >= TOLERANCE:
            box, item = max(both, key=lambda pair: pair[0][2] - pair[0][0])
            return box[2] - box[0], item[0]
        box, item = max(both, key=lambda pair: narrow(pair[0]))
        return narrow(box), item[0]

    # nodes on two touching shapes, such as a rail and the finger of a cell's supply pin, take the narrower one
    pairs = []
    for box0, item0 in first:
        for box1, item1 in second:
            if touches(box0, box1):
                pairs.append(min((narrow(box0), item0[0]), (narrow(box1), item1[0])))
    return max(pairs) if pairs else None


# the via that joins two nodes on adjacent layers: its metal touches a shape under each node
def segment_via(wires, vias, order, below, above, low, high):
    cut = order[order.index(below) + 1]
    found = {}
    for box0, _ in wires.at(below, *low):
        for box1, _ in wires.at(above, *high):
            region = overlap(box0, box1)
            if region is None:
                continue
            for item in vias.near(cut, region):
                if item[7] == below and item[8] == above and touches(item[5], box0) and touches(item[6], box1):
                    found[item[:3]] = item
    if not found:
        return None
    return min(found.values(), key=lambda item: math.dist(item[1:3], low) + math.dist(item[1:3], high))


def narrow(box):
    return min(box[2] - box[0], box[3] - box[1])


def holds(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def touches(first, second):
    return overlap(first, second) is not None


def overlap(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    if box[0] > box[2] + TOLERANCE or box[1] > box[3] + TOLERANCE:
        return None
    return box


def record(worst, over, layer, current, limit, where):
    share = current / limit
    if layer not in worst or share > worst[layer][0]:
        worst[layer] = (share, current, limit, where)
    if current > limit:
        over.append((share, layer, current, limit, where))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then macros")
    parser.add_argument("--current", action="append", required=True, help="NET=FILE of the grid's currents")
    parser.add_argument("--newer-than", help="a file that the current files must not be older than")
    args = parser.parse_args()

    label = f"grid_em {args.level}"
    faults = []
    try:
        library = read_lefs(args.lef)
        if not any(layer["density"] for layer in library["layers"].values()):
            raise Unreadable("the LEF gives no DCCURRENTDENSITY")
        design = read_def(args.def_file)
        for entry in args.current:
            net, _, path = entry.partition("=")
            if not path:
                raise Unreadable(f"--current {entry} is not NET=FILE")
            if args.newer_than and Path(path).exists() and Path(path).stat().st_mtime < Path(args.newer_than).stat().st_mtime:
                raise Unreadable(f"{path} is older than {args.newer_than}")
            rows = read_currents(path)
            wires, vias, counts = net_geometry(design, library, net)
            worst, over, unmatched = judge(net, rows, wires, vias, library)
            print(f"{net}: {len(rows)} segments from {path}, on {counts['wires']} wires, {counts['vias']} vias, "
                  f"{counts['macro pin shapes']} macro and {counts['cell pin shapes']} cell supply pin shapes")
            for layer in sorted(worst, key=library["order"].index):
                share, current, limit, where = worst[layer]
                print(f"  {layer:10s} worst {1e3 * current:8.4f} mA of {1e3 * limit:8.3f} mA ({100 * share:5.1f}%), {where}")
            if unmatched:
                shown = ", ".join(f"{r[0]} ({r[1]:.3f}, {r[2]:.3f}) to {r[3]} ({r[4]:.3f}, {r[5]:.3f})" for r in unmatched[:3])
                raise Unreadable(f"{net}: {len(unmatched)} segments lie on no wire, via or supply pin of the net, "
                                 f"such as {shown}")
            for share, layer, current, limit, where in sorted(over, reverse=True)[:10]:
                print(f"FAIL {net} {where}: {1e3 * current:.4f} mA over the limit of {1e3 * limit:.3f} mA")
            if over:
                faults.append(f"{net}: {len(over)} segments or vias over their limit")
    except Unreadable as error:
        print(f"{label}: ERROR, {error}")
        return 2

    if faults:
        print(f"{label}: FAIL, {'; '.join(faults)}")
        return 1
    print(f"{label}: PASS, every segment and via within the DC limits of the technology LEF")
    return 0


# a crash is a check that could not run, never a pass or a plain failure
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"grid_em: ERROR, {type(error).__name__}: {error}")
        sys.exit(2)
