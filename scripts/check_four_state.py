#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_sim import Unreadable, flops, instances, ports, simulate  # noqa: E402

# control registers that must be known once the resets are asserted, by register name
# without bit index
PART_CONTROL = [
    "in_valid", "skid_valid", "hit_ready", "res_valid", "res_kind",
    "u_cfg.status_request",
    "u_sorter.fill", "u_sorter.head", "u_sorter.tail", "u_sorter.queue_valid", "u_sorter.queue_end_valid",
    "u_sorter.count0", "u_sorter.count1", "u_sorter.mark_seen",
    "u_loader.state", "u_loader.reading", "u_loader.front_valid", "u_loader.hit_count", "u_loader.pair_count",
    "u_loader.fifo_fill", "u_loader.g_bank.fifo_read", "u_loader.g_bank.fifo_write",
    "u_search.running", "u_search.fetch_valid", "u_search.drift_valid", "u_search.segment_valid",
    "u_search.product_valid", "u_search.tag_valid", "u_search.ready_count", "u_search.result_valid",
    "u_search.u_score.coarse_done", "u_search.u_score.fine_done",
    "u_order.fill", "u_order.first_valid", "u_order.best_valid", "u_order.bound_valid", "u_order.searching",
    "u_order.status_queued", "u_order.second_pending",
    "u_sorter.queue_stale", "u_sorter.head_closed", "u_loader.back_stale", "u_loader.front_stale",
    "u_loader.released_aged", "u_order.held_stale",
]
TOP_CONTROL = [
    "u_core_reset.release_n", "u_up_reset.release_n", "part_reset_q",
    "g_link.u_link_rx.write_pointer", "g_link.u_link_rx.read_pointer", "g_link.u_link_rx.word_valid",
    "g_link.u_link_rx.on_mark", "g_link.u_link_rx.head_pending",
    "u_arrival_mark.mark_valid",
    "u_straw_table.s1_hit", "u_straw_table.s2_hit", "u_straw_table.s3_hit", "u_straw_table.sram_enable",
    "u_straw_table.sram_write",
    "u_dealer.init_phase", "u_dealer.bus_valid", "u_dealer.write_pointer", "u_dealer.read_pointer",
    "u_dealer.config_pending", "u_dealer.mark_pending",
    "u_merge.bound_valid", "u_merge.g_input.write_slot", "u_merge.g_input.read_slot", "u_merge.write_valid",
    "u_merge.second_pending", "u_merge.stale",
    "u_dealer.mark_changed", "u_dealer.dealt_block",
    "u_uplink_fifo.write_state", "u_uplink_fifo.read_state", "u_uplink_fifo.word_loaded",
    "u_record_tx.head_valid", "u_record_tx.second_valid", "u_record_tx.rec_valid",
]
# the FIFO pointers have no reset and are cleared by the FIFO's reset handshake, so they are
# checked only once that has had time to run
TOP_HANDSHAKE = [
    "u_uplink_fifo.write_binary", "u_uplink_fifo.read_binary", "u_uplink_fifo.write_gray", "u_uplink_fifo.read_gray",
]

LEVELS = {
    "ete_part": {"clocks": {"clk": 8.695}, "resets": ["rst_n"], "outputs": ["hit_ready", "res_valid", "res_kind"],
                 "controls": PART_CONTROL, "handshake": [], "idle": {"hit_valid": 0, "res_ready": 1}},
    "ete_top": {"clocks": {"core_clk": 8.695, "up_clk": 10.0}, "resets": ["core_rst_n", "up_rst_n"],
                "outputs": ["rec_valid"], "controls": TOP_CONTROL, "handshake": TOP_HANDSHAKE,
                "idle": {"link0_valid": 0, "link1_valid": 0, "link2_valid": 0, "link3_valid": 0, "rec_ready": 1}},
}
RESET_CYCLES = 16
RUN_CYCLES = 200
CHECKED_IN_RESET = 4
SETTLE_CYCLES = 32


def register_name(instance):
    name = instance.lstrip("\\")
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def reference(path, instance):
    if instance.startswith("\\"):
        return f"{path}.{instance} .Q"
    return f"{path}.{instance}.Q"


