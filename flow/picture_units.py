#!/usr/bin/env python3
import argparse
import collections
import re
import statistics

import klayout.db as db
import klayout.lay as lay

# units in data-flow order, each found by the instance path of its registers
UNITS = {
    "ete_part": [
        ("hit sorter", r"u_sorter\.", "#1f77b4"),
        ("window loader", r"u_loader\.", "#ff7f0e"),
        ("radius units", r"u_search\.g_unit\[\d+\]\.u_radius\.", "#2ca02c"),
        ("residual lanes", r"u_search\.g_lane\[\d+\]\.u_lane\.", "#d62728"),
        ("score sum", r"u_search\.u_score\.", "#9467bd"),
        ("search control", r"u_search\.", "#8c564b"),
        ("result order", r"u_order\.", "#e377c2"),
        ("partition configuration", r"u_cfg\.", "#17becf"),
        ("port registers", r"(in_|skid_|res_|hit_ready|reset_q)", "#bcbd22"),
        ("SRAM tie cells", r"u_log\d\.", "#606060"),
        ("spare cells", r"spare_", "#ff00ff"),
    ],
    "ete_top": [
        ("link receivers", r"g_link\[\d+\]\.u_link_rx\.", "#1f77b4"),
        ("configuration decode", r"u_cfg_decode\.", "#17becf"),
        ("straw table", r"u_straw_table\.", "#2ca02c"),
        ("arrival mark", r"u_arrival_mark\.", "#9467bd"),
        ("dealer", r"u_dealer\.", "#ff7f0e"),
        ("merge", r"u_merge\.", "#d62728"),
        ("uplink FIFO", r"u_uplink_fifo\.", "#8c564b"),
        ("record output stage", r"u_record_tx\.", "#e377c2"),
        ("reset registers", r"(u_core_reset\.|u_up_reset\.|part_reset_q)", "#bcbd22"),
        ("spare cells", r"spare_", "#ff00ff"),
    ],
}

FLOW_UNITS = {"ete_part": 8, "ete_top": 8}

PORT_GROUPS = {
    "ete_part": [("hits", r"hit_"), ("results", r"res_"), ("clk", r"clk$"), ("scan", r"scan_")],
    "ete_top": [
        ("link 0", r"link0_"), ("link 1", r"link1_"), ("link 2", r"link2_"), ("link 3", r"link3_"),
        ("record bus", r"rec_"), ("up_clk", r"up_"), ("core_clk", r"core_"), ("scan", r"scan_"),
    ],
}

CLOCK_CELLS = re.compile(r"clkbuf_|clock_trunk_|clock_tap_")
LOGIC_CELLS = re.compile(r"_\d+_$")
PHYSICAL_MASTERS = re.compile(r"sg13g2_(fill|decap)")
CLOCK_COLOUR = "#303030"
BUFFER_COLOUR = "#c0c0c0"
SRAM_COLOUR = "#d8d8d8"
PARTITION_COLOUR = "#eef2f8"

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=sorted(UNITS))
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--part-def")
parser.add_argument("--wires", action="store_true")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--title", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words == ["END", macro]:
                macro = None
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def read_def(path, wires=False):
    layout = {"components": [], "nets": [], "pins": [], "wires": []}
    section = None
    statement = ""
    connecting = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            layout["die"] = db.Box(*numbers[:4])
        elif words[0] in ("COMPONENTS", "NETS", "PINS"):
            section = words[0]
            statement = ""
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS":
            statement += line
            if ";" in line:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement, re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    layout["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
                statement = ""
        elif section == "NETS":
            # connections come first, the routing from the first '+' on
            if words[0] == "-":
                layout["nets"].append([])
                connecting = True
            if connecting:
                head, plus, rest = line.partition(" + ")
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN":
                        layout["nets"][-1].append(instance.replace("\\", ""))
                if not plus and ";" not in line:
                    continue
                connecting = False
                line = rest
            if wires:
                for part in re.split(r"\b(?:ROUTED|NEW)\b", line)[1:]:
                    part = re.sub(r"RECT\s*\([^)]*\)", "", part)
                    x = y = None
                    for point_x, point_y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
                        next_x = x if point_x == "*" else int(point_x)
                        next_y = y if point_y == "*" else int(point_y)
                        if x is not None and (next_x, next_y) != (x, y):
                            layout["wires"].append((x, y, next_x, next_y))
                        x, y = next_x, next_y
        elif section == "PINS":
            statement += line
            if ";" in line:
                name = re.match(r"\s*-\s+(\S+)", statement)
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if name and place and "USE POWER" not in statement and "USE GROUND" not in statement:
                    layout["pins"].append((name.group(1), int(place.group(1)), int(place.group(2))))
                statement = ""
    return layout


ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}


