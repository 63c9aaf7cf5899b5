#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SECTIONS = {
    "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES",
    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES",
}
# lines outside the sections that routing may change
ROUTING_HEADER = ("#", "GCELLGRID")


class DefError(Exception):
    pass


class Statement:
    def __init__(self, first):
        self.first = first
        self.last = first
        self.words = []

    @property
    def name(self):
        return self.words[1]


def split_words(line, path, number):
    words = re.findall(r'"[^"]*"|[^\s"]+', line)
    if line.count('"') % 2:
        raise DefError(f"{path}:{number}: unclosed quote")
    return words


# the lines of a DEF with each section's statements; every statement must end its own line
def read_def(path):
    lines = Path(path).read_text().splitlines(keepends=True)
    sections = {}
    header = []
    section = None
    statement = None
    for index, line in enumerate(lines):
        number = index + 1
        words = split_words(line, path, number)
        if section is None:
            match = re.match(r"\s*([A-Z]+)\s+(\d+)\s*;\s*$", line)
            if match and match.group(1) in SECTIONS:
                section = match.group(1)
                if section in sections:
                    raise DefError(f"{path}:{number}: second {section} section")
                sections[section] = {"count": int(match.group(2)), "first": index, "statements": []}
            elif words:
                header.append((index, words))
            continue
        if statement is None:
            if words == ["END", section]:
                found = len(sections[section]["statements"])
                if found != sections[section]["count"]:
                    raise DefError(f"{path}:{number}: {section} holds {found} statements, not {sections[section]['count']}")
                sections[section]["last"] = index
                section = None
                continue
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "-":
                raise DefError(f"{path}:{number}: {section} statement without '-': {line.strip()[:80]}")
            statement = Statement(index)
        if ";" in words[:-1]:
            raise DefError(f"{path}:{number}: a statement ends inside the line")
        statement.words.extend(words)
        if words and words[-1] == ";":
            if len(statement.words) < 3:
                raise DefError(f"{path}:{number}: {section} statement without a name")
            statement.last = index
            sections[section]["statements"].append(statement)
            statement = None
    if section is not None:
        raise DefError(f"{path}: {section} section has no END")
    if "NETS" not in sections:
        raise DefError(f"{path}: no NETS section")
    return lines, header, sections


def by_name(section, path):
    found = {}
    for statement in section["statements"]:
        if statement.name in found:
            raise DefError(f"{path}: {statement.name} appears twice")
        found[statement.name] = statement
    return found


# the pins of a net, before its first option
def connections(words):
    end = words.index("+") if "+" in words else len(words) - 1
    return words[2:end]


def wired(words):
    return any(words[k] == "+" and words[k + 1] in ("ROUTED", "FIXED", "COVER") for k in range(len(words) - 1))


def read_nets(path):
    """The ECO's nets, each with its kind: new, tie, gain, both or lose."""
    nets = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) < 2 or words[1] not in ("new", "tie", "gain", "both", "lose"):
            raise DefError(f"{path}: unread line: {line}")
        nets[words[0]] = words[1]
    if not nets:
        raise DefError(f"{path} names no net")
    return nets


def read_lists(path):
    return [words for words in (line.split() for line in Path(path).read_text().splitlines()) if words]


# the wiring of a net as (line index, element words); the router writes one element a line
def elements(lines, statement):
    found = []
    for index in range(statement.first, statement.last + 1):
        words = split_words(lines[index], "", index + 1)
        if words and words[0] == "+" and len(words) > 1 and words[1] in ("ROUTED", "FIXED"):
            found.append((index, words[2:]))
        elif words and words[0] == "NEW":
            found.append((index, words[1:]))
    return found


def element_points(words):
    """Layer, points with '*' resolved, and the via or RECT after them."""
    layer = words[0]
    points = []
    rest = []
    index = 1
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")" and not rest:
            x, y = words[index + 1], words[index + 2]
            previous = points[-1] if points else (None, None)
            points.append((int(previous[0] if x == "*" else x), int(previous[1] if y == "*" else y)))
            index += 4
        else:
            rest.append(words[index])
            index += 1
    return layer, points, [word for word in rest if word != ";"]


