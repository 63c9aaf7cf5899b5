#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def steady_state(path):
    """Records and core cycles of the workload run's steady state, as the bench prints them."""
    text = Path(path).read_text()
    interval = re.findall(r"^steady state: records (\d+) to (\d+) over core cycles (\d+) to (\d+)\s*$", text, re.M)
    cycles = re.findall(r"^FIGURE cycles (\d+)\s*$", text, re.M)
    printed = re.findall(r"^FIGURE windows_per_ms (\d+)\s*$", text, re.M)
    if len(interval) != 1 or len(cycles) != 1 or len(printed) != 1:
        raise Unreadable(f"{path} holds {len(interval)} steady-state lines, {len(cycles)} cycle figures and "
                         f"{len(printed)} throughput figures, not one of each")
    first, last, start, end = (int(value) for value in interval[0])
    count = int(cycles[0])
    if count != end - start or count <= 0 or last <= first:
        raise Unreadable(f"{path}: the steady state of records {first} to {last} over cycles {start} to {end} "
                         f"does not give its {count} cycles")
    # the bench's own figure at 115 MHz, which the same counts must give
    if (last - first) * 115000 // count != int(printed[0]):
        raise Unreadable(f"{path}: the bench prints {printed[0]} windows per ms, its counts give "
                         f"{(last - first) * 115000 // count}")
    return last - first, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="the workload run's log of the top's bench")
    parser.add_argument("--clock-mhz", type=float, required=True)
    parser.add_argument("--at-least", type=float, required=True, help="windows per ms")
    args = parser.parse_args()
    try:
        windows, cycles = steady_state(args.log)
    except (Unreadable, OSError) as error:
        print(f"throughput: ERROR, {error}")
        return 2
    rate = windows * args.clock_mhz * 1000 / cycles
    summary = (f"{rate:,.0f} windows per ms at {args.clock_mhz:g} MHz ({windows} records over {cycles} core cycles "
               f"of {args.log}), against at least {args.at_least:,.0f}")
    if rate < args.at_least:
        print(f"throughput: FAIL, {summary}")
        return 1
    print(f"throughput: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
