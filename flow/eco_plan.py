#!/usr/bin/env python3
"""Plans a metal-only functional ECO: the logic of a new netlist that the routed netlist lacks,
built from the routed netlist's spare cells.

The equivalence checker compares the two netlists register by register and gives the registers
whose next state changed, each with a counterexample. Both netlists are then simulated over
random patterns and those counterexamples, with registers, ports and macro pins shared by name.
For each changed register the plan looks for the input pin in the routed logic ahead of it at
which one new net gives the new function, builds that net from nets of the routed netlist and
the types that the spare groups hold, and moves the pin. The routed netlist with the plan
applied is compared again, and its counterexamples join the patterns until the two are equal.
The plan names nets and pins of the routed netlist, and abstract gates that the layout step
gives to spare instances by query.
"""

import argparse
import fnmatch
import itertools
import json
import os
import random
import subprocess
import re
import sys
from collections import defaultdict

# the types that the spare groups hold, with their pins, and the types in the order tried
SPARE_TYPES = {
    "inv": (["A"], "Y"),
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "a21oi": (["A1", "A2", "B1"], "Y"),
    "mux2": (["A0", "A1", "S"], "X"),
}


class NetlistError(Exception):
    pass


# liberty

def liberty_cells(paths):
    """Pin directions, output functions and flop next states of every cell in the files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "next_state": None, "sequential": False}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) in ("output", "inout"):
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", group_body(body, bus.end() - 1))
                if direction and direction.group(1) == "output":
                    cell["outputs"].setdefault(bus.group(1), None)
                elif direction:
                    cell["inputs"].append(bus.group(1))
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(", body):
                cell["sequential"] = True
                state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", body)
                if state:
                    cell["next_state"] = state.group(1)
            cells.setdefault(name, cell)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise NetlistError("unbalanced group in a Liberty file")


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"(\w+)\s*'", r"~\1", expression)
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    expression = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", expression)
    return expression


def truth_table(function, inputs):
    """The function as an integer of 2**k bits over its inputs in the order given."""
    size = 1 << len(inputs)
    mask = (1 << size) - 1
    values = {}
    for position, pin in enumerate(inputs):
        pattern = 0
        for row in range(size):
            if row >> position & 1:
                pattern |= 1 << row
        values[pin] = pattern
    values.update({"1": mask, "0": 0})
    expression = python_expression(function)
    expression = re.sub(r"\b([01])\b", r"_c\1", expression)
    values["_c1"], values["_c0"] = mask, 0
    return eval(expression, {"__builtins__": {}}, values) & mask


# netlists

def verilog_name(word):
    word = word.strip()
    if word.startswith("\\"):
        return word[1:].strip()
    return word


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if start is None:
        raise NetlistError("%s: no module %s" % (path, top))
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    header_end = body.index(";")
    body = body[header_end + 1:]
    netlist = {"inputs": set(), "outputs": set(), "instances": {}, "assigns": []}
    statements = split_statements(body)
    for statement in statements:
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            if keyword == "wire":
                continue
            ranges, names = declaration(words[1])
            for name in names:
                for bit in expand(name, ranges):
                    netlist["inputs" if keyword == "input" else "outputs"].add(bit)
        elif keyword == "assign":
            left, right = words[1].split("=", 1)
            netlist["assigns"].append((net_bit(left), net_bit(right)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if match is None:
                raise NetlistError("%s: unread statement: %s" % (path, statement[:120]))
            cell, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    items = [item for item in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1])]
                    for position, item in enumerate(reversed(items)):
                        pins["%s[%d]" % (pin.group(1), position)] = net_bit(item)
                elif value:
                    pins[pin.group(1)] = net_bit(value)
            netlist["instances"][verilog_name(name)] = (cell, pins)
    return netlist


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    return statements


def declaration(text):
    match = re.match(r"\s*(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", text, re.S)
    ranges = None
    if match.group(1):
        ranges = (int(match.group(2)), int(match.group(3)))
    names = [verilog_name(name) for name in re.split(r",", match.group(4)) if name.strip()]
    return ranges, names


def expand(name, ranges):
    if ranges is None:
        return [name]
    high, low = ranges
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def net_bit(text):
    text = text.strip()
    constant = re.fullmatch(r"1'b([01])", text)
    if constant:
        return "const" + constant.group(1)
    if text.startswith("\\"):
        return verilog_name(text)
    return re.sub(r"\s+", "", text)


# structure

class Design:
    """One flat netlist: drivers and loads of every net, by cell and pin."""

    def __init__(self, netlist, cells, label):
        self.label = label
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for left, right in netlist["assigns"]:
            self.alias[left] = right
        for name, (cell, pins) in netlist["instances"].items():
            library = cells.get(cell)
            for pin, net in pins.items():
                net = self.resolve(net)
                if library is not None and pin in library["outputs"]:
                    self.driver[net] = (name, pin)
                elif library is None and self.macro_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    macro_outputs = {}

    def macro_output(self, cell, pin):
        outputs = self.macro_outputs.get(cell)
        if outputs is None:
            raise NetlistError("%s: cell %s has no Liberty view" % (self.label, cell))
        return pin in outputs or pin.split("[")[0] in outputs

    def cell_of(self, instance):
        return self.netlist["instances"][instance][0]

    def pins_of(self, instance):
        return self.netlist["instances"][instance][1]


class Simulator:
    """Values of every net over many input patterns at once, one bit a pattern.

    Registers, ports and macro outputs are the inputs, shared by name between the designs.
    Random patterns are joined by the counterexamples of the netlist comparison, so that a
    change that only a rare condition shows (a write to one address) still tells nets apart.
    """

    def __init__(self, cells, patterns, fixed, seed):
        self.cells = cells
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.fixed = fixed
        self.random = random.Random(seed)
        self.variables = {}
        self.compiled = {}

    def variable(self, name):
        if name not in self.variables:
            value = self.random.getrandbits(self.patterns)
            for (block, width), assignment in self.fixed:
                if name in assignment:
                    field = ((1 << width) - 1) << block
                    value = (value & ~field) | (field if assignment[name] else 0)
            self.variables[name] = value
        return self.variables[name]

    def kind(self, cell, pin):
        """('opaque',), ('constant', bit) or ('logic', inputs, code, table) for a cell output."""
        key = (cell, pin)
        if key not in self.compiled:
            library = self.cells[cell]
            function = library["outputs"][pin]
            if function is None or library["sequential"]:
                self.compiled[key] = ("opaque",)
            else:
                inputs = [name for name in library["inputs"] if re.search(r"\b%s\b" % re.escape(name), function)]
                table = truth_table(function, inputs)
                if not inputs:
                    self.compiled[key] = ("constant", table & 1)
                else:
                    expression = re.sub(r"\b([01])\b", r"_c\1", python_expression(function))
                    code = compile(expression.strip(), cell, "eval")
                    self.compiled[key] = ("logic", inputs, code, table)
        return self.compiled[key]

    def run(self, design):
        """Every net's value; a loop of logic stops the run."""
        values = {}
        for net in list(design.driver) + list(design.loads) + sorted(design.netlist["inputs"]):
            if net not in values:
                self.evaluate(design, net, values)
        return values

    def source(self, design, net, values):
        """The value of a net if it needs no other net, else the nets that it waits for."""
        if net in ("const0", "const1"):
            return (self.mask if net == "const1" else 0), None
        if net in design.netlist["inputs"]:
            return self.variable("port:" + net), None
        if net not in design.driver:
            return self.variable("undriven:%s:%s" % (design.label, net)), None
        instance, pin = design.driver[net]
        cell, pins = design.netlist["instances"][instance]
        if cell not in self.cells:
            return self.variable("pin:%s/%s" % (instance, pin)), None
        if self.cells[cell]["sequential"]:
            if pin == "Q":
                return self.variable("reg:" + instance), None
            if pin == "Q_N":
                return self.variable("reg:" + instance) ^ self.mask, None
            return self.variable("pin:%s/%s" % (instance, pin)), None
        kind = self.kind(cell, pin)
        if kind[0] == "opaque":
            return self.variable("pin:%s/%s" % (instance, pin)), None
        if kind[0] == "constant":
            return (self.mask if kind[1] else 0), None
        sources = [design.resolve(pins.get(name, "const0")) for name in kind[1]]
        pending = [item for item in sources if item not in values]
        if pending:
            return None, pending
        scope = {name: values[item] for name, item in zip(kind[1], sources)}
        scope["_c1"], scope["_c0"] = self.mask, 0
        return eval(kind[2], {"__builtins__": {}}, scope) & self.mask, None

    def evaluate(self, design, net, values):
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                visiting.discard(current)
                continue
            value, pending = self.source(design, current, values)
            if pending:
                if current in visiting:
                    raise NetlistError("%s: a loop of logic through net %s" % (design.label, current))
                visiting.add(current)
                for item in pending:
                    if item in visiting:
                        raise NetlistError("%s: a loop of logic through net %s" % (design.label, item))
                    stack.append(item)
                continue
            values[current] = value
            visiting.discard(current)
            stack.pop()


