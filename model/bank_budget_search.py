import argparse
import sys
import time

DEPTH = 4

# link 0 items
HIT = 0
HEADER = 1
BANK0 = 2
BANK1 = 3
PART = 4
OTHER = 5

# address classes of the next data word; a status request is a partition word at one address, so
# two of them need a header between
NO_HEADER = 0
ANY = 1
AT_BANK0 = 2
AT_BANK1 = 3
AT_OTHER = 4
AT_STATUS = 5
AT_PART = 6

NEXT_CLASSES = {
    NO_HEADER: (),
    ANY: (AT_BANK0, AT_BANK1, AT_OTHER, AT_STATUS, AT_PART),
    AT_BANK0: (AT_BANK0, AT_BANK1),
    AT_BANK1: (AT_BANK1, AT_OTHER),
    AT_OTHER: (AT_OTHER, AT_BANK0, AT_STATUS, AT_PART),
    AT_STATUS: (AT_OTHER,),
    AT_PART: (AT_PART, AT_OTHER),
}

CLASS_ITEM = {AT_BANK0: BANK0, AT_BANK1: BANK1, AT_OTHER: OTHER, AT_STATUS: PART, AT_PART: PART}
CLASS_NAMES = {AT_BANK0: "bank 0 data", AT_BANK1: "bank 1 data", AT_OTHER: "other data", AT_STATUS: "status request",
               AT_PART: "partition data"}

# a phase below 0 is the table load after power-up, before any hit, whose words are not counted; from
# then on the phase is the number of counted cycles left before a hit may be sent
LOADING = -1

# turn state of a bank, as last_served in the straw table
SERVED_A = 0
SERVED_B = 1
SERVED_WRITE = 2


# the link 0 item of a data word, by its address
def data_item(address):
    if address <= 0x1FF:
        return BANK0
    if address <= 0x3FF:
        return BANK1
    if address == 0x1002 or address >> 10 == 0b001000 or address >> 8 == 0x2F:
        return PART
    return OTHER


def arbitrate(last, want_a, want_b, want_write):
    if last == SERVED_A:
        order = ((want_b, SERVED_B), (want_write, SERVED_WRITE), (want_a, SERVED_A))
    elif last == SERVED_B:
        order = ((want_write, SERVED_WRITE), (want_a, SERVED_A), (want_b, SERVED_B))
    else:
        order = ((want_a, SERVED_A), (want_b, SERVED_B), (want_write, SERVED_WRITE))
    for want, grant in order:
        if want:
            return grant
    return None


class Inconsistent(Exception):
    pass


