import argparse
import array
import sys
import time

RUN = 0b000
HALT = 0b100
STOP = 0b110
CLEAR = 0b111
RESTART = 0b011
REQUEST = 0b101

OLD_STOP = 0b10
OLD_CLEAR = 0b11
OLD_RESTART = 0b01

NAMES = {
    "new": {RUN: "run", HALT: "halt", STOP: "stop", CLEAR: "clear", RESTART: "restart", REQUEST: "request"},
    "old": {RUN: "run", OLD_STOP: "stop", OLD_CLEAR: "clear", OLD_RESTART: "restart"},
}


def gray(value):
    return value ^ (value >> 1)


def size(bits):
    global MASK, SLOT, LAP, SPACE_LIMIT, BINARY
    MASK = (1 << bits) - 1
    SLOT = (1 << (bits - 1)) - 1
    LAP = bits - 1
    # the writer here offers a word in the cycle that it sees space, so one word of margin is enough
    SPACE_LIMIT = SLOT
    BINARY = [0] * (1 << bits)
    for number in range(1 << bits):
        BINARY[gray(number)] = number


size(3)


def subsets(mask):
    found = [0]
    bit = 1
    while bit <= mask:
        if mask & bit:
            found += [value | bit for value in found]
        bit <<= 1
    return tuple(found)


SUBSETS = [subsets(mask) for mask in range(8)]


# a control word holds the state in bits 2:0 and the last sample of the other side's state above
# it, and the old handshake keeps its cleared flag in bit 6

def new_write(control, seen):
    state = control & 7
    last = control >> 3
    running = state == RUN or state == RESTART
    clear = False
    following = state
    if seen == last:
        if seen == REQUEST:
            following = HALT
        elif state == HALT:
            if seen == HALT:
                following = STOP
        elif state == STOP:
            if seen == STOP:
                following = CLEAR
                clear = True
        elif state == CLEAR:
            if seen == CLEAR:
                following = RESTART
        elif state == RESTART:
            if seen == RESTART or seen == RUN:
                following = RUN
    return following | seen << 3, clear, running


def new_read(control, seen):
    state = control & 7
    last = control >> 3
    running = state == RUN or state == RESTART
    clear = False
    following = state
    if seen == last:
        if seen == HALT:
            following = HALT
        elif state == HALT:
            if seen == STOP or seen == CLEAR:
                following = STOP
            elif seen == RESTART or seen == RUN:
                following = REQUEST
        elif state == STOP:
            if seen == CLEAR:
                following = CLEAR
                clear = True
            elif seen == RESTART or seen == RUN:
                following = REQUEST
        elif state == CLEAR:
            if seen == RESTART:
                following = RESTART
            elif seen == STOP or seen == RUN:
                following = REQUEST
        elif state == RESTART:
            if seen == RUN:
                following = RUN
            elif seen == STOP or seen == CLEAR:
                following = REQUEST
        elif state == RUN:
            if seen == STOP or seen == CLEAR or seen == RESTART:
                following = REQUEST
    return following | seen << 3, clear, running


def old_write(control, seen):
    state = control & 7
    last = (control >> 3) & 7
    cleared = control >> 6
    stop_seen = seen == OLD_STOP and last == OLD_STOP
    stopped_seen = seen == OLD_CLEAR or stop_seen
    running = not state >> 1
    clear = state == OLD_STOP and stop_seen
    following = state
    if state == RUN:
        if stopped_seen:
            following = OLD_STOP
    elif state == OLD_STOP:
        if clear and cleared:
            following = OLD_CLEAR
    elif state == OLD_CLEAR:
        if seen & 1:
            following = OLD_RESTART
    elif stop_seen:
        following = OLD_STOP
    elif not seen >> 1:
        following = RUN
    return following | seen << 3 | int(clear) << 6, clear, running


def old_read(control, seen):
    state = control & 7
    last = (control >> 3) & 7
    cleared = control >> 6
    stop_seen = seen == OLD_STOP and last == OLD_STOP
    stopped_seen = seen == OLD_CLEAR or stop_seen
    running = not state >> 1
    clear = state == OLD_STOP and seen == OLD_CLEAR
    following = state
    if state == RUN:
        if stopped_seen:
            following = OLD_STOP
    elif state == OLD_STOP:
        if clear and cleared:
            following = OLD_CLEAR
    elif state == OLD_CLEAR:
        if stop_seen:
            following = OLD_STOP
        elif seen & 1:
            following = OLD_RESTART
    elif stop_seen:
        following = OLD_STOP
    elif not seen >> 1:
        following = RUN
    return following | seen << 3 | int(clear) << 6, clear, running