# the patch

class Planner:
    def __init__(self, routed, new, simulator, routed_values, new_values, prefix):
        self.routed = routed
        self.new = new
        self.simulator = simulator
        self.routed_values = routed_values
        self.new_values = new_values
        self.prefix = prefix
        self.mask = simulator.mask
        self.by_value = defaultdict(list)
        for net, value in routed_values.items():
            self.by_value[value].append(net)
        self.built = {}
        self.gates = []
        self.rewires = []
        self.net_count = 0

    upper = set()

    def existing(self, value):
        """A routed net with these values: one that no spare drives, then one without wires on the
        held layers, whose pins can change in the lower layers alone."""
        candidates = [net for net in self.by_value.get(value, [])
                      if not self.routed.driver.get(net, ("", ""))[0].startswith("spare_")]
        if not candidates:
            return None
        return sorted(candidates, key=lambda net: (net in ("const0", "const1"), net in self.upper, len(net), net))[0]

    def new_net(self):
        self.net_count += 1
        return "%s_%d" % (self.prefix, self.net_count)

    def rectify(self, new_net, routed_net, loads):
        """Makes the routed loads read the new net's function, at the cheapest pin of its cone."""
        value = self.new_values[new_net]
        if value == self.routed_values[routed_net]:
            return
        existing = self.existing(value)
        if existing is not None:
            for instance, pin in loads:
                self.rewires.append((instance, pin, existing))
            return
        options = []
        for instance, pin in self.cone_pins(routed_net):
            option = self.pin_option(instance, pin, routed_net, value)
            if option is not None:
                options.append(option)
        state = self.snapshot()
        self.build(new_net)
        whole = len(self.gates) - len(state[0])
        self.restore(state)
        options.sort(key=lambda option: (option[0], option[1]))
        if options and options[0][0] <= whole:
            cost, depth, instance, pin, realize = options[0]
            self.rewires.append((instance, pin, realize()))
            return
        built = self.build(new_net)
        for instance, pin in loads:
            self.rewires.append((instance, pin, built))

    def snapshot(self):
        return (list(self.gates), self.net_count, dict(self.built),
                {value: list(nets) for value, nets in self.by_value.items() if any(net.startswith(self.prefix) for net in nets)})

    def restore(self, state):
        self.gates, self.net_count, self.built, touched = list(state[0]), state[1], dict(state[2]), state[3]
        for value in list(self.by_value):
            nets = [net for net in self.by_value[value] if not net.startswith(self.prefix + "_")]
            nets += [net for net in touched.get(value, []) if net.startswith(self.prefix + "_")]
            self.by_value[value] = nets

    def cone_pins(self, net, depth=4):
        """Input pins of the logic behind a net, nearest first, buffers looked through."""
        pins = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, level = frontier.pop(0)
            source, chain, buffers = self.through_buffers(current)
            if source in seen or source not in self.routed.driver:
                continue
            seen.add(source)
            instance, pin = self.routed.driver[source]
            cell = self.routed.cell_of(instance)
            if cell not in self.simulator.cells:
                continue
            kind = self.simulator.kind(cell, pin)
            if kind[0] != "logic" or instance.startswith("spare_"):
                continue
            if any(len(self.routed.loads.get(item, [])) > 1 for item in chain[:-1]):
                continue
            for name in kind[1]:
                pins.append((instance, name, level))
                if level + 1 < depth:
                    frontier.append((self.routed.resolve(self.routed.pins_of(instance)[name]), level + 1))
        return [(instance, name) for instance, name, level in pins]

    def forced(self, instance, pin, endpoint, bit):
        """The endpoint net's values with one input pin held at a constant."""
        mask = self.mask
        override = {}
        cell = self.routed.cell_of(instance)
        output = next(name for name in self.simulator.cells[cell]["outputs"])
        start = self.routed.resolve(self.routed.pins_of(instance)[output])

        def value(net):
            if net in override:
                return override[net]
            return self.routed_values[net]

        kind = self.simulator.kind(cell, output)
        scope = {name: value(self.routed.resolve(self.routed.pins_of(instance)[name])) for name in kind[1]}
        scope[pin] = mask if bit else 0
        scope["_c1"], scope["_c0"] = mask, 0
        override[start] = eval(kind[2], {"__builtins__": {}}, scope) & mask
        for net in self.path_nets(start, endpoint):
            driver, driver_pin = self.routed.driver[net]
            driver_kind = self.simulator.kind(self.routed.cell_of(driver), driver_pin)
            pins = self.routed.pins_of(driver)
            scope = {name: value(self.routed.resolve(pins[name])) for name in driver_kind[1]}
            scope["_c1"], scope["_c0"] = mask, 0
            override[net] = eval(driver_kind[2], {"__builtins__": {}}, scope) & mask
        return value(endpoint)

    def path_nets(self, start, endpoint):
        """Nets between a net and the endpoint that depend on it, in order of evaluation."""
        order = []
        state = {}

        def visit(net):
            if net == start:
                return True
            if net in state:
                return state[net]
            state[net] = False
            if net not in self.routed.driver:
                return False
            instance, pin = self.routed.driver[net]
            cell = self.routed.cell_of(instance)
            if cell not in self.simulator.cells or self.simulator.kind(cell, pin)[0] != "logic":
                return False
            pins = self.routed.pins_of(instance)
            reached = False
            for name in self.simulator.kind(cell, pin)[1]:
                if visit(self.routed.resolve(pins[name])):
                    reached = True
            state[net] = reached
            if reached:
                order.append(net)
            return reached

        visit(endpoint)
        return order

    def pin_option(self, instance, pin, endpoint, target):
        """Cost and maker of a net that, moved to this pin, gives the endpoint its new function."""
        low = self.forced(instance, pin, endpoint, 0)
        high = self.forced(instance, pin, endpoint, 1)
        care = low ^ high
        if (low & ~care & self.mask) != (target & ~care & self.mask):
            return None
        required = ~(high ^ target) & care & self.mask
        blocked = self.fanout(instance)
        if self.reached_ends(blocked) != {endpoint}:
            return None
        best = None
        for net, value in self.routed_values.items():
            if net in blocked or net in ("const0", "const1") or self.routed.driver.get(net, ("", ""))[0].startswith("spare_"):
                continue
            if value & care == required:
                key = (net in self.upper, len(net), net)
                if best is None or key < best[0]:
                    best = (key, net)
        if best is not None:
            net = best[1]
            return (0, 0, instance, pin, lambda: net)
        options = []
        pin_net = self.routed.resolve(self.routed.pins_of(instance)[pin])
        candidates = [net for net in self.new_values if self.new_values[net] & care in (required, ~required & care)]
        for net in candidates:
            state = self.snapshot()
            try:
                if self.new_values[net] & care == required:
                    self.build(net)
                else:
                    self.spare_gate("inv", [self.build(net)])
                cost = len(self.gates) - len(state[0])
            except NetlistError:
                cost = None
            self.restore(state)
            if cost is not None:
                options.append((cost, net))
        # one spare gate over the net at the pin, or its complement, and a new net
        for kind in ("nand2", "nor2"):
            function = SPARE_TABLES[kind][1]
            for first in [pin_net] + [net for net in self.by_value.get(self.routed_values[pin_net] ^ self.mask, [])
                                      if net not in blocked][:1]:
                first_value = self.routed_values.get(first, self.new_values.get(first))
                for net, value in self.new_values.items():
                    if function(first_value, value) & care == required:
                        options.append((None, (kind, first, net)))
        best = None
        for cost, choice in options:
            if cost is None:
                kind, first, net = choice
                state = self.snapshot()
                try:
                    self.build(net)
                    cost = len(self.gates) - len(state[0]) + 1 + (0 if first in self.routed_values else 1)
                except NetlistError:
                    cost = None
                self.restore(state)
                if cost is None:
                    continue
            if best is None or cost < best[0]:
                best = (cost, choice)
        if best is None:
            return None
        cost, choice = best
        if isinstance(choice, tuple):
            kind, first, net = choice
            return (cost, 1, instance, pin, lambda: self.spare_gate(kind, [first, self.build(net)]))
        if self.new_values[choice] & care == required:
            return (cost, 1, instance, pin, lambda: self.build(choice))
        return (cost, 1, instance, pin, lambda: self.spare_gate("inv", [self.build(choice)]))

    def reached_ends(self, nets):
        """The nets among these that a register, macro or port reads, by the register's data net."""
        ends = set()
        for net in nets:
            if net in self.routed.netlist["outputs"]:
                ends.add(("port", net))
            for load, load_pin in self.routed.loads.get(net, []):
                load_cell = self.routed.cell_of(load)
                if load_cell not in self.simulator.cells or self.simulator.cells[load_cell]["sequential"]:
                    ends.add(net if load_pin == "D" else ("pin", load, load_pin))
        return ends

    def fanout(self, instance):
        """Nets that the output of a cell reaches through logic, up to registers and macros."""
        cell = self.routed.cell_of(instance)
        output = next(name for name in self.simulator.cells[cell]["outputs"])
        start = self.routed.resolve(self.routed.pins_of(instance)[output])
        reached = {start}
        frontier = [start]
        while frontier:
            net = frontier.pop()
            for load, load_pin in self.routed.loads.get(net, []):
                load_cell = self.routed.cell_of(load)
                if load_cell not in self.simulator.cells or self.simulator.cells[load_cell]["sequential"]:
                    continue
                for name in self.simulator.cells[load_cell]["outputs"]:
                    item = self.routed.resolve(self.routed.pins_of(load).get(name, ""))
                    if item and item not in reached:
                        reached.add(item)
                        frontier.append(item)
        return reached

    def through_buffers(self, net):
        chain = [net]
        buffers = set()
        while net in self.routed.driver:
            instance, pin = self.routed.driver[net]
            cell = self.routed.cell_of(instance)
            if cell not in self.simulator.cells:
                break
            kind = self.simulator.kind(cell, pin)
            if kind[0] != "logic" or len(kind[1]) != 1 or kind[3] != 0b10:
                break
            net = self.routed.resolve(self.routed.pins_of(instance)[kind[1][0]])
            chain.append(net)
            buffers.add(instance)
        return net, chain, buffers

    def build(self, new_net):
        """A routed net with the new net's function, made of spare types where none exists. A net
        with wires on the held layers is taken only where no net of the complement lacks them."""
        value = self.new_values[new_net]
        existing = self.existing(value)
        if existing is not None and existing in self.upper:
            complement = self.existing(value ^ self.mask)
            if complement is not None and complement not in self.upper:
                if value not in self.built:
                    self.built[value] = self.spare_gate("inv", [complement])
                    self.by_value[value].append(self.built[value])
                return self.built[value]
        if existing is not None:
            return existing
        if value in self.built:
            return self.built[value]
        complement = self.existing(value ^ self.mask)
        if complement is not None:
            result = self.spare_gate("inv", [complement])
        else:
            if new_net not in self.new.driver:
                raise NetlistError("new net %s has no driver and no match" % new_net)
            instance, pin = self.new.driver[new_net]
            cell = self.new.cell_of(instance)
            kind = self.simulator.kind(cell, pin) if cell in self.simulator.cells else ("opaque",)
            if kind[0] != "logic":
                raise NetlistError("new register, macro or constant %s/%s has no match in the routed netlist" % (instance, pin))
            pins = self.new.pins_of(instance)
            inputs = [self.build(self.new.resolve(pins[name])) for name in kind[1]]
            result = self.map_function(kind[3], inputs)
        self.built[value] = result
        self.by_value[value].append(result)
        return result

    def spare_gate(self, kind, inputs):
        output = self.new_net()
        self.gates.append((kind, inputs, output))
        return output

    def map_function(self, table, inputs):
        """A small network of spare types for a function of up to four inputs."""
        if len(inputs) == 1:
            return inputs[0] if table == 0b10 else self.spare_gate("inv", inputs)
        network = smallest_network(table, len(inputs))
        if network is None:
            raise NetlistError("no network of spare types found for table %x of %d inputs" % (table, len(inputs)))
        signals = list(inputs)
        for kind, operands in network:
            signals.append(self.spare_gate(kind, [signals[operand] for operand in operands]))
        return signals[-1]