def element_matches(words, cut):
    layer, points, rest = element_points(words)
    if cut[1] == "via":
        via, x, y = cut[2], int(cut[3]), int(cut[4])
        return len(points) == 1 and rest == [via] and points[0] == (x, y)
    box_layer, x1, y1, x2, y2 = cut[2], *map(int, cut[3:7])
    if layer != box_layer:
        return False
    if len(points) == 1 and len(rest) == 6 and rest[0] == "RECT":
        dx1, dy1, dx2, dy2 = int(rest[2]), int(rest[3]), int(rest[4]), int(rest[5])
        x, y = points[0]
        return (x + dx1, y + dy1, x + dx2, y + dy2) == (x1, y1, x2, y2)
    if len(points) != 2 or rest:
        return False
    half = min(x2 - x1, y2 - y1) // 2
    (ax, ay), (bx, by) = points
    return (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half) == (x1, y1, x2, y2)


def cut_entry(lines, statement, cuts, name, faults):
    """The net's lines with the cut elements taken off."""
    found = elements(lines, statement)
    drop = set()
    patches = [cut for cut in cuts if cut[1] == "patch"]
    cuts = [cut for cut in cuts if cut[1] != "patch"]
    for cut in cuts:
        matches = [index for index, words in found if element_matches(words, cut)]
        if len(matches) != 1:
            faults.append(f"cut net {name}: {' '.join(cut[1:])} matches {len(matches)} elements")
        drop.update(matches)
    kept = [index for index, words in found if index not in drop]
    if not kept:
        faults.append(f"cut net {name}: no wiring left")
        return []
    output = []
    first_element = found[0][0]
    for index in range(statement.first, statement.last + 1):
        if index in drop:
            continue
        line = lines[index]
        if index >= first_element and index == kept[0] and first_element in drop:
            line = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", line)
        output.append(line)
    if statement.last in drop:
        output[-1] = output[-1].rstrip("\n").rstrip() + " ;\n"
    # metal that the cut left below its minimum area gets a patch
    if patches:
        output[-1] = output[-1].rstrip("\n").rstrip().rstrip(";").rstrip() + "\n"
        for number, patch in enumerate(patches):
            layer, x1, y1, x2, y2 = patch[2], *map(int, patch[3:7])
            end = " ;" if number == len(patches) - 1 else ""
            output.append(f"      NEW {layer} ( {x1} {y1} ) RECT ( 0 0 {x2 - x1} {y2 - y1} ){end}\n")
    return output


def compare(label, before, after, faults, limit=5):
    if before == after:
        return
    missing = [name for name in before if name not in after]
    extra = [name for name in after if name not in before]
    changed = [name for name in before if name in after and before[name] != after[name]]
    for kind, names in (("missing", missing), ("added", extra), ("changed", changed)):
        if names:
            shown = " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")
            faults.append(f"{label}: {len(names)} {kind}: {shown}")