HANDSHAKES = {
    "new": (new_write, new_read, HALT, REQUEST),
    "old": (old_write, old_read, OLD_STOP, OLD_STOP),
}

# state fields
(CORE_RESET, WRITE_CONTROL, WRITE_SEEN_1, WRITE_SEEN_2, WRITE_GRAY_1, WRITE_GRAY_2, READ_COPY,
 SPACE, WRITE_BINARY, UP_RESET, READ_CONTROL, READ_SEEN_1, READ_SEEN_2, READ_GRAY_1, READ_GRAY_2,
 WRITE_COPY, READ_BINARY, PENDING, LOADED, LOADED_FRESH, READ_STATE_CHANGED, READ_GRAY_CHANGED,
 WRITE_STATE_CHANGED, WRITE_GRAY_CHANGED, MEMORY) = range(25)
FIELDS = 25

# reset input levels: 3 asserted, 2 and 1 releasing through the reset synchronizer, 0 released
ASSERTED = 3


class Failure(Exception):
    pass


def core_edge(handshake, s, out):
    write_step = handshake[0]
    reset = s[CORE_RESET]
    if reset:
        # the synchronizer clocks run in reset, so a change older than this edge is settled
        t = list(s)
        if reset < ASSERTED:
            t[CORE_RESET] = reset - 1
        t[READ_STATE_CHANGED] = 0
        t[READ_GRAY_CHANGED] = 0
        out.append(tuple(t))
        return

    control = s[WRITE_CONTROL]
    following, clear, running = write_step(control, s[WRITE_SEEN_2])
    pointer = s[WRITE_BINARY]
    memory = s[MEMORY]
    copy = s[READ_COPY]

    t = list(s)
    t[WRITE_CONTROL] = following
    t[WRITE_SEEN_2] = s[WRITE_SEEN_1]
    t[WRITE_GRAY_2] = s[WRITE_GRAY_1]
    if clear:
        t[READ_COPY] = 0
    elif running:
        t[READ_COPY] = BINARY[s[WRITE_GRAY_2]]
    t[READ_STATE_CHANGED] = 0
    t[READ_GRAY_CHANGED] = 0
    t[WRITE_STATE_CHANGED] = s[WRITE_STATE_CHANGED] | ((control ^ following) & 7)

    # the writer may offer a word only in a cycle that has space
    choices = []
    if clear:
        choices.append((0, 0, 0))
    else:
        choices.append((pointer, memory, 0))
        if running and s[SPACE]:
            slot = pointer & SLOT
            if (memory >> (2 * slot)) & 3:
                raise Failure("unread word overwritten")
            stored = (memory & ~(3 << (2 * slot))) | ((1 + (pointer >> LAP)) << (2 * slot))
            choices.append(((pointer + 1) & MASK, stored, 1))

    read_state = s[READ_CONTROL] & 7
    read_gray = gray(s[READ_BINARY])
    state_sample = SUBSETS[s[READ_STATE_CHANGED]]
    gray_sample = SUBSETS[s[READ_GRAY_CHANGED]]
    for after, stored, written in choices:
        t[WRITE_BINARY] = after
        t[MEMORY] = stored
        t[SPACE] = int(running and ((after - copy) & MASK) <= SPACE_LIMIT)
        t[WRITE_GRAY_CHANGED] = s[WRITE_GRAY_CHANGED] | (gray(pointer) ^ gray(after))
        for a in state_sample:
            t[WRITE_SEEN_1] = read_state ^ a
            for b in gray_sample:
                t[WRITE_GRAY_1] = read_gray ^ b
                out.append(tuple(t))