SPARE_TABLES = {
    "inv": (1, lambda a: ~a),
    "nand2": (2, lambda a, b: ~(a & b)),
    "nor2": (2, lambda a, b: ~(a | b)),
    "a21oi": (3, lambda a1, a2, b1: ~((a1 & a2) | b1)),
    "mux2": (3, lambda a0, a1, s: (a0 & ~s) | (a1 & s)),
}


def operand_sets(kind, count):
    arity = SPARE_TABLES[kind][0]
    for operands in itertools.permutations(range(count), arity):
        if kind in ("nand2", "nor2") and operands[0] > operands[1]:
            continue
        if kind == "a21oi" and operands[0] > operands[1]:
            continue
        yield operands


def smallest_network(table, size, limit=3):
    """The fewest spare gates, up to the limit, that make the table from its inputs."""
    rows = 1 << size
    mask = (1 << rows) - 1
    bases = []
    for position in range(size):
        pattern = 0
        for row in range(rows):
            if row >> position & 1:
                pattern |= 1 << row
        bases.append(pattern)
    for count in range(1, limit + 1):
        found = search_networks(bases, [], table, mask, count)
        if found is not None:
            return found
    return shannon_network(table, size, bases, mask)


def search_networks(signals, network, table, mask, remaining):
    for kind, (arity, function) in SPARE_TABLES.items():
        for operands in operand_sets(kind, len(signals)):
            value = function(*[signals[operand] for operand in operands]) & mask
            if value in signals:
                continue
            step = network + [(kind, operands)]
            if value == table:
                return step
            if remaining > 1:
                found = search_networks(signals + [value], step, table, mask, remaining - 1)
                if found is not None:
                    return found
    return None


