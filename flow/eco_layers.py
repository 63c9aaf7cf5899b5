#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

from eco_splice import DefError, read_def, read_nets

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
# net options without shapes, each with the words that follow it up to the next '+'
PLAIN_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ESTCAP", "PATTERN", "ORIGINAL",
                 "FIXEDBUMP", "FREQUENCY", "XTALK", "SHIELDNET", "VOLTAGE"}


# routing and cut layers in order, and each via's layers {name: (bottom, cut, top)}
def read_lef(paths):
    layers = {}
    vias = {}
    for path in paths:
        block = None
        via = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "LAYER" and block is None and via is None and len(words) == 2:
                block = words[1]
            elif keyword == "TYPE" and block is not None:
                layers[block] = words[1].upper()
            elif keyword == "END" and len(words) == 2 and words[1] == block:
                block = None
            elif keyword == "VIA" and len(words) >= 2 and block is None:
                via = (words[1], [])
            elif keyword == "LAYER" and via is not None:
                via[1].append(words[1])
            elif keyword == "END" and via is not None and len(words) == 2 and words[1] == via[0]:
                vias[via[0]] = via[1]
                via = None
    order = [name for name, kind in layers.items() if kind in ("ROUTING", "CUT")]
    return order, layers, vias


def via_layers(name, layer_names, kinds):
    layer_names = list(dict.fromkeys(layer_names))
    cuts = [layer for layer in layer_names if kinds.get(layer) == "CUT"]
    metals = [layer for layer in layer_names if kinds.get(layer) == "ROUTING"]
    if len(cuts) != 1 or len(metals) != 2:
        raise DefError(f"via {name}: layers {layer_names} are not one cut between two metals")
    return metals[0], cuts[0], metals[1]


def def_vias(section, kinds):
    vias = {}
    for statement in section["statements"] if section else []:
        words = statement.words
        if "LAYERS" in words:
            at = words.index("LAYERS")
            names = words[at + 1:at + 4]
        else:
            names = [words[k + 1] for k in range(len(words) - 1) if words[k] in ("RECT", "POLYGON")]
        vias[statement.name] = names
    return {name: via_layers(name, names, kinds) for name, names in vias.items()}


class Reader:
    def __init__(self, words, label):
        self.words = words
        self.at = 0
        self.label = label

    def peek(self, ahead=0):
        if self.at + ahead >= len(self.words):
            raise DefError(f"{self.label}: statement ends early")
        return self.words[self.at + ahead]

    def take(self):
        word = self.peek()
        self.at += 1
        return word

    def expect(self, word):
        if self.take() != word:
            raise DefError(f"{self.label}: '{word}' expected at word {self.at}")

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise DefError(f"{self.label}: number expected, got '{word}'")

    def point(self, last):
        self.expect("(")
        x = self.take()
        y = self.take()
        x = last[0] if x == "*" and last else int(x)
        y = last[1] if y == "*" and last else int(y)
        extension = None
        if self.peek() != ")":
            extension = self.number()
        self.expect(")")
        return x, y, extension

    def at_option_end(self):
        return self.peek() in ("+", ";")


def segment(layer, first, second, attributes):
    ends = tuple(sorted([first, second], key=lambda p: (p[0], p[1], -1 if p[2] is None else p[2])))
    return ("wire", layer, ends, attributes)


# shapes of one net as (kind, layer or via, ...) keys, from its NETS or SPECIALNETS statement
def net_shapes(words, special, vias, label):
    reader = Reader(words, label)
    reader.at = 2
    shapes = []
    while reader.peek() != "+" and reader.peek() != ";":
        reader.take()
    while reader.peek() != ";":
        reader.expect("+")
        option = reader.take()
        if option in WIRING:
            if option == "SHIELD":
                reader.take()
            read_wiring(reader, special, vias, shapes)
        elif special and option == "RECT":
            mask = read_mask_option(reader)
            layer = reader.take()
            mask = read_mask_option(reader) or mask
            first = reader.point(None)
            second = reader.point(first)
            shapes.append(("rect", layer, first[:2] + second[:2], mask))
        elif special and option == "POLYGON":
            layer = reader.take()
            mask = read_mask_option(reader)
            points = []
            while reader.peek() == "(":
                points.append(reader.point(points[-1] if points else None)[:2])
            shapes.append(("rect", layer, tuple(points), mask))
        elif special and option == "VIA":
            name = reader.take()
            orient = reader.take() if reader.peek() in ORIENTS else "N"
            while reader.peek() == "(":
                x, y, _ = reader.point(None)
                shapes.append(("via", name, (x, y), orient, None))
        elif option in PLAIN_OPTIONS:
            while not reader.at_option_end():
                reader.take()
        else:
            raise DefError(f"{label}: option '+ {option}' is not read")
    return shapes


def read_mask_option(reader):
    if reader.peek() == "+" and reader.peek(1) == "MASK":
        reader.take()
        reader.take()
        return reader.take()
    return None