class Model:
    def __init__(self, slack=2, bank1_weight=3, part_weight=1, hold_all=False, any_order=False, load=True,
                 counted_before=0):
        self.slack = slack
        self.load = load
        self.counted_before = counted_before
        self.weight0 = {HIT: 1, HEADER: 1, BANK0: 1, BANK1: bank1_weight, PART: part_weight, OTHER: 1}
        self.weight1 = {HIT: 0, HEADER: 0, BANK0: 0, BANK1: 1, PART: 1, OTHER: 0}
        self.hold_all = hold_all
        self.next_classes = NEXT_CLASSES
        if any_order:
            self.next_classes = {address_class: (() if address_class == NO_HEADER else NEXT_CLASSES[ANY])
                                 for address_class in NEXT_CLASSES}

    def initial(self):
        # fifo 0, fifo 1 to 3 counts, item flags of the last cycle, turns, busy stage, address class, window excess,
        # phase; the flags are set because no head is pending when the core leaves reset
        return ((), 0, 0, 0, 0b1111, SERVED_WRITE, SERVED_WRITE, 0, NO_HEADER, 0, 0, LOADING if self.load else 0)

    # pops of one cycle from the heads, one outcome per choice of which waiting hits a partition word holds
    def pops(self, state):
        fifo0, count1, count2, count3, _, last0, last1, busy, _, _, _, _ = state
        head0 = fifo0[0] if fifo0 else None
        outcomes = []

        # partition word at link 0 head
        taken = head0 == PART and busy == 0
        if taken and not self.hold_all:
            holds = [(h1, h2, h3) for h1 in self.hold_choices(count1) for h2 in self.hold_choices(count2)
                     for h3 in self.hold_choices(count3)]
        elif taken:
            holds = [(count1 > 0, count2 > 0, count3 > 0)]
        else:
            holds = [(False, False, False)]

        for held1, held2, held3 in holds:
            pop0 = head0 in (HEADER, OTHER, PART)
            grant0 = arbitrate(last0, head0 == HIT, count1 > 0 and not held1, head0 == BANK0)
            grant1 = arbitrate(last1, count2 > 0 and not held2, count3 > 0 and not held3, head0 == BANK1)
            pop0 = pop0 or grant0 in (SERVED_A, SERVED_WRITE) or grant1 == SERVED_WRITE
            if grant0 == SERVED_WRITE and head0 != BANK0 or grant1 == SERVED_WRITE and head0 != BANK1:
                raise Inconsistent("a bank took a write that is not at link 0 head: %r" % (state,))
            if grant0 == SERVED_A and head0 != HIT:
                raise Inconsistent("bank 0 granted link 0 without a hit at its head: %r" % (state,))
            pop1 = grant0 == SERVED_B
            pop2 = grant1 == SERVED_A
            pop3 = grant1 == SERVED_B
            next0 = last0 if grant0 is None else grant0
            next1 = last1 if grant1 is None else grant1
            next_busy = 1 if taken else (busy + 1 if 0 < busy < 3 else 0)
            outcomes.append((pop0, pop1, pop2, pop3, next0, next1, next_busy))
        return outcomes

    @staticmethod
    def hold_choices(count):
        return (False, True) if count > 0 else (False,)

    # words that enter the fifos in this cycle: for link 0 an item code and the new address class, then whether
    # the cycle counts against the budget and the phase that follows
    def inputs(self, state):
        phase = state[11]
        choices = []
        if phase == LOADING:
            choices += self.phase_inputs(state, False, False, LOADING)
            first = self.counted_before
            choices += self.phase_inputs(state, True, first == 0, max(0, first - 1))
        else:
            choices += self.phase_inputs(state, True, phase == 0, max(0, phase - 1))
        return choices

    def phase_inputs(self, state, counted, hits, next_phase):
        previous, address_class = state[4], state[8]
        link0 = [(None, address_class)]
        if hits and not previous & 1:
            link0.append((HIT, address_class))
        link0.append((HEADER, ANY))
        for next_class in self.next_classes[address_class]:
            link0.append((CLASS_ITEM[next_class], next_class))
        others = [(False,) if not hits or previous >> k & 1 else (False, True) for k in (1, 2, 3)]
        choices = []
        for item, next_class in link0:
            for tail1 in others[0]:
                for tail2 in others[1]:
                    for tail3 in others[2]:
                        choices.append((item, next_class, tail1, tail2, tail3, counted, next_phase))
        return choices

    def step(self, state, outcome, choice, budget=True):
        fifo0, count1, count2, count3, _, _, _, _, _, excess0, excess1, _ = state
        pop0, pop1, pop2, pop3, next0, next1, next_busy = outcome
        item, next_class, tail1, tail2, tail3, counted, next_phase = choice

        # The excess is the most words less cycles over windows that end in this cycle, so one number per bank
        # covers windows of every length.
        cost0 = (self.weight0[item] if item is not None else 0) + tail1
        cost1 = (self.weight1[item] if item is not None else 0) + tail2 + tail3
        if budget and counted and (excess0 + cost0 - 1 > self.slack or excess1 + cost1 - 1 > self.slack):
            return None, None
        next_excess0 = min(self.slack, max(0, excess0 + cost0 - 1)) if counted else 0
        next_excess1 = min(self.slack, max(0, excess1 + cost1 - 1)) if counted else 0

        # a full fifo drops the word even when it pops in the same cycle
        lost = []
        if item is not None and len(fifo0) == DEPTH:
            lost.append(0)
            item = None
        tails = [tail1, tail2, tail3]
        for link, count in ((1, count1), (2, count2), (3, count3)):
            if tails[link - 1] and count == DEPTH:
                lost.append(link)
                tails[link - 1] = False

        if pop0:
            if not fifo0:
                raise Inconsistent("pop of an empty link 0 fifo: %r" % (state,))
            fifo0 = fifo0[1:]
        if item is not None:
            fifo0 = fifo0 + (item,)
        counts = []
        for count, popped, tail in ((count1, pop1, tails[0]), (count2, pop2, tails[1]), (count3, pop3, tails[2])):
            if popped and count == 0:
                raise Inconsistent("pop of an empty link fifo: %r" % (state,))
            count = count - popped + tail
            if not 0 <= count <= DEPTH:
                raise Inconsistent("link fifo count %d: %r" % (count, state))
            counts.append(count)
        if len(fifo0) > DEPTH:
            raise Inconsistent("link 0 fifo holds %d items: %r" % (len(fifo0), state))
        previous = (choice[0] is not None) | tail1 << 1 | tail2 << 2 | tail3 << 3
        return (fifo0, counts[0], counts[1], counts[2], previous, next0, next1, next_busy, next_class,
                next_excess0, next_excess1, next_phase), lost