def placed_box(size, x, y, orient):
    box = ORIENTATIONS[orient] * db.Box(0, 0, size[0], size[1])
    return box.moved(x - box.left, y - box.bottom)


sizes = read_sizes(args.lef)
design = read_def(args.def_file, args.wires)
units = UNITS[args.level]
unit_rules = [(name, re.compile(pattern)) for name, pattern, colour in units]


def unit_of(name):
    for unit, rule in unit_rules:
        if rule.match(name):
            return unit
    return None


# sort the instances into units, macros, clock tree and the rest
label = {}
kind = {}
boxes = {}
macros = []
for name, master, x, y, orient in design["components"]:
    if PHYSICAL_MASTERS.match(master):
        continue
    if master not in sizes:
        raise SystemExit(f"{name}: no LEF size for {master}")
    box = placed_box(sizes[master], x, y, orient)
    if master.startswith("RM_IHPSG13") or master == "ete_part":
        macros.append((name, master, box))
        continue
    boxes[name] = box
    if CLOCK_CELLS.match(name):
        kind[name] = "clock"
        continue
    unit = unit_of(name)
    if unit:
        label[name] = unit
        kind[name] = "unit"
    elif LOGIC_CELLS.match(name):
        kind[name] = "logic"
    else:
        kind[name] = "buffer"

# unnamed logic and buffers take the majority unit of their neighbours, spreading out one
# net at a time from the named registers. Large nets (scan enable, resets) are left out
# because they tie unrelated units together
neighbours = collections.defaultdict(list)
for net in design["nets"]:
    members = [name for name in net if kind.get(name) in ("unit", "logic", "buffer")]
    if len(members) < 2 or len(members) > 32:
        continue
    weight = 1.0 / (len(members) - 1)
    for name in members:
        for other in members:
            if other != name:
                neighbours[name].append((other, weight))

open_cells = {name for name, cell_kind in kind.items() if cell_kind in ("logic", "buffer")}
while open_cells:
    found = {}
    for name in open_cells:
        votes = collections.Counter()
        for other, weight in neighbours[name]:
            if other in label:
                votes[label[other]] += weight
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    label.update(found)
    open_cells -= set(found)

counts = collections.Counter(label[name] for name in kind if kind[name] in ("unit", "logic") and name in label)
unassigned = sum(1 for name in kind if kind[name] == "logic" and name not in label)
buffers = sum(1 for name in kind if kind[name] == "buffer")
clock_cells = sum(1 for name in kind if kind[name] == "clock")
for unit, pattern, colour in units:
    print(f"{unit:28s} {counts[unit]:7d}")
print(f"{'clock tree':28s} {clock_cells:7d}")
print(f"{'repair and port buffers':28s} {buffers:7d}")
print(f"{'logic without a unit':28s} {unassigned:7d}")

# drawing, in DEF units with one layer per colour
die = design["die"]
character = 8
legend_entries = [(unit, colour, counts[unit]) for unit, pattern, colour in units]
legend_entries.append(("clock tree", CLOCK_COLOUR, clock_cells))
legend_entries.append(("repair and port buffers", BUFFER_COLOUR, buffers))
if unassigned:
    legend_entries.append(("logic without a unit", BUFFER_COLOUR, unassigned))
legend_entries.append(("SRAM macro", SRAM_COLOUR, None))
if args.part_def:
    legend_entries.append(("partition (ete_part)", PARTITION_COLOUR, None))