def splice(input_path, routed_path, kinds, cut_list):
    input_lines, input_header, input_sections = read_def(input_path)
    routed_lines, routed_header, routed_sections = read_def(routed_path)
    faults = []
    cuts = {}
    for words in cut_list:
        cuts.setdefault(words[0], []).append(words)

    # header, sections and every held net as in the input
    header = [words for index, words in input_header if not words[0].startswith(ROUTING_HEADER)]
    if header != [words for index, words in routed_header if not words[0].startswith(ROUTING_HEADER)]:
        faults.append("header: die, rows or tracks differ")
    for section in sorted(set(input_sections) | set(routed_sections)):
        if section in ("NETS", "VIAS"):
            continue
        before = input_sections.get(section, {"statements": []})["statements"]
        after = routed_sections.get(section, {"statements": []})["statements"]
        if section in ("COMPONENTS", "PINS", "SPECIALNETS"):
            compare(section, {s.name: s.words for s in before}, {s.name: s.words for s in after}, faults)
        elif [s.words for s in before] != [s.words for s in after]:
            faults.append(f"{section}: statements differ")

    input_nets = by_name(input_sections["NETS"], input_path)
    routed_nets = by_name(routed_sections["NETS"], routed_path)
    for name in kinds:
        if name not in input_nets or name not in routed_nets:
            raise DefError(f"net {name} is missing from {input_path if name not in input_nets else routed_path}")
    # every net but those that lost pins alone was routed whole
    for name, kind in kinds.items():
        if kind == "lose" and name not in cuts:
            faults.append(f"net {name} lost pins but has no cut")
    routed_whole = [name for name, kind in kinds.items() if kind != "lose"]
    changed = set(routed_whole)
    compare("held nets", {n: s.words for n, s in input_nets.items() if n not in changed},
            {n: s.words for n, s in routed_nets.items() if n not in changed}, faults)

    # nets routed whole keep their pins and have wires
    for name in routed_whole:
        if connections(input_nets[name].words) != connections(routed_nets[name].words):
            faults.append(f"routed net {name}: pins differ from the input")
        if not wired(routed_nets[name].words) and connections(routed_nets[name].words).count("(") > 1:
            faults.append(f"routed net {name}: no wiring")

    # vias that the router defined for the routed nets
    input_vias = by_name(input_sections.get("VIAS", {"statements": []}), input_path)
    routed_vias = by_name(routed_sections.get("VIAS", {"statements": []}), routed_path)
    used = {word for name in routed_whole for word in routed_nets[name].words}
    added = []
    for name, via in routed_vias.items():
        if name in input_vias:
            if input_vias[name].words != via.words:
                faults.append(f"via {name}: definition differs from the input")
        elif name in used:
            added.append(via)

    replace = {}
    for name in routed_whole:
        statement = routed_nets[name]
        replace[input_nets[name].first] = (input_nets[name].last, routed_lines[statement.first:statement.last + 1])
    for name, kind in kinds.items():
        if kind == "lose" and name in cuts:
            statement = input_nets[name]
            replace[statement.first] = (statement.last, cut_entry(input_lines, statement, cuts[name], name, faults))
    if faults:
        return None, faults, 0

    output = []
    index = 0
    while index < len(input_lines):
        if index in replace:
            last, lines = replace[index]
            output.extend(lines)
            index = last + 1
            continue
        output.append(input_lines[index])
        index += 1
    if added:
        text = "".join(output)
        definitions = "".join("".join(routed_lines[v.first:v.last + 1]) for v in added)
        if "VIAS" in input_sections:
            count = input_sections["VIAS"]["count"]
            text = re.sub(r"^VIAS \d+ ;\n(.*?)^END VIAS\n",
                          lambda m: f"VIAS {count + len(added)} ;\n{m.group(1)}{definitions}END VIAS\n",
                          text, count=1, flags=re.M | re.S)
        else:
            text = re.sub(r"^(COMPONENTS \d+ ;)", lambda m: f"VIAS {len(added)} ;\n{definitions}END VIAS\n{m.group(1)}",
                          text, count=1, flags=re.M)
        output = [text]
    return "".join(output), faults, len(added)


def main():
    parser = argparse.ArgumentParser(description="Replaces the listed nets' wiring with the routed design's and checks the rest.")
    parser.add_argument("--input", required=True, help="DEF with the listed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="the ECO's nets, a line each: NAME KIND [PINS]")
    parser.add_argument("--cuts", required=True, help="the shapes taken off nets that lost pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        kinds = read_nets(args.nets)
        text, faults, vias = splice(args.input, args.routed, kinds, read_lists(args.cuts))
    except (DefError, OSError, ValueError) as error:
        print(f"eco_splice: ERROR {error}")
        return 2
    if faults:
        for fault in faults:
            print(f"eco_splice: FAIL {fault}")
        print(f"eco_splice: FAIL {len(faults)} differences from {args.input}, nothing written")
        return 1
    Path(args.out).write_text(text)
    print(f"eco_splice: PASS {len(kinds)} nets spliced from {args.routed}, {vias} vias added, "
          f"every other net, special net, component and pin as in {args.input}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
