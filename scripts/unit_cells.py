#!/usr/bin/env python3
# per-block cell counts of a flat synthesized netlist: registers and clock gates by name,
# combinational cells with the registers that they feed (split evenly where they feed several blocks)
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUTS = re.compile(r"^(A_DOUT|B_DOUT|hit_ready|res_data|res_kind|res_valid|scan_out)$")

BLOCKS = {
    "ete_part": [
        ("window buffers", r"u_loader\.(g_hit|g_pair|win_|front_|u_front_gate)"),
        ("hit loader", r"(u_loader\.|u_log\d\.u_macro/B)"),
        ("seed queue", r"u_sorter\.(g_queue|queue_|head\[|tail\[|fill\[|scan_)"),
        ("hit sorter", r"(u_sorter\.|u_log\d\.u_macro/A)"),
        ("radius units", r"u_search\.g_unit\[\d+\]\.u_radius\."),
        ("radius file", r"u_search\.(radius_file|g_buffer|written|complete|ready_count|ready_complete|view_buffer)"),
        ("radius reads", r"u_search\.g_lane\[\d+\]\.u_lane\.(read_i|read_j|read_saturate)"),
        ("residual lanes", r"u_search\.g_lane\[\d+\]\.u_lane\."),
        ("pair fetch", r"u_search\.(fetch_|u_fetch_gate)"),
        ("score sum", r"u_search\.u_score\."),
        ("search control", r"u_search\."),
        ("result order", r"(u_order\.|res_|skid_|last_bound|last_result|drop_second|PORT)"),
        ("configuration", r"u_cfg\."),
        ("hit input register", r"(in_|hit_ready|reset_q)"),
    ],
    "ete_top": [
        ("link FIFOs", r"g_link\[\d+\]\.u_link_rx\.g_entry"),
        ("link receivers", r"g_link\[\d+\]\.u_link_rx\."),
        ("configuration decode", r"u_cfg_decode\."),
        ("straw table", r"u_straw_table\."),
        ("arrival mark", r"u_arrival_mark\."),
        ("dealer queues", r"u_dealer\.(g_queue|read_pointer|write_pointer|reserved)"),
        ("dealer", r"u_dealer\."),
        ("merge", r"u_merge\."),
        ("uplink FIFO", r"u_uplink_fifo\."),
        ("record output stage", r"(u_record_tx\.|PORT)"),
        ("resets", r"(u_core_reset\.|u_up_reset\.|part_reset_q)"),
        ("partition inputs", r"u_part\d/"),
    ],
}


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = []
    ports_out = []
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s+)?(\S+);", text, re.M):
        ports_out.append(match.group(2))
    statement = re.compile(r"^\s{2}(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\n\s*\);", re.M | re.S)
    for match in statement.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("wire", "input", "output", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, expr in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins, re.S):
            expr = expr.strip()
            if expr.startswith("{"):
                nets = [n.strip().lstrip("\\") for n in expr.strip("{} ").split(" , ")]
            else:
                nets = [expr.lstrip("\\").strip()] if expr else []
            connections[pin] = [n.strip() for n in nets]
        cells.append((master, name, connections))
    assigns = re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body, re.M)
    return cells, ports_out, [(a.strip().lstrip("\\"), b.strip().lstrip("\\")) for a, b in assigns]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(BLOCKS))
    parser.add_argument("netlist")
    args = parser.parse_args()
    rules = [(block, re.compile(pattern)) for block, pattern in BLOCKS[args.level]]

    def block_of(name):
        for block, rule in rules:
            if rule.match(name):
                return block
        return None

    cells, ports_out, assigns = read_netlist(args.netlist)
    alias = {}
    for left, right in assigns:
        alias[left] = right

    def canon(net):
        seen = 0
        while net in alias and seen < 10:
            net = alias[net]
            seen += 1
        return net

    # loads of every net: (cell index, pin) for logic, or an endpoint block
    loads = collections.defaultdict(list)
    endpoint_of_net = collections.defaultdict(list)
    kind = []
    unit = []
    for index, (master, name, connections) in enumerate(cells):
        if "dfrbp" in master or "dfrbpq" in master or "slgcp" in master:
            kind.append("register" if "slgcp" not in master else "gate")
            block = block_of(name)
            if block is None:
                sys.exit(f"no block for {name}")
            unit.append(block)
            for pin, nets in connections.items():
                if pin not in OUTPUT_PINS:
                    for net in nets:
                        endpoint_of_net[canon(net)].append(block)
        elif master.startswith("RM_IHP") or master == "ete_part":
            kind.append("macro")
            unit.append(None)
            for pin, nets in connections.items():
                if MACRO_OUTPUTS.match(pin):
                    continue
                block = block_of(f"{name}/{pin}")
                if block is None:
                    block = block_of(name + "/") or "macro inputs"
                for net in nets:
                    endpoint_of_net[canon(net)].append(block)
        elif master.startswith("sg13g2_"):
            kind.append("logic")
            unit.append(None)
            for pin, nets in connections.items():
                if pin not in OUTPUT_PINS:
                    for net in nets:
                        loads[canon(net)].append(index)
        else:
            sys.exit(f"unknown master {master}")
    for port in ports_out:
        endpoint_of_net[canon(port)].append(block_of("PORT") or "ports")

    outputs = {}
    for index, (master, name, connections) in enumerate(cells):
        if kind[index] == "logic":
            outputs[index] = [canon(n) for pin, nets in connections.items() if pin in OUTPUT_PINS for n in nets]

    # endpoint blocks reached by each logic cell, counted by endpoint pins
    reach = {}

    def visit(start):
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in reach:
                continue
            successors = [load for net in outputs[index] for load in loads.get(net, [])]
            if not expanded:
                stack.append((index, True))
                for load in successors:
                    if load not in reach:
                        stack.append((load, False))
                continue
            found = collections.Counter()
            for net in outputs[index]:
                for block in endpoint_of_net.get(net, []):
                    found[block] += 1
            for load in successors:
                for block in reach.get(load, {}):
                    found[block] += 0
                found.update({block: 1 for block in reach.get(load, {})})
            reach[index] = found

    sys.setrecursionlimit(100000)
    for index in outputs:
        visit(index)

    # registers clocked straight from a clock gate's output
    gated_clocks = {canon(n) for master, name, connections in cells if "slgcp" in master
                    for n in connections.get("GCLK", [])}

    counts = collections.Counter()
    registers = collections.Counter()
    gated = collections.Counter()
    gates = collections.Counter()
    buffers = collections.Counter()
    shared = 0.0
    unused = 0
    for index, (master, name, connections) in enumerate(cells):
        if kind[index] == "register":
            registers[unit[index]] += 1
            if any(canon(n) in gated_clocks for n in connections.get("CLK", [])):
                gated[unit[index]] += 1
        elif kind[index] == "gate":
            gates[unit[index]] += 1
        elif kind[index] == "logic":
            found = reach[index]
            if not found:
                unused += 1
                continue
            blocks = list(found)
            is_buffer = re.match(r"sg13g2_(buf|tie)", master) is not None
            for block in blocks:
                counts[block] += 1.0 / len(blocks)
                if is_buffer:
                    buffers[block] += 1.0 / len(blocks)
            if len(blocks) > 1:
                shared += 1
    order = [block for block, pattern in BLOCKS[args.level]] + ["ports", "macro inputs"]
    print(f"{'block':24s} {'flops':>6s} {'gated':>6s} {'gates':>6s} {'logic':>8s} {'buffers':>8s} {'total':>8s} {'no buf':>8s}")
    total = collections.Counter()
    for block in order:
        if not (registers[block] or counts[block] or gates[block]):
            continue
        whole = registers[block] + gates[block] + counts[block]
        print(f"{block:24s} {registers[block]:6d} {gated[block]:6d} {gates[block]:6d} {counts[block]:8.0f} {buffers[block]:8.0f} {whole:8.0f} {whole - buffers[block]:8.0f}")
        total["flops"] += registers[block]
        total["gated"] += gated[block]
        total["gates"] += gates[block]
        total["logic"] += counts[block]
        total["buffers"] += buffers[block]
    whole = total["flops"] + total["gates"] + total["logic"]
    print(f"{'total':24s} {total['flops']:6d} {total['gated']:6d} {total['gates']:6d} {total['logic']:8.0f} {total['buffers']:8.0f} {whole:8.0f} {whole - total['buffers']:8.0f}")
    print(f"cells read {sum(1 for k in kind if k != 'macro')}, logic feeding several blocks {shared:.0f}, logic feeding nothing {unused}")


main()