def describe(choice, following):
    item, next_class, tail1, tail2, tail3, counted = choice[:6]
    words = [] if counted else ["(load)"]
    if item == HIT:
        words.append("link 0 tail")
    elif item == HEADER:
        words.append("link 0 header")
    elif item is not None:
        words.append("link 0 " + CLASS_NAMES[next_class])
    for link, tail in ((1, tail1), (2, tail2), (3, tail3)):
        if tail:
            words.append("link %d tail" % link)
    if following is not None:
        for link in range(4):
            if (following[0] == HIT) if link == 0 else following[1 + link]:
                words.append("link %d head" % link)
    return ", ".join(words) if words else "-"


def search(model, time_limit, progress):
    start = time.monotonic()
    first = model.initial()
    parent = {first: None}
    frontier = [first]
    depth = 0
    transitions = 0
    while frontier:
        following = []
        for state in frontier:
            for outcome in model.pops(state):
                for choice in model.inputs(state):
                    successor, lost = model.step(state, outcome, choice)
                    transitions += 1
                    if lost:
                        return parent, depth, transitions, (state, choice, lost)
                    if successor is None or successor in parent:
                        continue
                    parent[successor] = (state, choice)
                    following.append(successor)
            if time.monotonic() - start > time_limit:
                raise TimeoutError("%d states after %.1f s at cycle %d" % (len(parent), time_limit, depth))
        depth += 1
        frontier = following
        if progress:
            print("cycle %d: %d states, %d new" % (depth, len(parent), len(frontier)), flush=True)
    return parent, depth, transitions, None


def trace(parent, state):
    steps = []
    while parent[state] is not None:
        state, choice = parent[state]
        steps.append(choice)
    steps.reverse()
    return steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", type=int, default=2, help="words over n allowed in any n cycles")
    parser.add_argument("--bank1-weight", type=int, default=3, help="bank 0 count of a data word to bank 1")
    parser.add_argument("--part-weight", type=int, default=1, help="bank 0 count of a partition word")
    parser.add_argument("--hold-all", action="store_true",
                        help="a taken partition word holds every waiting hit instead of any choice of them")
    parser.add_argument("--any-order", action="store_true",
                        help="data words of any kind in any order, as if each had its own header")
    parser.add_argument("--no-load", action="store_true",
                        help="count every word from the core reset on, without the table load after power-up")
    parser.add_argument("--counted-before", type=int, default=0, metavar="K",
                        help="count the load words of the last K cycles before the first hit")
    parser.add_argument("--time-limit", type=float, default=170.0)
    parser.add_argument("--progress", action="store_true")
    arguments = parser.parse_args()

    model = Model(arguments.slack, arguments.bank1_weight, arguments.part_weight, arguments.hold_all,
                  arguments.any_order, not arguments.no_load, arguments.counted_before)
    print("budget: n + %d, data word to bank 1 counts %d against bank 0, partition word %d"
          % (arguments.slack, arguments.bank1_weight, arguments.part_weight))
    if arguments.no_load:
        print("every word counts from the core reset on")
    else:
        print("link 0 words before the first hit after power-up count only in the last %d cycles before it"
              % arguments.counted_before)
    start = time.monotonic()
    try:
        parent, depth, transitions, found = search(model, arguments.time_limit, arguments.progress)
    except TimeoutError as error:
        print("FAIL: search did not finish: %s" % error)
        return 2
    except Inconsistent as error:
        print("FAIL: model inconsistency: %s" % error)
        return 3
    elapsed = time.monotonic() - start

    print("states explored %d, transitions %d, %.1f s" % (len(parent), transitions, elapsed))
    if found:
        state, choice, lost = found
        steps = trace(parent, state) + [choice]
        print("FAIL: link %s fifo overflows, link words of the shortest stream within the budget:"
              % " and ".join(str(link) for link in lost))
        print("  from the first cycle out of core reset; the word in cycle %d is lost" % (len(steps) - 1))
        for cycle in range(len(steps)):
            following = steps[cycle + 1] if cycle + 1 < len(steps) else None
            print("  %3d  %s" % (cycle, describe(steps[cycle], following)))
        return 1
    print("every reachable state explored, deepest at cycle %d" % depth)
    print("PASS: no stream within the budget overflows a link fifo")
    return 0


if __name__ == "__main__":
    sys.exit(main())