def up_edge(handshake, s, out):
    read_step = handshake[1]
    reset = s[UP_RESET]
    if reset:
        t = list(s)
        if reset < ASSERTED:
            t[UP_RESET] = reset - 1
        t[WRITE_STATE_CHANGED] = 0
        t[WRITE_GRAY_CHANGED] = 0
        out.append(tuple(t))
        return

    control = s[READ_CONTROL]
    following, clear, running = read_step(control, s[READ_SEEN_2])
    if s[LOADED] and running and not s[LOADED_FRESH]:
        raise Failure("word read before a stop offered after it")
    pointer = s[READ_BINARY]
    copy = s[WRITE_COPY]

    t = list(s)
    t[READ_CONTROL] = following
    t[READ_SEEN_2] = s[READ_SEEN_1]
    t[READ_GRAY_2] = s[READ_GRAY_1]
    if clear:
        t[WRITE_COPY] = 0
    elif running:
        t[WRITE_COPY] = BINARY[s[READ_GRAY_2]]
    t[LOADED] = s[PENDING]
    t[LOADED_FRESH] = int(s[PENDING] and running)
    t[WRITE_STATE_CHANGED] = 0
    t[WRITE_GRAY_CHANGED] = 0
    t[READ_STATE_CHANGED] = s[READ_STATE_CHANGED] | ((control ^ following) & 7)

    choices = [(0 if clear else pointer, s[MEMORY], 0)]
    if running and pointer != copy:
        slot = pointer & SLOT
        memory = s[MEMORY]
        if (memory >> (2 * slot)) & 3 != 1 + (pointer >> LAP):
            raise Failure("read of a word that is stale, already read or never written")
        choices.append(((pointer + 1) & MASK, memory & ~(3 << (2 * slot)), 1))

    write_state = s[WRITE_CONTROL] & 7
    write_gray = gray(s[WRITE_BINARY])
    state_sample = SUBSETS[s[WRITE_STATE_CHANGED]]
    gray_sample = SUBSETS[s[WRITE_GRAY_CHANGED]]
    for after, memory, read in choices:
        t[READ_BINARY] = after
        t[MEMORY] = memory
        t[PENDING] = read
        t[READ_GRAY_CHANGED] = s[READ_GRAY_CHANGED] | (gray(pointer) ^ gray(after))
        for a in state_sample:
            t[READ_SEEN_1] = write_state ^ a
            for b in gray_sample:
                t[READ_GRAY_1] = write_gray ^ b
                out.append(tuple(t))


def assert_reset(handshake, s, side):
    if side == "core":
        if s[CORE_RESET] == ASSERTED:
            return None
        t = list(s)
        t[CORE_RESET] = ASSERTED
        t[WRITE_CONTROL] = handshake[2]
        t[WRITE_SEEN_1] = t[WRITE_SEEN_2] = t[WRITE_GRAY_1] = t[WRITE_GRAY_2] = 0
        t[READ_COPY] = 0
        t[SPACE] = 0
        t[WRITE_STATE_CHANGED] |= (s[WRITE_CONTROL] ^ handshake[2]) & 7
        return tuple(t)
    if s[UP_RESET] == ASSERTED:
        return None
    t = list(s)
    t[UP_RESET] = ASSERTED
    t[READ_CONTROL] = handshake[3]
    t[READ_SEEN_1] = t[READ_SEEN_2] = t[READ_GRAY_1] = t[READ_GRAY_2] = 0
    t[WRITE_COPY] = 0
    t[PENDING] = t[LOADED] = t[LOADED_FRESH] = 0
    t[READ_STATE_CHANGED] |= (s[READ_CONTROL] ^ handshake[3]) & 7
    return tuple(t)


def release_reset(s, field):
    if s[field] != ASSERTED:
        return None
    t = list(s)
    t[field] = ASSERTED - 1
    return tuple(t)


def describe(name, s):
    names = NAMES[name]
    write_state = names.get(s[WRITE_CONTROL] & 7, "?")
    read_state = names.get(s[READ_CONTROL] & 7, "?")
    core = ["run", "sync", "sync", "reset"][s[CORE_RESET]]
    up = ["run", "sync", "sync", "reset"][s[UP_RESET]]
    return (f"core {core:5} write {write_state:8} sees {names.get(s[WRITE_SEEN_2], '?'):8} "
            f"pointer {s[WRITE_BINARY]} copy {s[READ_COPY]} | up {up:5} read {read_state:8} "
            f"sees {names.get(s[READ_SEEN_2], '?'):8} pointer {s[READ_BINARY]} copy {s[WRITE_COPY]}")


