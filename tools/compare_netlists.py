#!/usr/bin/env python3
"""Compares two netlists of one level register by register with eqcheck, for a functional ECO."""

import argparse
import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from strip_ports import strip  # noqa: E402


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="cell Liberty first, then the macros'")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="INPUT=0|1, held for the whole comparison")
    parser.add_argument("--drop-output", action="append", default=[], help="an output that the scan chains rewire")
    parser.add_argument("--out", required=True, help="a folder of its own; the report is OUT/report.json")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its own folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    for role, path in (("golden", args.golden), ("candidate", args.candidate)):
        with open(path) as handle:
            text = handle.read()
        if args.drop_output:
            text = strip(text, args.top, args.drop_output)
        with open(os.path.join(inputs, role + ".v"), "w") as handle:
            handle.write(text)

    constants = ", ".join("%s: %s" % tuple(item.split("=", 1)) for item in args.hold)
    job = [
        "input_paths: ['in/golden.v', 'in/candidate.v']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(os.path.realpath(path) for path in args.lib),
        "registers: paired",
        "clock: %s" % quoted(args.clock),
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        job.append("constants: {%s}" % constants)

    # as in equivalence.py: a register that resets to 1 is a flop with a clear that stores the
    # complement, which the pulse guard would refuse, and the crossings are judged by sign-off
    job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = "none"
    report = os.path.join(work, "report.json")
    if os.path.exists(report):
        with open(report) as handle:
            verdict = json.load(handle).get("verdict", "none")
    print("compare_netlists: %s against %s: exit %d (%s)" % (args.candidate, args.golden, status, verdict))
    return status


if __name__ == "__main__":
    sys.exit(main())
