import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bank_budget_search as search  # noqa: E402

# link words wait for the core domain to leave reset, two edges after the release
RESET_EDGES = 2

# cases that send more than the budget on purpose
EXPECTED_BREAKS = {
    "overflow": "a table packet fills link 0's FIFO until words are lost",
    "bank_turns": ("a bank that serves link 1 ahead of waiting table writes loses a word only in a burst above "
                   "the budget"),
}

# inputs of this check alone, left out of a run over every case; each must fail
BAD_CASES = {
    "bank_budget_bad": "11 words against bank 0 in 5 cycles after the first hit",
}


class CaseError(Exception):
    pass


def read_entries(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    lines = [line for line in lines if line and not line.startswith("//")]
    if not lines:
        raise CaseError("%s: empty" % path)
    try:
        count = int(lines[0], 16)
        values = [int(line, 16) for line in lines[1:]]
    except ValueError as error:
        raise CaseError("%s: %s" % (path, error))
    if count != len(values):
        raise CaseError("%s: header gives %d entries, file holds %d" % (path, count, len(values)))

    # as the testbench replays them: a wait from the last entry, link, op and word
    entries = []
    base = 0
    for index, value in enumerate(values):
        if value >> 36:
            raise CaseError("%s: entry %d is wider than 36 bits" % (path, index + 1))
        cycle = base + (value >> 24 & 0xFFF)
        link = value >> 22 & 3
        op = value >> 20 & 3
        word = value & 0xFFFFF
        entries.append((cycle, link, op, word))
        base = cycle + max(1, word) if op in (1, 2) else cycle
    return entries


def worst_window(costs, first, last):
    best = None
    excess = None
    for index in range(first, last + 1):
        if excess is None or excess < 0:
            excess, start, count = costs[index] - 1, index, costs[index]
        else:
            excess += costs[index] - 1
            count += costs[index]
        if best is None or excess > best[0]:
            best = (excess, start, index, count)
    return best


# Runs of overlapping shortest windows over the budget, each with the worst window inside it. A long
# breach stays over the budget for many cycles after it ends, so it is split at its shortest windows
# to keep a later burst from hiding in it.
def breaches(costs, slack):
    prefix = [0]
    for cost in costs:
        prefix.append(prefix[-1] + cost - 1)
    stack = []
    spans = []
    latest_start = -1
    for end in range(len(costs)):
        while stack and prefix[stack[-1]] >= prefix[end]:
            stack.pop()
        stack.append(end)
        limit = prefix[end + 1] - slack - 1
        low, high = 0, len(stack)
        while low < high:
            middle = (low + high) // 2
            if prefix[stack[middle]] <= limit:
                low = middle + 1
            else:
                high = middle
        if low == 0:
            continue
        start = stack[low - 1]
        if start <= latest_start:
            continue
        latest_start = start
        if spans and start <= spans[-1][1]:
            spans[-1][1] = end
        else:
            spans.append([start, end])
    return [worst_window(costs, first, last) for first, last in spans]


def describe(window, base=0):
    excess, start, end, count = window
    return "%d in %d cycles (%d-%d)" % (count, end - start + 1, start + base, end + base)


def check_case(path, model, counted_before):
    entries = read_entries(path)
    words = {}
    resets = []
    for cycle, link, op, word in entries:
        if op == 0:
            if (cycle, link) in words:
                raise CaseError("%s: link %d driven twice in cycle %d" % (path, link, cycle))
            words[cycle, link] = word
        elif op == 1:
            resets.append((cycle, cycle + max(1, word) + RESET_EDGES))
    last = max([cycle for cycle, _ in words] + [end for _, end in resets] + [0])

    # the table load after power-up counts only from counted_before cycles ahead of the first hit tail
    first_hit = None
    head_pending = [False] * 4
    for cycle in range(last + 1):
        if any(start <= cycle < end for start, end in resets):
            head_pending = [False] * 4
            continue
        for link in range(4):
            word = words.get((cycle, link))
            if word is None:
                continue
            if word >> 18 & 3 == 2 and head_pending[link] and first_hit is None:
                first_hit = cycle
            head_pending[link] = word >> 18 & 3 == 1
        if first_hit is not None:
            break
    counted_from = last + 1 if first_hit is None else first_hit - counted_before
    uncounted = 0

    # costs of each bank by cycle, in pieces between core resets
    pieces = []
    head_pending = [False] * 4
    address = 0
    ignore_data = True
    state = model.initial()
    lost = [0] * 4
    in_reset = 0
    for cycle in range(last + 1):
        if any(start <= cycle < end for start, end in resets):
            if any((cycle, link) in words for link in range(4)):
                in_reset += 1
            head_pending = [False] * 4
            address = 0
            ignore_data = True
            state = model.initial()
            continue
        if not pieces or pieces[-1][0] + len(pieces[-1][1]) != cycle:
            pieces.append((cycle, [], []))

        # link framing as the receivers see it
        item = None
        tails = [False] * 4
        for link in range(4):
            word = words.get((cycle, link))
            if word is None:
                continue
            kind = word >> 18 & 3
            if kind == 2 and head_pending[link]:
                tails[link] = True
                if link == 0:
                    item = search.HIT
            elif kind == 3 and link == 0:
                config_kind = word >> 16 & 3
                if config_kind == 0:
                    item = search.HEADER
                    address = word & 0xFFFF
                    ignore_data = False
                elif config_kind == 1 and not ignore_data:
                    item = search.data_item(address)
                    address = (address + 1) & 0xFFFF
            head_pending[link] = kind == 1

        cost0 = (model.weight0[item] if item is not None else 0) + tails[1]
        cost1 = (model.weight1[item] if item is not None else 0) + tails[2] + tails[3]
        if cycle < counted_from:
            uncounted += cost0 + cost1 > 0
            cost0 = cost1 = 0
        pieces[-1][1].append(cost0)
        pieces[-1][2].append(cost1)

        # the cycle model with every partition queue taking whatever comes
        outcome = model.pops(state)[0]
        choice = (item, state[8], tails[1], tails[2], tails[3], True, 0)
        state, dropped = model.step(state, outcome, choice, budget=False)
        for link in dropped:
            lost[link] += 1
            if link == 0:
                ignore_data = True

    worst = [None, None]
    broken = [[], []]
    for base, *costs in pieces:
        for bank in (0, 1):
            window = worst_window(costs[bank], 0, len(costs[bank]) - 1)
            if window and (worst[bank] is None or window[0] > worst[bank][0][0]):
                worst[bank] = (window, base)
            broken[bank] += [(window, base) for window in breaches(costs[bank], model.slack)]
    return worst, broken, lost, in_reset, uncounted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                         "cases"))
    parser.add_argument("--slack", type=int, default=2)
    parser.add_argument("--bank1-weight", type=int, default=3)
    parser.add_argument("--part-weight", type=int, default=1)
    parser.add_argument("--counted-before", type=int, default=0, metavar="K",
                        help="count the power-up load from K cycles before the first hit")
    parser.add_argument("--verbose", action="store_true", help="list every run of windows over the budget")
    parser.add_argument("names", nargs="*", help="case names, every link.hex case when none is given")
    arguments = parser.parse_args()

    model = search.Model(arguments.slack, arguments.bank1_weight, arguments.part_weight, hold_all=True)
    if arguments.names:
        paths = [os.path.join(arguments.cases, name + ".link.hex") for name in arguments.names]
    else:
        paths = sorted(path for path in glob.glob(os.path.join(arguments.cases, "*.link.hex"))
                       if os.path.basename(path)[:-len(".link.hex")] not in BAD_CASES)
    if not paths:
        print("FAIL: no link.hex case in %s" % arguments.cases)
        return 2

    print("budget: n + %d, data word to bank 1 counts %d against bank 0, partition word %d"
          % (arguments.slack, arguments.bank1_weight, arguments.part_weight))
    print("words before the first hit after power-up count from %d cycles ahead of it" % arguments.counted_before)
    print("%-14s %-34s %-34s %-7s %s" % ("case", "bank 0 worst window", "bank 1 worst window", "breaks",
                                          "lost in the model, by link"))
    unexpected = []
    for path in paths:
        name = os.path.basename(path)[:-len(".link.hex")]
        try:
            worst, broken, lost, in_reset, uncounted = check_case(path, model, arguments.counted_before)
        except (CaseError, OSError) as error:
            print("FAIL: %s" % error)
            return 2
        columns = []
        for bank in (0, 1):
            if worst[bank] is None:
                columns.append("no cycles")
            else:
                columns.append(describe(*worst[bank]) + (" BREAKS" if broken[bank] else ""))
        count = len(broken[0]) + len(broken[1])
        note = ""
        if count and name in EXPECTED_BREAKS:
            note = "  expected: " + EXPECTED_BREAKS[name]
        elif count and name in BAD_CASES:
            note = "  bad input: " + BAD_CASES[name]
            unexpected.append(name)
        elif count:
            note = "  not expected"
            unexpected.append(name)
        elif name in EXPECTED_BREAKS:
            note = "  expected to break and does not"
            unexpected.append(name)
        if uncounted:
            note += "  (%d words before the first hit, not counted)" % uncounted
        if in_reset:
            note += "  (%d cycles with link words in reset, not counted)" % in_reset
        print("%-14s %-34s %-34s %-7d %s%s" % (name, columns[0], columns[1], count,
                                            " ".join(str(value) for value in lost), note))
        if arguments.verbose:
            for bank in (0, 1):
                for window, base in broken[bank]:
                    print("%14s bank %d: %s, limit %d" % ("", bank, describe(window, base),
                                                         window[2] - window[1] + 1 + model.slack))

    if unexpected:
        print("FAIL: %s" % ", ".join(unexpected))
        return 1
    print("PASS: every case keeps the budget except those that break it on purpose")
    return 0


if __name__ == "__main__":
    sys.exit(main())