def testbench(level, port_list, signals):
    config = LEVELS[level]
    clocks = config["clocks"]
    connections = []
    for direction, name, width in port_list:
        if direction == "output":
            value = f"out_{name}"
        elif name in clocks:
            value = f"clock_{name}"
        elif name in config["resets"]:
            value = "reset_n"
        elif name in ("scan_en", "scan_mode"):
            value = "1'b0"
        elif name in config["idle"]:
            value = f"{width}'d{config['idle'][name]}"
        else:
            # data inputs stay unknown: no control may depend on them while nothing is offered
            value = f"{{{width}{{1'bx}}}}"
        connections.append(f"    .{name}({value})")
    wires = [f"  wire [{width - 1}:0] out_{name};" for direction, name, width in port_list if direction == "output"]
    clock_lines = []
    for name, period in clocks.items():
        clock_lines.append(f"  reg clock_{name} = 1'b0;")
        clock_lines.append(f"  always #{period / 2:.4f} clock_{name} = ~clock_{name};")
    main_clock, main_period = next(iter(clocks.items()))
    checks = []
    for index, signal in enumerate(signals):
        checks.append(f"      if ($isunknown({signal[1]})) $fwrite(file, \"X %0d {index}\\n\", sample);")
    return f"""`timescale 1ns/1ps
module four_state_tb;
  reg reset_n = 1'b0;
  integer sample;
  integer file;
{chr(10).join(clock_lines)}
{chr(10).join(wires)}

  {level} dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    file = $fopen("four_state.txt", "w");
    #({RESET_CYCLES * main_period + main_period / 3:.3f});
    reset_n = 1'b1;
  end

  // a sample at each falling edge of {main_clock}, from the last cycles in reset on
  initial begin
    #({(RESET_CYCLES - CHECKED_IN_RESET) * main_period + main_period / 4:.3f});
    for (sample = 0; sample < {CHECKED_IN_RESET + RUN_CYCLES}; sample = sample + 1) begin
      @(negedge clock_{main_clock});
{chr(10).join(checks)}
      $fwrite(file, "S %0d\\n", sample);
    end
    $fclose(file);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--part-netlist", help="final netlist of the partition, for the top")
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()
    config = LEVELS[args.level]

    try:
        port_list = ports(args.netlist, args.level)
        names = {name for _, name, _ in port_list}
        for name in list(config["clocks"]) + config["resets"] + config["outputs"] + list(config["idle"]):
            if name not in names:
                raise Unreadable(f"{args.netlist} has no port {name}")
        signals = [(f"output {name}", f"out_{name}", 0) for name in config["outputs"]]
        settled = CHECKED_IN_RESET + SETTLE_CYCLES

        scopes = [("dut", args.netlist, args.level, [(name, 0) for name in config["controls"]]
                   + [(name, settled) for name in config["handshake"]])]
        files = list(args.model)
        if args.level == "ete_top":
            if not args.part_netlist:
                raise Unreadable("the top needs --part-netlist")
            copies = sorted(name for name, (master, _) in instances(args.netlist, args.level).items() if master == "ete_part")
            if len(copies) != 4:
                raise Unreadable(f"the top holds {len(copies)} partitions, expected 4")
            scopes += [(f"dut.{copy}", args.part_netlist, "ete_part", [(name, 0) for name in PART_CONTROL])
                       for copy in copies]
            files.append(args.part_netlist)
        files.append(args.netlist)

        registers = 0
        cache = {}
        for path, netlist, module, controls in scopes:
            if (netlist, module) not in cache:
                cache[netlist, module] = flops(instances(netlist, module))
            named = {}
            for instance in cache[netlist, module]:
                named.setdefault(register_name(instance), []).append(instance)
            for control, first in controls:
                if control not in named:
                    raise Unreadable(f"no register {control} in {module}")
                for instance in sorted(named[control]):
                    label = f"{path[4:] + '/' if path != 'dut' else ''}{instance.lstrip(chr(92))}"
                    signals.append((label, reference(path, instance), first))
                    registers += 1
        print(f"{registers} control flops and {len(config['outputs'])} outputs are checked")

        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        bench = work / "four_state_tb.sv"
        bench.write_text(testbench(args.level, port_list, signals))
        files.append(bench)
        simulate(args.simulator, files, "four_state_tb", work, args.timeout)

        samples = CHECKED_IN_RESET + RUN_CYCLES
        unknown = {}
        seen = 0
        try:
            lines = (work / "four_state.txt").read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"no trace from the simulation: {error}")
        for line in lines:
            words = line.split()
            if len(words) == 3 and words[0] == "X" and words[1].isdigit() and words[2].isdigit() \
                    and int(words[2]) < len(signals):
                if int(words[1]) >= signals[int(words[2])][2]:
                    unknown.setdefault(int(words[2]), []).append(int(words[1]))
            elif len(words) == 2 and words[0] == "S" and words[1] == str(seen):
                seen += 1
            else:
                raise Unreadable(f"trace line '{line[:60]}' is not read")
        if seen != samples:
            raise Unreadable(f"the trace has {seen} samples, expected {samples}")
    except Unreadable as error:
        print(f"four_state {args.level}: ERROR, {error}")
        return 2

    for index in sorted(unknown):
        label = signals[index][0]
        times = unknown[index]
        if times[0] < CHECKED_IN_RESET:
            phase = "in reset"
        else:
            cycles = times[0] - CHECKED_IN_RESET + 1
            phase = f"{cycles} cycle{'s' if cycles > 1 else ''} after the release"
        last = ", and still at the end" if times[-1] == samples - 1 else ""
        print(f"FAIL {label}: unknown {phase}{last} ({len(times)} of {samples} samples)")
    if unknown:
        print(f"four_state {args.level}: FAIL, {len(unknown)} of {len(signals)} signals unknown")
        return 1
    waited = sum(1 for signal in signals if signal[2])
    print(f"four_state {args.level}: PASS, {len(signals)} signals known over the last {CHECKED_IN_RESET} cycles in reset "
          f"and {RUN_CYCLES} after the release" + (f", {waited} of them from {SETTLE_CYCLES} cycles after it" if waited else ""))
    return 0


# a crash is a check that could not run, never a pass or a plain failure
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"four_state: ERROR, {type(error).__name__}: {error}")
        sys.exit(2)