groups = []
for group, pattern in PORT_GROUPS[args.level]:
    places = [(x, y) for name, x, y in design["pins"] if re.match(pattern, name)]
    if places:
        x = statistics.median(place[0] for place in places)
        y = statistics.median(place[1] for place in places)
        edges = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        groups.append((group, x, y, min(edges, key=edges.get)))

# margins in pixels, wide enough for the port labels beside the die
left = 8 + max([character * len(group) + 6 for group, x, y, edge in groups if edge == "west"], default=0)
right = 8 + max([character * len(group) + 6 for group, x, y, edge in groups if edge == "east"], default=0)
rows = -(-len(legend_entries) // 2)
part_srams = []
if args.part_def:
    for name, master, x, y, orient in read_def(args.part_def)["components"]:
        if master.startswith("RM_IHPSG13"):
            part_srams.append((name, master, placed_box(sizes[master], x, y, orient)))


def sram_size(master):
    ports, words = re.search(r"_(\dP)_(\d+x\d+)_", master).groups()
    return f"{words} {ports}"


def sram_path(name):
    return name.replace(".u_macro", "").replace(".u_sram", "")


sram_list = collections.defaultdict(list)
for name, master, box in macros:
    if master != "ete_part":
        sram_list[sram_size(master)].append(sram_path(name))
for name, master, box in part_srams:
    sram_list[sram_size(master)].append(sram_path(name) + " of each partition")
wire_note = "and the level's own routed wires are drawn faintly under the cells" if args.wires else "nor are routed wires"
notes = [args.title, "cells coloured by unit, unnamed logic taking the unit of the registers it connects to",
         f"supply nets are not drawn, {wire_note}"]
notes += [f"SRAM {size}: " + ", ".join(names) for size, names in sorted(sram_list.items())]
below = 24 + 15 * rows + 15 * len(notes) + 8
pixel = die.width() / (args.width - left - right)
frame = db.Box(die.left - round(left * pixel), die.bottom - round(below * pixel),
               die.right + round(right * pixel), die.top + round(10 * pixel))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(args.level)
layer_styles = []


def new_layer(fill, frame_colour=None, pattern=0, frame_width=1):
    number = len(layer_styles) + 1
    layer_styles.append((number, fill, frame_colour or fill, pattern, frame_width))
    return layout.layer(number, 0)


def write(layer, string, x, y, align="left"):
    horizontal = {"left": db.Text.HAlignLeft, "centre": db.Text.HAlignCenter, "right": db.Text.HAlignRight}[align]
    label_text = db.Text(string, round(x), round(y))
    label_text.halign = horizontal
    label_text.valign = db.Text.VAlignCenter
    top.shapes(layer).insert(label_text)


def badge(layer, x, y, width, height):
    top.shapes(layer).insert(db.Box(round(x - width * pixel / 2), round(y - height * pixel / 2),
                                    round(x + width * pixel / 2), round(y + height * pixel / 2)))


# layers are painted in this order, the last on top
die_layer = new_layer("#ffffff", "#404040", 0, 1)
wire_layer = new_layer("#b8d0e8")
partition_layer = new_layer(PARTITION_COLOUR, "#3a5a8a", 0, 2)
part_sram_layer = new_layer("#dde3ec", "#7a8aa0", 0, 1)
sram_layer = new_layer(SRAM_COLOUR, "#202020", 0, 2)
buffer_layer = new_layer(BUFFER_COLOUR)
unit_layers = {unit: new_layer(colour) for unit, pattern, colour in units}
clock_layer = new_layer(CLOCK_COLOUR)
pin_layer = new_layer("#000000")
badge_layer = new_layer("#ffffff", "#000000", 0, 1)
swatch_layer = {}
text_layer = new_layer("#000000")

top.shapes(die_layer).insert(die)
for x1, y1, x2, y2 in design["wires"]:
    top.shapes(wire_layer).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], round(pixel)))
for name, box in boxes.items():
    if kind[name] == "clock":
        layer = clock_layer
    elif kind[name] == "buffer" or name not in label:
        layer = buffer_layer
    else:
        layer = unit_layers[label[name]]
    top.shapes(layer).insert(box)

# the top's clock trunk buffers are drawn larger so that the trunk can be followed
for name, box in boxes.items():
    if name.startswith("clock_trunk_"):
        top.shapes(clock_layer).insert(db.Box(box.center(), box.center()).enlarged(round(3 * pixel)))