def read_wiring(reader, special, vias, shapes):
    while True:
        layer = reader.take()
        attributes = []
        if special:
            attributes.append(reader.number())
        last = None
        mask = None
        while True:
            word = reader.peek()
            if word == "+" and special and reader.peek(1) in ("SHAPE", "STYLE", "MASK"):
                reader.take()
                attributes.append(reader.take() + " " + reader.take())
            elif word in ("TAPER",) and not special:
                attributes.append(reader.take())
            elif word in ("TAPERRULE", "STYLE") and not special:
                attributes.append(reader.take() + " " + reader.take())
            elif word == "(":
                point = reader.point(last)
                if last is not None:
                    shapes.append(segment(layer, last, point, tuple(attributes) + (mask,)))
                last = point
                mask = None
            elif word == "MASK":
                reader.take()
                mask = reader.take()
            elif word == "RECT" and not special:
                reader.take()
                reader.expect("(")
                box = [reader.number() for _ in range(4)]
                reader.expect(")")
                if last is None:
                    raise DefError(f"{reader.label}: RECT before any point")
                shapes.append(("rect", layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]), mask))
                mask = None
            elif word == "VIRTUAL" and not special:
                reader.take()
                last = reader.point(last)
            elif word in ("NEW", "+", ";"):
                break
            else:
                name = reader.take()
                if name not in vias:
                    raise DefError(f"{reader.label}: via '{name}' is defined neither in the DEF nor in the LEF")
                if last is None:
                    raise DefError(f"{reader.label}: via {name} before any point")
                orient = reader.take() if reader.peek() in ORIENTS else "N"
                steps = (1, 1, 0, 0)
                if reader.peek() == "DO":
                    reader.take()
                    columns = reader.number()
                    reader.expect("BY")
                    rows = reader.number()
                    reader.expect("STEP")
                    steps = (columns, rows, reader.number(), reader.number())
                for column in range(steps[0]):
                    for row in range(steps[1]):
                        shapes.append(("via", name, (last[0] + column * steps[2], last[1] + row * steps[3]), orient, mask))
                mask = None
                bottom, cut, top = vias[name]
                layer = top if layer == bottom else bottom
        if reader.peek() != "NEW":
            return
        reader.take()


def layer_counts(shapes, vias):
    counts = Counter()
    for shape, count in shapes.items():
        counts[vias[shape[1]][1] if shape[0] == "via" else shape[1]] += count
    return counts


def design_shapes(path, lef_vias, kinds):
    lines, header, sections = read_def(path)
    vias = dict(lef_vias)
    vias.update(def_vias(sections.get("VIAS"), kinds))
    nets = {}
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for statement in sections.get(section, {"statements": []})["statements"]:
            label = f"{path}:{statement.first + 1} {statement.name}"
            key = ("special " if special else "") + statement.name
            if key in nets:
                raise DefError(f"{label}: net appears twice")
            nets[key] = (statement.words, special, label)
    return nets, vias


def main():
    parser = argparse.ArgumentParser(description="Counts wire and via shapes added and removed on each layer between two DEFs.")
    parser.add_argument("before", help="DEF of the released layout")
    parser.add_argument("after", help="DEF of the ECO")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF with the layers and vias")
    parser.add_argument("--allowed", help="comma-separated layers that may change; any other change fails")
    parser.add_argument("--nets", help="file with the nets whose wiring may change; any other fails")
    args = parser.parse_args()

    try:
        order, kinds, lef_via_layers = read_lef(args.lef)
        lef_vias = {name: via_layers(name, layers, kinds) for name, layers in lef_via_layers.items()
                    if any(kinds.get(layer) == "CUT" for layer in layers)}
        before, before_vias = design_shapes(args.before, lef_vias, kinds)
        after, after_vias = design_shapes(args.after, lef_vias, kinds)
        allowed_nets = set(list(read_nets(args.nets))) if args.nets else None
        totals = {"before": Counter(), "after": Counter(), "added": Counter(), "removed": Counter()}
        changed = []
        for key in sorted(set(before) | set(after)):
            old = before.get(key)
            new = after.get(key)
            if old and new and old[:2] == new[:2]:
                counts = layer_counts(Counter(net_shapes(old[0], old[1], before_vias, old[2])), before_vias)
                totals["before"].update(counts)
                totals["after"].update(counts)
                continue
            old_shapes = Counter(net_shapes(old[0], old[1], before_vias, old[2])) if old else Counter()
            new_shapes = Counter(net_shapes(new[0], new[1], after_vias, new[2])) if new else Counter()
            removed = old_shapes - new_shapes
            added = new_shapes - old_shapes
            totals["before"].update(layer_counts(old_shapes, before_vias))
            totals["after"].update(layer_counts(new_shapes, after_vias))
            totals["removed"].update(layer_counts(removed, before_vias))
            totals["added"].update(layer_counts(added, after_vias))
            if removed or added:
                changed.append(key)
    except (DefError, OSError) as error:
        print(f"eco_layers: ERROR {error}")
        return 2

    used = [layer for layer in order if any(totals[column][layer] for column in totals)]
    unknown = [layer for column in totals for layer in totals[column] if layer not in order]
    if unknown:
        print(f"eco_layers: ERROR layers not in the LEF: {sorted(set(unknown))}")
        return 2
    print(f"{'layer':<10} {'shapes':<6} {'before':>9} {'after':>9} {'added':>7} {'removed':>7}")
    for layer in used:
        kind = "vias" if kinds[layer] == "CUT" else "wires"
        print(f"{layer:<10} {kind:<6} {totals['before'][layer]:>9} {totals['after'][layer]:>9} "
              f"{totals['added'][layer]:>7} {totals['removed'][layer]:>7}")
    print(f"nets with changed wiring ({len(changed)}): {' '.join(changed) if changed else 'none'}")

    faults = []
    if args.allowed is not None:
        allowed = {layer.strip() for layer in args.allowed.split(",") if layer.strip()}
        for layer in used:
            if layer not in allowed and (totals["added"][layer] or totals["removed"][layer]):
                faults.append(f"{layer} changed: {totals['added'][layer]} added, {totals['removed'][layer]} removed")
    if allowed_nets is not None:
        others = [key for key in changed if key not in allowed_nets]
        if others:
            faults.append(f"{len(others)} nets outside {args.nets} changed: {' '.join(others[:10])}")
    for fault in faults:
        print(f"eco_layers: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