def shannon_network(table, size, bases, mask):
    """A mux of the two cofactors of the last input, each built the same way."""
    if size <= 1:
        return None
    select = size - 1
    half = 1 << select
    low = high = 0
    for row in range(half):
        if table >> row & 1:
            low |= 1 << row
        if table >> (row + half) & 1:
            high |= 1 << row
    network = []
    outputs = []
    for cofactor in (low, high):
        sub = smallest_network(cofactor, select)
        if sub is None:
            return None
        offset = size + len(network)
        for kind, operands in sub:
            network.append((kind, tuple(operand if operand < select else operand - select + offset
                                        for operand in operands)))
        outputs.append(size + len(network) - 1)
    network.append(("mux2", (outputs[0], outputs[1], select)))
    return network


def upper_nets(path, layers):
    """Nets whose wiring in the DEF has a wire or via on one of the layers."""
    text = open(path).read()
    start = text.index("\nNETS ")
    nets = text[start:text.index("\nEND NETS", start)]
    found = set()
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", nets, re.S):
        words = set(re.findall(r"(?:ROUTED|NEW) (\w+)", match.group(2)))
        vias = set(re.findall(r"\) (\w+)\s*$", match.group(2), re.M))
        names = words | {via.split("_")[0] for via in vias}
        if names & layers:
            found.add(match.group(1).replace("\\", ""))
    return found


