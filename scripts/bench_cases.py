#!/usr/bin/env python3

import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path


def file_list(design, models, out_file):
    description = json.loads(Path(design).read_text())
    names = list(models) + description["bench"]["files"] + description["files"]
    out_file.write_text("\n".join(names) + "\n")
    return description["bench"]["top"]


# a run passes when its last bench line is BENCH PASS and the simulator exits 0
def verdict(log_text, status):
    bench_lines = [line for line in log_text.splitlines() if line.startswith("BENCH ")]
    if status != 0:
        return f"FAIL, the simulator exited {status}"
    if not bench_lines:
        return "FAIL, no BENCH line in the log"
    if any(line.startswith("BENCH FAIL") for line in bench_lines):
        return "FAIL, " + next(line for line in bench_lines if line.startswith("BENCH FAIL"))
    if bench_lines[-1] != "BENCH PASS":
        return f"FAIL, the last bench line is '{bench_lines[-1]}'"
    return "PASS"


def main():
    parser = argparse.ArgumentParser(description="run testbench cases that sign-off's runs do not list")
    parser.add_argument("--design", required=True, help="designs/LEVEL.json")
    parser.add_argument("--model", action="append", default=[], help="a kit model the RTL instantiates")
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("cases", nargs="+", help="plusargs of one run, such as test=p_long_stall")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    top = file_list(args.design, args.model, files)

    failed = 0
    for case in args.cases:
        plusargs = ["+" + word for word in case.split()]
        command = shlex.split(args.simulator.format(files=files, top=top)) + plusargs
        log = work / (case.replace(" ", "_").replace("=", "_").replace(",", "_") + ".log")
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
            log.write_text(result.stdout)
            outcome = verdict(result.stdout, result.returncode)
        except subprocess.TimeoutExpired:
            outcome = f"FAIL, no result within {args.timeout} s"
        except OSError as error:
            outcome = f"FAIL, the simulator did not start: {error}"
        print(f"bench {Path(args.design).stem} {case}: {outcome}")
        failed += outcome != "PASS"

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
