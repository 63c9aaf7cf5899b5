import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

CHECKS = {"setup", "hold", "recovery", "removal", "output setup", "output hold"}


class Unread(Exception):
    pass


def read_paths(name):
    rows = []
    references = {}
    for number, line in enumerate(Path(name).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "reference" and len(fields) == 5:
                references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                continue
            if len(fields) != 6 or fields[0] not in ("input", "output") or fields[1] not in ("max", "min"):
                raise ValueError
            slack = float(fields[4])
        except ValueError:
            raise Unread(f"unread line {number} in {name}: {line}")
        direction, side, pin, end, _, start = fields
        rows.append((direction, side, pin, end, slack, start))
    if not rows:
        raise Unread(f"{name} holds no path")
    return rows, references


def partition_of(pin):
    return pin.split("/", 1)[0]


# pairs of one view: (group, side, pin, endpoint) to (slack, startpoint, far end). An input pin
# of a model is itself the endpoint, so the flat view keeps the worst endpoint inside the
# partition there
def pairs_of(rows, view):
    pairs = {}
    for direction, side, pin, end, slack, start in rows:
        inside = end.startswith(partition_of(pin) + "/")
        if direction == "output":
            key = ("out", side, pin, end)
        elif view == "models" and end == pin or view == "flat" and inside:
            key = ("in", side, pin, pin)
        else:
            key = ("through", side, pin, end)
        if key not in pairs or slack < pairs[key][0]:
            pairs[key] = (slack, start, end)
    return pairs


# a top port's budget counts from the clock arrival at the reference register, late for setup
# and early for hold, which is a different register in each view: the slack is taken as if
# that arrival were zero
def port_shift(key, pair, references):
    group, side, pin, end = key
    _, start, _ = pair
    if group == "out" and "/" not in end:
        sign = -1 if side == "max" else 1
    elif group in ("in", "through") and "/" not in start:
        sign = 1 if side == "max" else -1
    else:
        return 0.0
    if "core_clk" not in references:
        raise Unread(f"{describe(key)} starts or ends at a top port, and the view names no reference register")
    _, late, early = references["core_clk"]
    return sign * (late if side == "max" else early)


def read_signoff_rows(name):
    rows = []
    for number, line in enumerate(Path(name).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min") or fields[2] not in CHECKS:
            raise Unread(f"unread line {number} in {name}: {line}")
        try:
            slack = float(fields[4])
        except ValueError:
            raise Unread(f"unread slack on line {number} in {name}: {line}")
        rows.append((fields[1], fields[5], fields[6], slack))
    if not rows:
        raise Unread(f"{name} lists no endpoint slack")
    return rows


def check_signed(report, files):
    inputs = json.loads(Path(report).read_text()).get("inputs")
    if not isinstance(inputs, dict):
        raise Unread(f"{report} lists no inputs")
    # a folder of links (the checks of an ECO's layout) names the same files by other paths
    for name in files:
        listed = [value for key, value in inputs.items() if key == name or key.endswith("/" + name)
                  or os.path.realpath(key) == os.path.realpath(name)]
        if not listed:
            raise Unread(f"{report} lists no input {name}")
        if hashlib.sha256(Path(name).read_bytes()).hexdigest() != listed[0]:
            raise Unread(f"{name} is not the file that sign-off judged ({report})")


def describe(key):
    group, side, pin, end = key
    return f"{side} {pin}" if group == "in" else f"{side} {pin} -> {end}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--signoff-table", required=True)
    parser.add_argument("--signed", nargs=2, action="append", default=[], metavar=("REPORT", "FILE"))
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--reproduction-ps", type=float, required=True)
    parser.add_argument("--pairs", required=True)
    arguments = parser.parse_args()
    label = f"edge_timing {arguments.label}"

    try:
        for report, name in arguments.signed:
            check_signed(report, [name])
        model_rows, model_references = read_paths(arguments.models)
        flat_rows, flat_references = read_paths(arguments.flat)
        models = pairs_of(model_rows, "models")
        flat = pairs_of(flat_rows, "flat")
        signoff = read_signoff_rows(arguments.signoff_table)
        shifts = {key: (port_shift(key, models[key], model_references), port_shift(key, flat[key], flat_references))
                  for key in set(models) & set(flat)}
    except (Unread, OSError, ValueError) as error:
        print(f"{label}: ERROR, {error}")
        return 2

    # the models' timing against sign-off's own table, wherever its worst path at an endpoint
    # crosses a partition edge
    matched = 0
    mismatched = []
    largest = 0.0
    for side, end, start, slack in signoff:
        if re.match(r"u_part\d+/", end):
            key = ("in", side, end, end)
        elif re.match(r"u_part\d+/", start):
            key = ("out", side, start, end)
        else:
            continue
        matched += 1
        if key not in models:
            mismatched.append(f"{describe(key)} is in the sign-off table only")
            continue
        difference = (models[key][0] - slack) * 1e3
        largest = max(largest, abs(difference))
        if abs(difference) > arguments.reproduction_ps:
            mismatched.append(f"{describe(key)} {models[key][0]:.4f} ns against sign-off's {slack:.4f} ({difference:+.1f} ps)")
    if matched == 0:
        print(f"{label}: ERROR, the sign-off table holds no path across a partition edge")
        return 2

    compared = []
    flat_only = sorted(key for key in flat if key not in models)
    models_only = sorted(key for key in models if key not in flat)
    for key in sorted(set(models) & set(flat)):
        model_shift, flat_shift = shifts[key]
        difference = ((flat[key][0] + flat_shift) - (models[key][0] + model_shift)) * 1e3
        compared.append((difference, key))
    if not compared:
        print(f"{label}: ERROR, no path across a partition edge is timed in both views")
        return 2

    with open(arguments.pairs, "w") as table:
        for difference, key in compared:
            group, side, pin, end = key
            model_shift, flat_shift = shifts[key]
            table.write("\t".join([group, side, pin, end, f"{models[key][0]:.6f}", f"{flat[key][0]:.6f}",
                                   f"{(flat_shift - model_shift) * 1e3:+.2f}", f"{difference:+.2f}",
                                   models[key][1], flat[key][1], flat[key][2]]) + "\n")

    def figures_of(key, difference):
        model_shift, flat_shift = shifts[key]
        reference = f", reference {(flat_shift - model_shift) * 1e3:+.1f} ps" if flat_shift or model_shift else ""
        return f"flat {flat[key][0]:.4f} ns, models {models[key][0]:.4f} ({difference:+.1f} ps{reference})"

    faults = [f"{describe(key)} {figures_of(key, difference)}"
              for difference, key in sorted(compared, key=lambda item: -abs(item[0]))
              if abs(difference) > arguments.tolerance_ps]
    faults += [f"{describe(key)} timed flat only ({flat[key][0]:.4f} ns)" for key in flat_only]
    faults += [f"model timing: {text}" for text in mismatched]

    counts = {group: sum(1 for _, key in compared if key[0] == group) for group in ("in", "out", "through")}
    furthest = {}
    for difference, key in compared:
        name = (key[0], key[1])
        if name not in furthest or abs(difference) > abs(furthest[name][0]):
            furthest[name] = (difference, key)
    for (group, side), (difference, key) in sorted(furthest.items()):
        print(f"  furthest {group} {side}: {describe(key)}, {figures_of(key, difference)}")
    for view, references in (("models", model_references), ("flat", flat_references)):
        for clock, (pin, late, early) in sorted(references.items()):
            print(f"  {view}: {clock} port budgets count from {pin}, {late:.4f} ns late, {early:.4f} ns early")
    worst = max(compared, key=lambda item: abs(item[0]))
    figures = (f"{len(compared)} pairs ({counts['in']} in, {counts['out']} out, {counts['through']} through), "
               f"furthest {worst[0]:+.1f} ps ({describe(worst[1])}) against {arguments.tolerance_ps:.0f} ps, "
               f"{matched - len(mismatched)} of {matched} sign-off rows within {arguments.reproduction_ps:.0f} ps "
               f"(largest {largest:.1f}), "
               f"{len(models_only)} paths timed by the models only")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"{label}: FAIL, {len(faults)} faults, {figures}")
        return 1
    print(f"{label}: PASS, {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
