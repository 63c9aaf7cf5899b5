#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from settings import read_settings  # noqa: E402

UTILIZATION_TOLERANCE = 0.02
CHANNEL_LIMIT = 40.0
DIE_RATIO = 1.2
DIE_RATIO_TOLERANCE = 0.01
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PASS_THROUGH = {"sg13g2_buf": ("A", "X"), "sg13g2_inv": ("A", "Y")}
CLOCK_THROUGH = {"sg13g2_buf": ("A", "X"), "sg13g2_inv": ("A", "Y"), "sg13g2_lgcp": ("CLK", "GCLK"),
                 "sg13g2_slgcp": ("CLK", "GCLK")}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_(df|dl)")


class Unreadable(Exception):
    pass


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"the DEF has no {name} section")
    return match.group(1)


def transform(orient, x, y, box):
    x1, y1, x2, y2 = box
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        rotated = {
            "N": (px, py), "S": (-px, -py), "W": (-py, px), "E": (py, -px),
            "FN": (-px, py), "FS": (px, -py), "FW": (py, px), "FE": (-py, -px),
        }[orient]
        corners.append(rotated)
    xs = [c[0] + x for c in corners]
    ys = [c[1] + y for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups()), "components": {}, "pins": {}, "nets": {},
              "blockages": [], "wires": []}

    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unread component '{statement[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in statements(section(text, "PINS")):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unread pin '{statement[:60]}'")
        name, net, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        shapes = []
        for port in re.split(r"\+\s+PORT\b", rest):
            port_place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port) or place
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                if not port_place:
                    raise Unreadable(f"{path}: pin {name} is not placed")
                box = transform(port_place.group(4), int(port_place.group(2)), int(port_place.group(3)),
                                (int(x1), int(y1), int(x2), int(y2)))
                shapes.append((layer, tuple(v / scale for v in box)))
        design["pins"][name] = {"net": net, "use": use.group(1) if use else "SIGNAL", "shapes": shapes,
                                "direction": direction.group(1) if direction else None}

    for statement in statements(section(text, "NETS")):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unread net '{statement[:60]}'")
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        design["nets"][name] = [(inst, pin) for inst, pin in connections if not re.match(r"-?\d+$", inst)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            design["wires"].append((name, layer))

    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for statement in statements(blockages.group(1)):
            soft = "SOFT" in statement
            for x1, y1, x2, y2 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design["blockages"].append(
                    {"placement": "PLACEMENT" in statement, "soft": soft,
                     "box": tuple(int(v) / scale for v in (x1, y1, x2, y2))})
    return design


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            shown = "; ".join(faults[:8]) + (f"; and {len(faults) - 8} more" if len(faults) > 8 else "")
            print(f"FAIL {name}: {shown}")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    x, y = component["origin"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second, margin=0.001):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def pin_edge(shapes, die, tolerance=0.01):
    left, bottom, right, top = die
    edges = set()
    for _, (x1, y1, x2, y2) in shapes:
        if abs(y1 - bottom) < tolerance:
            edges.add("south")
        elif abs(y2 - top) < tolerance:
            edges.add("north")
        elif abs(x1 - left) < tolerance:
            edges.add("west")
        elif abs(x2 - right) < tolerance:
            edges.add("east")
        else:
            edges.add("inside")
    return edges


def centre(shapes):
    x1, y1, x2, y2 = shapes[0][1]
    return ((x1 + x2) / 2, (y1 + y2) / 2)


def bits(pins, pattern):
    return sorted((name for name in pins if re.fullmatch(pattern, name)),
                  key=lambda name: [int(n) if n.isdigit() else n for n in re.split(r"(\d+)", name)])


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
        self.port_of_net = {}
        for name, pin in design["pins"].items():
            self.port_of_net.setdefault(pin["net"], []).append(name)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.macros[self.master(inst)]["pins"].get(pin, {}).get("direction")

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("net") == net and self.port_direction(pin) == "INPUT":
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def port_direction(self, name):
        return self.design["pins"].get(name, {}).get("direction")

    def loads(self, net):
        found = []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.port_direction(pin) == "OUTPUT":
                    found.append(("PIN", pin))
            elif self.direction(inst, pin) == "INPUT":
                found.append((inst, pin))
        return found

    def through(self, inst, table):
        master = self.master(inst)
        for prefix, pins in table.items():
            if master.startswith(prefix + "_"):
                return pins
        return None

    def source_port(self, net, table):
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            pins = self.through(inst, table)
            if not pins or pin != pins[1]:
                return ("cell", inst)
            net = self.net_of.get((inst, pins[0]))
        return None

    # scan inputs and output ports that a net reaches through buffers
    def scan_loads(self, net):
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in self.loads(current):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif SCAN_FLOP.match(self.master(inst)) and pin == "SCD":
                    found.append((inst, pin))
                else:
                    pins = self.through(inst, PASS_THROUGH)
                    if pins and pin == pins[0]:
                        out = self.net_of.get((inst, pins[1]))
                        if out:
                            pending.append(out)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["ete_part", "ete_top"])
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of a placed stage")
    parser.add_argument("--settings", nargs="+", required=True, help="the product's settings, then those of another outline")
    parser.add_argument("--utilization", type=float, required=True, help="the outline's starting utilization")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        limits = tomllib.loads(Path(args.limits).read_text())
        macros = read_lefs(args.lef)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        for design in (floorplan, placed):
            for component in design["components"].values():
                if component["master"] not in macros:
                    raise Unreadable(f"no LEF for {component['master']}")
        for name, component in placed["components"].items():
            if component["origin"] is None:
                raise Unreadable(f"{name} is not placed")
        for name, component in floorplan["components"].items():
            if macros[component["master"]]["class"] == "BLOCK" and component["origin"] is None:
                raise Unreadable(f"the macro {name} is not placed in the floorplan")
        report = run_checks(args.level, settings, limits, macros, floorplan, placed, args.utilization)
    except (Unreadable, KeyError, ValueError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL unreadable: {error}")
        print("check_floorplan: FAIL, the input could not be read")
        return 2
    total = report.passed + report.failed
    if report.failed:
        print(f"check_floorplan: FAIL, {report.failed} of {total} checks")
        return 1
    print(f"check_floorplan: PASS, {total} checks")
    return 0


def core_of(design, settings):
    left, bottom, right, top = design["die"]
    margin_x, margin_y = settings["core_margin"]
    return (left + margin_x, bottom + margin_y, right - margin_x, top - margin_y)


def run_checks(level, settings, limits, macros, floorplan, placed, start):
    report = Report()
    die = placed["die"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    components = placed["components"]
    blocks = {name: c for name, c in components.items() if macros[c["master"]]["class"] == "BLOCK"}
    srams = {name: c for name, c in blocks.items() if c["master"].startswith("RM_IHPSG13_")}
    partitions = {name: c for name, c in blocks.items() if c["master"] == "ete_part"}
    core = core_of(placed, settings)

    # settings against the targets
    faults = []
    if abs(settings["utilization"] - start) > 1e-9:
        faults.append(f"utilization setting {settings['utilization']} is not {start}")
    if settings["max_layer"] != limits["routing"]["top_layer"]:
        faults.append(f"max_layer {settings['max_layer']} against the limit {limits['routing']['top_layer']}")
    report.check("settings", faults, f"utilization {settings['utilization']}, layers {settings['min_layer']}-{settings['max_layer']}")

    # utilization at the floorplan stage, cells with scan flops over the core or the band
    fp_core = core_of(floorplan, settings)
    fp_blocks = [c for c in floorplan["components"].values() if macros[c["master"]]["class"] == "BLOCK"]
    area = 0.0
    for component in floorplan["components"].values():
        if component["master"] == "ete_part":
            continue
        width, height = macros[component["master"]]["size"]
        area += width * height
    if level == "ete_part":
        region = fp_core
    else:
        south_row = min((c["origin"][1] for c in fp_blocks if c["master"] == "ete_part"), default=None)
        if south_row is None:
            raise Unreadable("the floorplan holds no partition")
        region = (fp_core[0], fp_core[1], fp_core[2], south_row)
    placement_area = (region[2] - region[0]) * (region[3] - region[1])
    utilization = area / placement_area
    plain = [n for n, c in floorplan["components"].items() if PLAIN_FLOP.match(c["master"])]
    faults = []
    if abs(utilization - start) > UTILIZATION_TOLERANCE:
        faults.append(f"{100 * utilization:.1f}% against {100 * start:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")
    if plain:
        faults.append(f"{len(plain)} flops or latches without scan, such as {plain[0]}")
    report.check("utilization", faults, f"{100 * utilization:.1f}% over {placement_area:.0f} um2")

    # macro positions and orientations
    faults = []
    for name, component in blocks.items():
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            faults.append(f"{name} is {component['status']}")
        box = box_of(component, macros)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name} lies outside the core")
    names = sorted(blocks)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(box_of(blocks[first], macros), box_of(blocks[second], macros)):
                faults.append(f"{first} overlaps {second}")

    if level == "ete_part":
        banks = [c for c in srams.values() if c["master"].startswith("RM_IHPSG13_2P_512x32")]
        if len(banks) != 2 or len(srams) != 2:
            faults.append(f"{len(srams)} SRAMs, expected the two log banks")
        for name, component in srams.items():
            box = box_of(component, macros)
            if component["orient"] != "N":
                faults.append(f"{name} is {component['orient']}, not R0 (N)")
            if abs(box[3] - core[3]) > 0.01:
                faults.append(f"{name} is not on the north edge of the core")
        if len(srams) == 2:
            first, second = sorted(srams.values(), key=lambda c: c["origin"][0])
            if abs(first["origin"][1] - second["origin"][1]) > 0.01:
                faults.append("the log banks are not side by side")
            gap = box_of(second, macros)[0] - box_of(first, macros)[2]
            if gap < 2 * settings["macro_halo"][0] - 0.01:
                faults.append(f"the log banks are {gap:.2f} um apart, within their halos")
    else:
        if len(partitions) != 4:
            faults.append(f"{len(partitions)} partitions, expected 4")
        for name, component in partitions.items():
            if component["orient"] != "N":
                faults.append(f"{name} is {component['orient']}, not R0 (N)")
        tables = [c for c in srams.values() if c["master"].startswith("RM_IHPSG13_1P_512x16")]
        fifos = [c for c in srams.values() if c["master"].startswith("RM_IHPSG13_2P_512x32")]
        if len(tables) != 2 or len(fifos) != 1:
            faults.append(f"{len(tables)} straw table and {len(fifos)} FIFO SRAMs, expected 2 and 1")
        for name, component in srams.items():
            box = box_of(component, macros)
            if component["orient"] != "FS":
                faults.append(f"{name} is {component['orient']}, not MX (FS)")
            if abs(box[1] - core[1]) > 0.01:
                faults.append(f"{name} is not on the south edge of the core")
        for component in tables:
            if box_of(component, macros)[2] > die[0] + die_width / 4:
                faults.append("a straw table SRAM is not at the band's west end")
        for component in fifos:
            if box_of(component, macros)[0] < die[0] + 3 * die_width / 4:
                faults.append("the FIFO SRAM is not at the band's east end")
    report.check("macros", faults, f"{len(blocks)} placed in the core without overlap")

    # the partitions' grid at the top: 2x2, channels, margins, die ratio
    if level == "ete_top":
        faults = []
        boxes = sorted((box_of(c, macros) for c in partitions.values()), key=lambda b: (round(b[1]), b[0]))
        if len(boxes) == 4:
            south_west, south_east, north_west, north_east = boxes
            vertical = [south_east[0] - south_west[2], north_east[0] - north_west[2]]
            horizontal = [north_west[1] - south_west[3], north_east[1] - south_east[3]]
            margins = {"west": south_west[0] - die[0], "east": die[2] - south_east[2], "north": die[3] - north_west[3]}
            for channel in vertical + horizontal:
                if channel > CHANNEL_LIMIT + 1e-6 or channel < 0:
                    faults.append(f"a channel is {channel:.2f} um wide, against at most {CHANNEL_LIMIT:.0f}")
            if abs(south_west[1] - south_east[1]) > 0.01 or abs(south_west[0] - north_west[0]) > 0.01:
                faults.append("the partitions are not in a 2x2 grid")
            for side, margin in margins.items():
                target = settings["die_margin"][0 if side in ("west", "east") else 1]
                if abs(margin - target) > 0.01:
                    faults.append(f"the {side} margin is {margin:.2f} um, not {target}")
            ratio = die_width / die_height
            if abs(ratio - DIE_RATIO) > DIE_RATIO_TOLERANCE:
                faults.append(f"the die is {ratio:.3f}:1, not {DIE_RATIO}:1")
            detail = (f"channels {min(vertical):.2f} and {min(horizontal):.2f} um, margins "
                      f"{margins['west']:.2f}/{margins['east']:.2f}/{margins['north']:.2f} um, die {ratio:.3f}:1")
        else:
            faults.append("no 2x2 grid to measure")
            detail = ""
        report.check("channels", faults, detail)

    # halos and keep-outs in the placed design
    faults = []
    halo_x, halo_y = settings["macro_halo"]
    keepouts = [(name, grow(box_of(c, macros), halo_x, halo_y)) for name, c in srams.items()]
    if level == "ete_top":
        part_x, part_y = settings["partition_halo"]
        keepouts += [(name, grow(box_of(c, macros), part_x, part_y)) for name, c in partitions.items()]
    cells = [(name, c) for name, c in components.items() if macros[c["master"]]["class"] != "BLOCK"]
    for name, component in cells:
        box = box_of(component, macros)
        for block, keepout in keepouts:
            if overlaps(box, keepout):
                faults.append(f"{name} stands in the halo of {block}")
                break
    if level == "ete_top":
        band_top = min((box_of(c, macros)[1] for c in partitions.values()), default=die[3])
        if not any(b["placement"] and b["box"][1] <= band_top + 0.01 and b["box"][3] >= core[3] - 0.01
                   for b in placed["blockages"]):
            faults.append("no placement blockage covers the channels and margins")
        for name, component in cells:
            box = box_of(component, macros)
            if box[1] >= band_top - 0.01 and not re.match(r"sg13g2_(buf|inv)_", component["master"]):
                faults.append(f"{name} ({component['master']}) stands above the band")
    report.check("keepouts", faults, f"{len(cells)} cells clear of {len(keepouts)} halos")

    # pin sides
    faults = []
    pins = placed["pins"]
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    supply_pins = {n: p for n, p in pins.items() if p["use"] in ("POWER", "GROUND")}
    edges = {name: pin_edge(pin["shapes"], die) for name, pin in signal_pins.items()}
    for name, pin in signal_pins.items():
        if not pin["shapes"]:
            faults.append(f"{name} has no pin shape")
    if level == "ete_part":
        for name, sides in edges.items():
            if sides != {"south"}:
                faults.append(f"{name} is on the {'/'.join(sorted(sides))} edge, not south")
        middle = die[0] + die_width / 2
        for name in signal_pins:
            if not signal_pins[name]["shapes"]:
                continue
            x, _ = centre(signal_pins[name]["shapes"])
            if name.startswith("hit_") and x >= middle:
                faults.append(f"{name} is not in the west half")
            if (name.startswith("res_") or name.startswith("scan_") or name == "rst_n") and x <= middle:
                faults.append(f"{name} is not in the east half")
            if name == "clk" and abs(x - middle) > 0.05 * die_width:
                faults.append(f"clk is {x - middle:+.1f} um off the middle of the south edge")
        supply_layer = limits["routing"]["top_supply_layer"]
        for name, pin in supply_pins.items():
            if {layer for layer, _ in pin["shapes"]} != {supply_layer}:
                faults.append(f"supply pin {name} is not on {supply_layer}")
    else:
        west = [n for n in signal_pins if re.match(r"link\d_", n)] + ["core_rst_n"]
        east = [n for n in signal_pins if n.startswith("rec_")] + ["up_clk", "up_rst_n"]
        south = [n for n in signal_pins if n.startswith("scan_")]
        for group, side in ((west, "west"), (east, "east"), (south, "south")):
            for name in group:
                if name not in edges:
                    faults.append(f"{name} has no pin")
                elif edges[name] != {side}:
                    faults.append(f"{name} is on the {'/'.join(sorted(edges[name]))} edge, not {side}")
        if "core_clk" not in signal_pins:
            faults.append("core_clk has no pin")
        else:
            x, y = centre(signal_pins["core_clk"]["shapes"])
            if not (edges["core_clk"] <= {"south", "west"} and x - die[0] <= settings["die_margin"][0]
                    and y - die[1] <= settings["die_margin"][1] or edges["core_clk"] == {"south"}
                    and x - die[0] <= settings["die_margin"][0]):
                faults.append(f"core_clk at ({x:.1f}, {y:.1f}) is not at the south-west corner")
        spans = []
        for link in range(4):
            data = [centre(signal_pins[n]["shapes"])[1] for n in bits(signal_pins, rf"link{link}_data\[\d+\]")]
            valid = signal_pins.get(f"link{link}_valid")
            if len(data) != 20 or not valid:
                faults.append(f"link {link} has {len(data)} data pins and {'a' if valid else 'no'} valid pin")
            if not data or not valid:
                continue
            valid_y = centre(valid["shapes"])[1]
            pitch = settings["side_pin_pitch"]
            if not (min(data) - 1.5 * pitch <= valid_y <= max(data) + 1.5 * pitch):
                faults.append(f"link{link}_valid is not beside its data")
            spans.append((link, min(data + [valid_y]), max(data + [valid_y])))
        for (link, low, high), (next_link, next_low, _) in zip(spans, spans[1:]):
            if high >= next_low:
                faults.append(f"link {link} is not south of link {next_link}")
        supply_layer = limits["routing"]["top_supply_layer"]
        for name, pin in supply_pins.items():
            sides = pin_edge(pin["shapes"], die)
            if not sides <= {"west", "east"}:
                faults.append(f"supply pin {name} is not only at the west and east edges")
            if {layer for layer, _ in pin["shapes"]} != {supply_layer}:
                faults.append(f"supply pin {name} is not on {supply_layer}")
    report.check("pins", faults, f"{len(signal_pins)} signal and {len(supply_pins)} supply pins")

    # routing layers of pins and wires
    faults = []
    top = LAYERS.index(settings["max_layer"])
    for name, pin in signal_pins.items():
        for layer, _ in pin["shapes"]:
            if layer not in LAYERS or LAYERS.index(layer) > top:
                faults.append(f"pin {name} is on {layer}")
    supply_nets = {p["net"] for p in supply_pins.values()}
    for net, layer in placed["wires"]:
        if net not in supply_nets and layer in LAYERS and LAYERS.index(layer) > top:
            faults.append(f"net {net} is routed on {layer}")
    report.check("layers", faults, f"signals up to {settings['max_layer']}")

    check_chains(report, level, settings, macros, placed)
    return report


def check_chains(report, level, settings, macros, placed):
    netlist = Netlist(placed, macros)
    clock_ports = dict(zip(settings["clock_ports"][0::2], settings["clock_ports"][1::2]))
    port_clock = {port: clock for clock, port in clock_ports.items()}
    clocks = settings["scan_clocks"] if isinstance(settings["scan_clocks"], list) else [settings["scan_clocks"]]
    first = int(settings["scan_first"])
    # spare flops are placed after stitching and belong to no chain
    flops = {n for n, c in placed["components"].items() if SCAN_FLOP.match(c["master"]) and not n.startswith("spare_")}

    domain = {}
    for flop in flops:
        net = netlist.net_of.get((flop, "CLK"))
        source = netlist.source_port(net, CLOCK_THROUGH) if net else None
        domain[flop] = port_clock.get(source) if isinstance(source, str) else None

    def first_stage(flop):
        # D from a register of another clock, or held at a constant as in a reset synchronizer
        if fnmatch.fnmatchcase(flop, settings["sync_first_stage"]):
            return True
        net = netlist.net_of.get((flop, "D"))
        if net is None:
            return False
        driver = netlist.driver(net)
        if driver and driver[0] != "PIN":
            master = netlist.master(driver[0])
            if master.startswith("sg13g2_tie"):
                return True
            if SCAN_FLOP.match(master) and domain.get(driver[0]) != domain.get(flop):
                return True
        return False

    faults = []
    chains = {}
    for offset, clock in enumerate(clocks):
        bit = first + offset
        start = placed["pins"].get(f"scan_in[{bit}]")
        end = f"scan_out[{bit}]"
        if not start or end not in placed["pins"]:
            faults.append(f"chain {bit} has no scan_in or scan_out pin")
            continue
        members = []
        net = start["net"]
        while True:
            loads = netlist.scan_loads(net)
            stages = [load for load in loads if load[0] != "PIN"]
            if not stages and ("PIN", end) in loads:
                break
            if len(stages) != 1:
                faults.append(f"chain {bit} forks or stops after {len(members)} flops ({len(stages)} next stages)")
                break
            inst = stages[0][0]
            if inst in members or len(members) > len(flops):
                faults.append(f"chain {bit} loops at {inst}")
                break
            members.append(inst)
            net = netlist.net_of.get((inst, "Q"))
            if net is None:
                faults.append(f"chain {bit} stops at {inst}, whose Q drives nothing")
                break
        chains[bit] = members
        mixed = sorted({str(domain.get(m)) for m in members} - {clock})
        if mixed:
            faults.append(f"chain {bit} on {clock} holds flops of {', '.join(mixed)}")
        if members and first_stage(members[-1]):
            faults.append(f"chain {bit} ends on the synchronizer first stage {members[-1]}")

    if len(chains) != len(clocks):
        faults.append(f"{len(chains)} chains traced, expected {len(clocks)}")
    seen = [m for members in chains.values() for m in members]
    if len(seen) != len(set(seen)):
        faults.append("a flop is on more than one chain")
    missing = flops - set(seen)
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    for clock in set(clocks):
        lengths = [len(chains.get(first + k, [])) for k, c in enumerate(clocks) if c == clock]
        if lengths and max(lengths) - min(lengths) > 1:
            faults.append(f"chains on {clock} are not balanced: {lengths}")
    lengths = ", ".join(f"{bit}: {len(m)}" for bit, m in sorted(chains.items()))
    report.check("chains", faults, f"{len(chains)} chains ({lengths}), {len(seen)} of {len(flops)} scan flops")


if __name__ == "__main__":
    sys.exit(main())