for name, master, box in macros:
    centre = box.center()
    if master == "ete_part":
        top.shapes(partition_layer).insert(box)
        for sram_name, sram_master, sram_box in part_srams:
            inner = sram_box.moved(box.left, box.bottom)
            top.shapes(part_sram_layer).insert(inner)
            write(text_layer, sram_path(sram_name), inner.center().x, inner.center().y, "centre")
        badge(badge_layer, centre.x, centre.y, character * 16, 32)
        write(text_layer, name, centre.x, centre.y + 7 * pixel, "centre")
        write(text_layer, "ete_part", centre.x, centre.y - 7 * pixel, "centre")
        continue
    # a macro too narrow for its path shows only its index, and the notes give the path
    top.shapes(sram_layer).insert(box)
    path = sram_path(name)
    if len(path) * character * pixel > box.width():
        path = (re.findall(r"\[\d+\]", path) or [path.split(".")[-1]])[-1]
    size = sram_size(master)
    if len(size) * character * pixel > box.width():
        write(text_layer, path, centre.x, centre.y, "centre")
    else:
        write(text_layer, path, centre.x, centre.y + 7 * pixel, "centre")
        write(text_layer, size, centre.x, centre.y - 7 * pixel, "centre")

for pin_name, x, y in design["pins"]:
    top.shapes(pin_layer).insert(db.Box(x, y, x, y).enlarged(round(1.5 * pixel)))
# labels on one edge are pushed apart to a line each
for edge in ("west", "east"):
    placed = sorted((y, index) for index, (group, x, y, group_edge) in enumerate(groups) if group_edge == edge)
    for (below_y, below_index), (above_y, above_index) in zip(placed, placed[1:]):
        lowest = groups[below_index][2] + 12 * pixel
        if groups[above_index][2] < lowest:
            group, x, y, group_edge = groups[above_index]
            groups[above_index] = (group, x, lowest, group_edge)
for group, x, y, edge in groups:
    gap = 6 * pixel
    if edge == "west":
        write(text_layer, group, die.left - gap, y, "right")
    elif edge == "east":
        write(text_layer, group, die.right + gap, y, "left")
    elif edge == "south":
        write(text_layer, group, x, die.bottom - 2 * gap, "centre")
    else:
        write(text_layer, group, x, die.top + 2 * gap, "centre")

# numbered badge at the middle of each unit's cells
for number, (unit, pattern, colour) in enumerate(units[:FLOW_UNITS[args.level]], 1):
    places = [boxes[name].center() for name in boxes if label.get(name) == unit and kind[name] != "buffer"]
    if places:
        x = statistics.median(point.x for point in places)
        y = statistics.median(point.y for point in places)
        badge(badge_layer, x, y, 16, 14)
        write(text_layer, str(number), x, y, "centre")

# legend under the die, the data-flow units numbered
column_width = (frame.width() / pixel - 16) / 2
for index, (entry, colour, count) in enumerate(legend_entries):
    column, row = divmod(index, rows)
    x = frame.left + (8 + column * column_width) * pixel
    y = die.bottom - (30 + 15 * row) * pixel
    if colour not in swatch_layer:
        swatch_layer[colour] = new_layer(colour, "#000000" if colour in (SRAM_COLOUR, PARTITION_COLOUR) else colour)
    badge(swatch_layer[colour], x + 9 * pixel, y, 18, 10)
    number = f"{index + 1} " if index < FLOW_UNITS[args.level] else ""
    amount = f" ({count:,} cells)" if count is not None else ""
    write(text_layer, f"{number}{entry}{amount}", x + 24 * pixel, y)
for index, note in enumerate(notes):
    write(text_layer, note, frame.left + 8 * pixel, die.bottom - (30 + 15 * (rows + index) + 4) * pixel)

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()
for number, fill, frame_colour, pattern, frame_width in layer_styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame_colour[1:], 16)
    properties.text_color = 0
    properties.dither_pattern = pattern
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.out, args.width, height, 0, 3, 0, frame.to_dtype(layout.dbu), False)
print(f"{args.out}: {args.width} x {height}")