def witness_patterns(reports, width):
    """Each counterexample of the comparisons as a block of patterns, its leaves fixed."""
    fixed = []
    block = 0
    for report in reports:
        for difference in report["comparison"]["differences"]:
            assignment = {}
            for leaf, bit in difference.get("witness", {}).items():
                if leaf.endswith(":q"):
                    assignment["reg:" + leaf[:-2]] = bit
                elif not leaf.startswith("$"):
                    assignment["port:" + leaf] = bit
            fixed.append(((block, width), assignment))
            block += width
    return fixed, block


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def patched_netlist(source, target, gates, rewires):
    """The routed netlist with the plan applied, spare gates as new cells, for the comparison."""
    text = open(source).read()
    for instance, pin, net in rewires:
        match = re.search(r"(?<=\s)%s\s*\(" % re.escape(escaped(instance).rstrip()), text)
        if match is None:
            raise NetlistError("instance %s not found in %s" % (instance, source))
        end = text.index(");", match.end())
        statement = text[match.end():end]
        statement, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()]*?)\s*\)" % re.escape(pin),
                                   ".%s(%s)" % (pin, escaped(net)), statement)
        if count != 1:
            raise NetlistError("pin %s of %s not found in %s" % (pin, instance, source))
        text = text[:match.end()] + statement + text[end:]
    # the new nets are declared ahead of their first use
    declarations = "".join(" wire %s;\n" % escaped(output) for kind, inputs, output in gates)
    first = re.search(r"\n\s*wire\s", text)
    if first is None:
        raise NetlistError("%s declares no wire" % source)
    text = text[:first.start() + 1] + declarations + text[first.start() + 1:]
    lines = []
    for number, (kind, inputs, output) in enumerate(gates):
        pins, result = SPARE_TYPES[kind]
        connections = ", ".join(".%s(%s)" % (pin, escaped(net)) for pin, net in zip(pins, inputs))
        lines.append(" sg13g2_%s_1 eco_check_%d (%s, .%s(%s));" % (kind, number + 1, connections, result, escaped(output)))
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    with open(target, "w") as handle:
        handle.write(text)


