#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import Unreadable, flops, instances, ports, simulate  # noqa: E402

LEVELS = {
    "ete_part": {"clocks": ["clk"], "resets": ["rst_n"], "chains": 4},
    "ete_top": {"clocks": ["core_clk", "up_clk"], "resets": ["core_rst_n", "up_rst_n"], "chains": 18},
}
HALF_PERIOD_NS = 20.0
WINDOW = 256
SEED = 0x5EED
SPARE = "spare_"


def testbench(level, port_list, cycles, out_file):
    config = LEVELS[level]
    chains = config["chains"]
    connections = []
    for direction, name, width in port_list:
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name in config["clocks"]:
            value = "clock"
        elif name in config["resets"]:
            # resets stay asserted, since scan_mode must hold them off while the chains shift
            value = "1'b0"
        elif name in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  reg [31:0] pattern [0:{chains - 1}];
  integer cycle;
  integer chain;
  integer file;

  {level} dut (
{(","+chr(10)).join(connections)}
  );

  always #{HALF_PERIOD_NS} clock = ~clock;

  // a pseudo-random stream into each chain, with what scan_out shows before each bit
  initial begin
    for (chain = 0; chain < {chains}; chain = chain + 1) begin
      pattern[chain] = {SEED} + 7919 * chain;
    end
    file = $fopen("{out_file}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      $fwrite(file, "%b ", scan_out);
      for (chain = 0; chain < {chains}; chain = chain + 1) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = {{1'b0, pattern[chain][31:1]}} ^ (pattern[chain][0] ? 32'h80200003 : 32'h0);
      end
      $fwrite(file, "%b\\n", scan_in);
    end
    $fclose(file);
    $finish;
  end
endmodule
"""


def read_trace(path, chains, cycles):
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"no trace from the simulation: {error}")
    if len(lines) != cycles:
        raise Unreadable(f"the trace has {len(lines)} cycles, expected {cycles}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2 or len(words[0]) != chains or len(words[1]) != chains or set(words[0]) - set("01xXzZ") \
                or set(words[1]) - set("01"):
            raise Unreadable(f"trace line {number} is not read: '{line[:60]}'")
        for chain in range(chains):
            outputs[chain].append(words[0][chains - 1 - chain].lower())
            inputs[chain].append(words[1][chains - 1 - chain])
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


# the lag at which scan_out repeats scan_in, with its polarity
def chain_length(driven, seen, longest):
    flipped = driven.translate(str.maketrans("01", "10"))
    found = []
    for length in range(1, longest + 1):
        if seen[length:] == driven[:len(driven) - length]:
            found.append((length, False))
        elif seen[length:] == flipped[:len(driven) - length]:
            found.append((length, True))
    return found


# spare flops are placed after the chains are stitched and belong to none
def chained(cells):
    return [name for name in flops(cells) if not name.lstrip("\\").startswith(SPARE)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--part-netlist", help="final netlist of the partition, for the top")
    parser.add_argument("--model", action="append", required=True, help="cell and SRAM models")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()
    config = LEVELS[args.level]
    chains = config["chains"]

    try:
        port_list = ports(args.netlist, args.level)
        names = [name for _, name, _ in port_list]
        for name in config["clocks"] + config["resets"] + ["scan_en", "scan_mode", "scan_in", "scan_out"]:
            if name not in names:
                raise Unreadable(f"{args.netlist} has no port {name}")
        widths = {name: width for _, name, width in port_list}
        if widths["scan_in"] != chains or widths["scan_out"] != chains:
            raise Unreadable(f"scan_in and scan_out are {widths['scan_in']} and {widths['scan_out']} bits, expected {chains}")

        cells = instances(args.netlist, args.level)
        total = len(chained(cells))
        spares = len(flops(cells)) - total
        files = list(args.model)
        if args.level == "ete_top":
            if not args.part_netlist:
                raise Unreadable("the top needs --part-netlist")
            copies = [name for name, (master, _) in cells.items() if master == "ete_part"]
            if len(copies) != 4:
                raise Unreadable(f"the top holds {len(copies)} partitions, expected 4")
            part_cells = instances(args.part_netlist, "ete_part")
            part_flops = len(chained(part_cells))
            spares += len(copies) * (len(flops(part_cells)) - part_flops)
            total += len(copies) * part_flops
            files.append(args.part_netlist)
            print(f"{total} flops: {total - 4 * part_flops} in the top and {part_flops} in each of {len(copies)} partitions")
        else:
            print(f"{total} flops")
        print(f"{spares} spare flops left out, on no chain")
        if total == 0:
            raise Unreadable("the netlist holds no flop")
        files.append(args.netlist)

        # long enough for a chain three times the mean, then a window compared bit by bit
        longest = min(total, 3 * total // chains + 1)
        cycles = longest + WINDOW
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        bench = work / "scan_shift_tb.sv"
        bench.write_text(testbench(args.level, port_list, cycles, "shift.txt"))
        files.append(bench)
        simulate(args.simulator, files, "scan_shift_tb", work, args.timeout)
        driven, seen = read_trace(work / "shift.txt", chains, cycles)
    except Unreadable as error:
        print(f"scan_shift {args.level}: ERROR, {error}")
        return 2

    faults = []
    lengths = {}
    for chain in range(chains):
        found = chain_length(driven[chain], seen[chain], longest)
        if len(found) != 1:
            tail = seen[chain][-WINDOW:]
            unknown = sum(bit not in "01" for bit in tail)
            detail = f"{unknown} of the last {WINDOW} bits unknown" if unknown else "no lag repeats scan_in"
            if found:
                detail = f"{len(found)} lags fit"
            faults.append(f"chain {chain}: scan_out[{chain}] does not repeat scan_in[{chain}] ({detail})")
            print(f"FAIL chain {chain}: {faults[-1].split(': ', 1)[1]}")
            continue
        length, inverted = found[0]
        lengths[chain] = length
        compared = cycles - length
        print(f"PASS chain {chain}: {length} flops, scan_in[{chain}] to scan_out[{chain}]"
              f"{' inverted' if inverted else ''}, {compared} bits compared")

    counted = sum(lengths.values())
    if len(lengths) == chains and counted != total:
        faults.append(f"the chains hold {counted} flops, the netlist {total}")
        print(f"FAIL flops: {faults[-1]}")
    elif len(lengths) == chains:
        print(f"PASS flops: all {total} on the {chains} chains")

    shown = ", ".join(f"{chain}: {length}" for chain, length in sorted(lengths.items()))
    if faults:
        print(f"scan_shift {args.level}: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''} ({shown})")
        return 1
    print(f"scan_shift {args.level}: PASS, {chains} chains at 25 MHz ({shown})")
    return 0


# a crash is a check that could not run, never a pass or a plain failure
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan_shift: ERROR, {type(error).__name__}: {error}")
        sys.exit(2)