def search(name):
    handshake = HANDSHAKES[name]
    index = {}
    states = []
    parent = array.array("i")
    labels = bytearray()
    for write_pointer in range(MASK + 1):
        for read_pointer in range(MASK + 1):
            s = [0] * FIELDS
            s[CORE_RESET] = ASSERTED
            s[UP_RESET] = ASSERTED
            s[WRITE_CONTROL] = handshake[2]
            s[READ_CONTROL] = handshake[3]
            s[WRITE_BINARY] = write_pointer
            s[READ_BINARY] = read_pointer
            # pointers are unknown at power-up, so their first samples may resolve either way
            s[READ_STATE_CHANGED] = s[WRITE_STATE_CHANGED] = s[READ_GRAY_CHANGED] = s[WRITE_GRAY_CHANGED] = 7
            s = tuple(s)
            if s not in index:
                index[s] = len(states)
                states.append(s)
                parent.append(-1)
                labels.append(0)

    # breadth-first search, keeping the clock and release edges for the progress check
    kinds = ("power-up", "core edge", "up edge", "core reset asserted", "up reset asserted",
             "core reset released", "up reset released")
    successors = []
    out = []
    position = 0
    while position < len(states):
        s = states[position]
        out.clear()
        try:
            core_edge(handshake, s, out)
            core_count = len(out)
            up_edge(handshake, s, out)
        except Failure as error:
            return trace(name, states, parent, labels, kinds, position) + [str(error)], len(states), None
        found = [(x, 1 if k < core_count else 2) for k, x in enumerate(out)]
        for kind, x in ((3, assert_reset(handshake, s, "core")), (4, assert_reset(handshake, s, "up")),
                        (5, release_reset(s, CORE_RESET)), (6, release_reset(s, UP_RESET))):
            if x is not None:
                found.append((x, kind))
        free = s[CORE_RESET] != ASSERTED and s[UP_RESET] != ASSERTED
        kept = set()
        for x, kind in found:
            number = index.get(x)
            if number is None:
                number = len(states)
                index[x] = number
                states.append(x)
                parent.append(position)
                labels.append(kind)
            if free and kind < 3:
                kept.add(number * 2 + kind - 1)
        successors.append(tuple(kept))
        position += 1
    del index
    return None, len(states), progress(name, states, successors)


def trace(name, states, parent, labels, kinds, position):
    steps = []
    while position >= 0:
        steps.append(f"{kinds[labels[position]]:20} {describe(name, states[position])}")
        position = parent[position]
    steps.reverse()
    return steps


def progress(name, states, successors):
    # with both resets released, a strongly connected set of states short of run that holds both
    # a core and an up edge is a path on which both clocks keep running and run is never reached
    count = len(states)
    run = bytearray(count)
    for number, s in enumerate(states):
        if (s[CORE_RESET] == 0 and s[UP_RESET] == 0 and s[WRITE_CONTROL] & 7 == RUN
                and s[READ_CONTROL] & 7 == RUN):
            run[number] = 1
    for number in range(count):
        if run[number]:
            for edge in successors[number]:
                if not run[edge >> 1]:
                    return "run left without a reset"

    order = array.array("i", bytes(4 * count))
    low = array.array("i", bytes(4 * count))
    on_stack = bytearray(count)
    counter = 1
    stack = []
    for root in range(count):
        if order[root] or run[root] or not successors[root]:
            continue
        order[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack[root] = 1
        work = [(root, 0)]
        while work:
            vertex, k = work[-1]
            edges = successors[vertex]
            if k < len(edges):
                work[-1] = (vertex, k + 1)
                target = edges[k] >> 1
                if run[target] or not successors[target]:
                    continue
                if not order[target]:
                    order[target] = low[target] = counter
                    counter += 1
                    stack.append(target)
                    on_stack[target] = 1
                    work.append((target, 0))
                elif on_stack[target] and order[target] < low[vertex]:
                    low[vertex] = order[target]
                continue
            work.pop()
            if work:
                above = work[-1][0]
                if low[vertex] < low[above]:
                    low[above] = low[vertex]
            if low[vertex] != order[vertex]:
                continue
            members = set()
            while True:
                member = stack.pop()
                on_stack[member] = 0
                members.add(member)
                if member == vertex:
                    break
            clocks = 0
            for member in members:
                for edge in successors[member]:
                    if edge >> 1 in members:
                        clocks |= 1 << (edge & 1)
            if clocks == 3:
                return f"both clocks can run forever without reaching run, as from {describe(name, states[vertex])}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handshake", choices=sorted(HANDSHAKES), default="new")
    parser.add_argument("--bits", type=int, choices=(2, 3), default=3)
    arguments = parser.parse_args()
    size(arguments.bits)

    start = time.time()
    failure, count, stuck = search(arguments.handshake)
    seconds = time.time() - start
    if failure:
        print("\n".join(failure[-40:]), file=sys.stderr)
        print(f"fifo clear search {arguments.handshake}: FAIL, {failure[-1]} after {len(failure) - 2} steps, "
              f"{count} states explored, {seconds:.0f} s")
        return 1
    if stuck:
        print(f"fifo clear search {arguments.handshake}: FAIL, {stuck}, {count} states, {seconds:.0f} s")
        return 1
    print(f"fifo clear search {arguments.handshake}: PASS, {count} states, no failure and no path "
          f"that keeps both clocks running without reaching run, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