def compare(command, golden, candidate, out, complete=True):
    """Runs the netlist comparison; exit 0 is equal, 1 different, anything else stops the plan."""
    line = command.format(golden=golden, candidate=candidate, out=out)
    status = subprocess.call(line, shell=True, stdout=subprocess.DEVNULL)
    report = os.path.join(out, "report.json")
    if status not in (0, 1) or not os.path.exists(report):
        raise NetlistError("the comparison of %s with %s gave no answer (exit %d)" % (candidate, golden, status))
    with open(report) as handle:
        result = json.load(handle)
    if status == 1 and (result.get("verdict") != "NOT-EQUIVALENT" or
                        complete and result["comparison"].get("differences_truncated")):
        raise NetlistError("the comparison of %s with %s is not a complete list of differences" % (candidate, golden))
    return status, result


def plan_once(args, cells, routed, new, reports):
    fixed, witness_bits = witness_patterns(reports, args.witness_patterns)
    simulator = Simulator(cells, witness_bits + args.patterns, fixed, args.seed)
    routed_values = simulator.run(routed)
    new_values = simulator.run(new)

    changed = []
    ignored = []
    for difference in reports[0]["comparison"]["differences"]:
        point = difference["golden"]
        if difference["candidate"] != point:
            raise NetlistError("a difference pairs %s with %s" % (point, difference["candidate"]))
        if any(fnmatch.fnmatchcase(point, pattern) for pattern in args.ignore):
            ignored.append(point)
            continue
        if not point.endswith(":data"):
            raise NetlistError("a difference at %s, which is not a register's data input, is not planned" % point)
        instance = point[:-len(":data")]
        for design in (routed, new):
            if instance not in design.netlist["instances"]:
                raise NetlistError("register %s is missing from the %s netlist" % (instance, design.label))
        new_net = new.resolve(new.pins_of(instance)["D"])
        routed_net = routed.resolve(routed.pins_of(instance)["D"])
        if new_values[new_net] == routed_values[routed_net]:
            raise NetlistError("the patterns do not tell %s apart" % point)
        changed.append((point, new_net, routed_net, [(instance, "D")]))
    if not changed:
        raise NetlistError("no endpoint changed")

    planner = Planner(routed, new, simulator, routed_values, new_values, args.prefix)
    for point, new_net, routed_net, loads in changed:
        planner.rectify(new_net, routed_net, loads)
    return changed, ignored, witness_bits, planner


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="the routed netlist of the release")
    parser.add_argument("--new", required=True, help="the new RTL's synthesized netlist")
    parser.add_argument("--compare", required=True,
                        help="the netlist comparison, a command with {golden}, {candidate} and {out}")
    parser.add_argument("--work", required=True, help="a folder for the comparisons")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell Liberty")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of macros, for pin directions")
    parser.add_argument("--ignore", action="append", default=[],
                        help="differences that the layout makes by design, such as the scan outputs (with *)")
    parser.add_argument("--prefix", default="eco", help="prefix of new net names")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns")
    parser.add_argument("--witness-patterns", type=int, default=256, help="patterns for each counterexample")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--max-gates", type=int, default=40)
    parser.add_argument("--routed-def", help="the routed DEF, for the nets with wires on held layers")
    parser.add_argument("--upper-layer", action="append", default=[],
                        help="a layer above the ECO's own, whose nets are taken only where no other will do")
    parser.add_argument("--plan", required=True, help="the plan, as Tcl lists")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    macros = liberty_cells(args.macro_liberty)
    Design.macro_outputs = {name: set(cell["outputs"]) for name, cell in macros.items()}
    if args.routed_def:
        Planner.upper = upper_nets(args.routed_def, set(args.upper_layer))
    routed = Design(read_netlist(args.routed, args.top), cells, "routed")
    new = Design(read_netlist(args.new, args.top), cells, "new")
    os.makedirs(args.work, exist_ok=True)

    status, first = compare(args.compare, args.new, args.routed, os.path.join(args.work, "release"))
    if status == 0:
        raise NetlistError("the new netlist is equal to the routed one: nothing to change")
    reports = [first]
    lines = []
    for round_number in range(1, args.rounds + 1):
        changed, ignored, witness_bits, planner = plan_once(args, cells, routed, new, reports)
        candidate = os.path.join(args.work, "patched_%d.v" % round_number)
        patched_netlist(args.routed, candidate, planner.gates, planner.rewires)
        status, result = compare(args.compare, args.new, candidate, os.path.join(args.work, "round_%d" % round_number),
                                 complete=False)
        left = [difference["golden"] for difference in result["comparison"]["differences"]
                if not any(fnmatch.fnmatchcase(difference["golden"], pattern) for pattern in args.ignore)] \
            if status == 1 else []
        lines.append("round %d: %d spare gates, %d pins moved, %d patterns from counterexamples; %s"
                     % (round_number, len(planner.gates), len(planner.rewires), witness_bits,
                        "the patched netlist differs at %d points (%s)" % (len(left), " ".join(left[:4]))
                        if left else "the patched netlist is equal to the new one"))
        if not left:
            break
        reports.append(result)
    else:
        raise NetlistError("no plan after %d rounds:\n%s" % (args.rounds, "\n".join(lines)))

    summary = ["differences of the new netlist from the routed one: %d, of which %d left out as made by the layout (%s)"
               % (len(first["comparison"]["differences"]), len(ignored), " ".join(ignored) or "none"),
               "endpoints changed: %d" % len(changed)]
    for point, new_net, routed_net, loads in changed:
        summary.append("  %s (new net %s, routed net %s)" % (point, new_net, routed_net))
    summary += lines
    summary.append("spare gates: %d" % len(planner.gates))
    for kind, inputs, output in planner.gates:
        summary.append("  %s %s -> %s" % (kind, " ".join(inputs), output))
    summary.append("pins moved: %d" % len(planner.rewires))
    for instance, pin, net in planner.rewires:
        summary.append("  %s/%s -> %s" % (instance, pin, net))
    if len(planner.gates) > args.max_gates:
        raise NetlistError("the patch needs %d spare gates, over the limit of %d" % (len(planner.gates), args.max_gates))

    with open(args.plan, "w") as handle:
        handle.write("# generated by flow/eco_plan.py from %s and %s\n" % (args.routed, args.new))
        for kind, inputs, output in planner.gates:
            pins = SPARE_TYPES[kind][0]
            handle.write("gate %s {%s} {%s}\n" % (kind, " ".join("%s {%s}" % pair for pair in zip(pins, inputs)), output))
        for instance, pin, net in planner.rewires:
            handle.write("move {%s} %s {%s}\n" % (instance, pin, net))
    with open(args.report, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print("eco_plan: ERROR, %s" % error)
        sys.exit(2)
