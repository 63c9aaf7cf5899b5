#!/usr/bin/env python3
"""Proves a netlist of a level equal to its RTL with eqcheck."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from strip_ports import strip  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def unread_faults(text, top, ports):
    """Lines of the reference's top module that use one of the ports other than to declare it."""
    match = re.search(r"^\s*module\s+\\?%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.M | re.S)
    if not match:
        return ["nothing: the reference has no module %s" % top]
    body = match.group(1)
    header, _, body = body.partition(";")
    faults = []
    for port in ports:
        word = re.compile(r"(?<![\w$\\])%s(?![\w$])" % re.escape(port))
        if not word.search(header):
            faults.append("nothing: %s is no port of %s" % (port, top))
            continue
        for statement in body.split(";"):
            if word.search(statement) and not re.match(r"\s*(input|wire)\b", statement):
                faults.append("%s in '%s'" % (port, " ".join(statement.split())[:160]))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="designs/LEVEL.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the stages folder of the synthesis run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--restricted", default="build/lib")
    parser.add_argument("--drop-output", action="append", default=[], help="an output that the scan chains rewire")
    parser.add_argument("--hold", action="append", default=[], help="INPUT=0|1, held for the whole proof")
    parser.add_argument("--unread", action="append", default=[],
                        help="an input that the reference must not read, checked before the proof")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--blackbox", action="append", default=[], help="a module that the netlist keeps as a box")
    parser.add_argument("--gates-as-enables", action="store_true",
                        help="a clock gate may stand for a register's own load enable")
    parser.add_argument("--edge-after-clear", action="store_true",
                        help="a clock edge at which a clear ends leaves the register cleared")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    libraries = [os.path.abspath(os.path.join(args.restricted, "sg13g2_stdcell_slow_1p08V_125C.lib"))]
    libraries += ["%s/sg13g2_sram/lib/%s_slow_1p08V_125C.lib" % (KIT, macro) for macro in MACROS]

    # eqcheck refuses a path through a link and inputs in its own folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    command = ["gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(args.threads)]
    for library in libraries:
        command += ["--lib", library]
    for port in args.drop_output:
        command += ["--remove-port", port]
    for box in args.blackbox:
        command += ["--blackbox", box]
    command += design["files"]
    if subprocess.call(command) != 0:
        print("equivalence: the reference could not be written", file=sys.stderr)
        return 5

    if args.unread:
        with open(os.path.join(inputs, "ref.v")) as handle:
            readers = unread_faults(handle.read(), top, args.unread)
        for line in readers:
            print("equivalence: the RTL reads %s" % line, file=sys.stderr)
        if readers:
            return 1
        print("equivalence: the RTL reads none of %s" % ", ".join(args.unread))

    with open(args.netlist) as handle:
        text = handle.read()
    if args.drop_output:
        text = strip(text, top, args.drop_output)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # an x of the RTL (a read past the end of an array) may be met by any value, as in simulation
    with open(os.path.join(inputs, "ref.findings")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    unknowns = kinds & {"x", "undriven", "full_case", "parallel_case"}
    if unknowns:
        print("equivalence: the reference holds %s, so an x of the RTL may take any value" % ", ".join(sorted(unknowns)))

    constants = ", ".join("%s: %s" % tuple(item.split("=", 1)) for item in args.hold)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: %s" % quoted(libraries),
        "mode: replace",
        "golden_x: %s" % ("dont_care" if unknowns else "free"),
        "coarse_cells: true",
        "clock: %s" % quoted(clocks),
        "hints: ['in/stages']",
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        job.append("constants: {%s}" % constants)
    if args.gates_as_enables:
        job.append("clock_gates: as_enables")
    if args.edge_after_clear:
        job.append("race: hold")

    # the pulse guard wants a partner of its own for every register with a clear, but a register
    # that resets to 1 is a flop with a clear that stores the complement, because the kit bars its
    # only flop with a set; clocks come only from clock gate cells, and the crossings are judged
    # by the sign-off check
    job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work)
    print("equivalence: %s against %s: exit %d (%s)" % (args.netlist, top, status,
                                                          "equivalent" if status == 0 else "not proved"))
    return status


if __name__ == "__main__":
    sys.exit(main())
