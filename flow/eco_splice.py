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


def read_names(path):
    names = []
    for line in Path(path).read_text().splitlines():
        name = line.strip()
        if name and name not in names:
            names.append(name)
    if not names:
        raise DefError(f"{path} names no net")
    return names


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


def splice(input_path, routed_path, names):
    input_lines, input_header, input_sections = read_def(input_path)
    routed_lines, routed_header, routed_sections = read_def(routed_path)
    faults = []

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
    for name in names:
        if name not in input_nets or name not in routed_nets:
            raise DefError(f"net {name} is not in {input_path if name not in input_nets else routed_path}")
    held = set(names)
    compare("held nets", {n: s.words for n, s in input_nets.items() if n not in held},
            {n: s.words for n, s in routed_nets.items() if n not in held}, faults)

    # routed nets keep their pins and have wires
    for name in names:
        if connections(input_nets[name].words) != connections(routed_nets[name].words):
            faults.append(f"routed net {name}: pins differ from the input")
        if not wired(routed_nets[name].words):
            faults.append(f"routed net {name}: no wiring")

    # vias that the router defined for the routed nets
    input_vias = by_name(input_sections.get("VIAS", {"statements": []}), input_path)
    routed_vias = by_name(routed_sections.get("VIAS", {"statements": []}), routed_path)
    used = {word for name in names for word in routed_nets[name].words}
    added = []
    for name, via in routed_vias.items():
        if name in input_vias:
            if input_vias[name].words != via.words:
                faults.append(f"via {name}: definition differs from the input")
        elif name in used:
            added.append(via)

    if faults:
        return None, faults, 0

    replace = {input_nets[name].first: (input_nets[name].last, routed_nets[name]) for name in names}
    output = []
    index = 0
    while index < len(input_lines):
        if index in replace:
            last, statement = replace[index]
            output.extend(routed_lines[statement.first:statement.last + 1])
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
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        names = read_names(args.nets)
        text, faults, vias = splice(args.input, args.routed, names)
    except (DefError, OSError) as error:
        print(f"eco_splice: ERROR {error}")
        return 2
    if faults:
        for fault in faults:
            print(f"eco_splice: FAIL {fault}")
        print(f"eco_splice: FAIL {len(faults)} differences from {args.input}, nothing written")
        return 1
    Path(args.out).write_text(text)
    print(f"eco_splice: PASS {len(names)} nets spliced from {args.routed}, {vias} vias added, "
          f"every other net, special net, component and pin as in {args.input}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
