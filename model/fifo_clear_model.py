import argparse
import random
import sys

RUN = 0b000
HALT = 0b100
STOP = 0b110
CLEAR = 0b111
RESTART = 0b011
REQUEST = 0b101

OLD_STOP = 0b10
OLD_CLEAR = 0b11
OLD_RESTART = 0b01

POINTER = 1024
DEPTH = 512
SPACE_LIMIT = 508
# a source bit that changed this close before an edge may be sampled either way
WINDOW = 0.4
SETTLE = 4000.0


def gray(value):
    return value ^ (value >> 1)


def binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def new_write(state, seen, last, cleared):
    steady = seen == last
    running = state == RUN or state == RESTART
    clear = state == STOP and steady and seen == STOP
    following = state
    if steady:
        if seen == REQUEST:
            following = HALT
        elif state == HALT and seen == HALT:
            following = STOP
        elif state == STOP and seen == STOP:
            following = CLEAR
        elif state == CLEAR and seen == CLEAR:
            following = RESTART
        elif state == RESTART and (seen == RESTART or seen == RUN):
            following = RUN
    return following, clear, running, 0


def new_read(state, seen, last, cleared):
    steady = seen == last
    running = state == RUN or state == RESTART
    clear = state == STOP and steady and seen == CLEAR
    following = state
    if steady:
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
    return following, clear, running, 0


def old_write(state, seen, last, cleared):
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
    return following, clear, running, int(clear)


def old_read(state, seen, last, cleared):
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
    return following, clear, running, int(clear)


HANDSHAKES = {
    "new": (new_write, new_read, HALT, REQUEST),
    "old": (old_write, old_read, OLD_STOP, OLD_STOP),
}


class Register:
    def __init__(self, value):
        self.value = value
        self.previous = value
        self.changed = -1e9

    def set(self, value, now):
        if value != self.value:
            self.previous = self.value
            self.value = value
            self.changed = now


class Sync:
    def __init__(self, rng):
        self.rng = rng
        self.meta = 0
        self.q = 0

    def reset(self):
        self.meta = 0
        self.q = 0

    def edge(self, source, now):
        sampled = source.value
        if now - source.changed < WINDOW:
            changed = source.value ^ source.previous
            bit = 1
            while bit <= changed:
                if changed & bit and self.rng.random() < 0.5:
                    sampled ^= bit
                bit <<= 1
        self.q = self.meta
        self.meta = sampled


class Side:
    def __init__(self, rng, step, reset_state, period):
        self.step = step
        self.reset_state = reset_state
        self.state = Register(reset_state)
        # pointers have no reset and start anywhere
        self.binary = rng.randrange(POINTER)
        self.gray = Register(gray(self.binary))
        self.state_sync = Sync(rng)
        self.pointer_sync = Sync(rng)
        self.period = period
        self.next_edge = rng.uniform(0.0, period)
        self.clock_on = True
        self.reset_in = True
        self.reset_stages = [0, 0]
        self.async_reset(0.0)

    def async_reset(self, now):
        self.state.set(self.reset_state, now)
        self.state_sync.reset()
        self.pointer_sync.reset()
        self.last = RUN
        self.cleared = 0
        self.copy = 0
        self.space = 0
        self.write_valid = 0
        self.second_pending = 0
        self.second_drop = 0
        self.pending = 0
        self.loaded = 0
        self.pending_fresh = 0
        self.loaded_fresh = 0


class Trial:
    def __init__(self, seed, handshake, directed):
        self.rng = rng = random.Random(seed)
        write_step, read_step, write_reset, read_reset = HANDSHAKES[handshake]
        self.core = Side(rng, write_step, write_reset, rng.uniform(3.0, 20.0))
        self.up = Side(rng, read_step, read_reset, rng.uniform(3.0, 20.0))
        self.sides = {"core": self.core, "up": self.up}
        self.memory = [None] * DEPTH
        self.epoch = 0
        self.sequence = 0
        self.errors = []
        self.reads = 0
        self.reads_after_reset = 0
        self.actions = []
        self.add(20.0, "release", "core")
        self.add(25.0, "release", "up")
        if directed:
            self.directed()
        else:
            self.scattered()
        self.end = max(time for time, _, _, _ in self.actions) + SETTLE

    def add(self, time, kind, name, extra=None):
        self.actions.append((time, kind, name, extra))

    def scattered(self):
        rng = self.rng
        time = 100.0
        for _ in range(rng.randrange(3, 12)):
            time += rng.expovariate(1 / 600.0)
            which = rng.choice(["core", "up", "both", "core", "up"])
            length = rng.uniform(1.0, 200.0)
            for name in (["core", "up"] if which == "both" else [which]):
                self.add(time, "assert", name)
                self.add(time + length, "release", name)
            if which != "both" and rng.random() < 0.5:
                other = "up" if which == "core" else "core"
                stop = time + rng.uniform(-50.0, length)
                self.add(stop, "stop", other)
                self.add(time + length + rng.uniform(0.0, 400.0), "start", other)

    def directed(self):
        # core reset, uplink clock stopping inside the clear, second core reset, uplink clock back
        # within a few cycles of the write side's pointer clear
        rng = self.rng
        first = 2000.0
        second = first + 3000.0
        self.add(first, "assert", "core")
        self.add(first + 20.0, "release", "core")
        self.add(first + rng.uniform(20.0, 200.0), "stop", "up")
        self.add(second, "assert", "core")
        self.add(second + 20.0, "release", "core")
        self.add(second + 20.0 + rng.uniform(0.0, 120.0), "start", "up")

    def fail(self, now, text):
        if len(self.errors) < 3:
            self.errors.append(f"{now:.1f}: {text}")

    def run(self):
        self.actions.sort(key=lambda action: action[0])
        queue = self.actions
        position = 0
        core = self.core
        up = self.up
        while True:
            edge_core = core.next_edge if core.clock_on else 1e18
            edge_up = up.next_edge if up.clock_on else 1e18
            action_time = queue[position][0] if position < len(queue) else 1e18
            now = min(edge_core, edge_up, action_time)
            if now >= self.end:
                break
            if now == action_time:
                _, kind, name, _ = queue[position]
                position += 1
                self.act(kind, self.sides[name], now)
            elif now == edge_core:
                core.next_edge = now + core.period * self.rng.uniform(0.95, 1.05)
                self.core_edge(now)
            else:
                up.next_edge = now + up.period * self.rng.uniform(0.95, 1.05)
                self.up_edge(now)
            if len(self.errors) >= 3:
                break
        if core.state.value != RUN or up.state.value != RUN:
            self.fail(now, f"states {core.state.value:03b} {up.state.value:03b} after settling")
        elif self.reads_after_reset == 0:
            self.fail(now, "no word read after the last reset")
        return self.errors

    def act(self, kind, side, now):
        if kind == "assert":
            side.reset_in = True
            side.reset_stages = [0, 0]
            side.async_reset(now)
            self.reads_after_reset = 0
        elif kind == "release":
            side.reset_in = False
        elif kind == "stop":
            side.clock_on = False
        elif not side.clock_on:
            side.clock_on = True
            side.next_edge = now + self.rng.uniform(0.0, side.period)

    def held(self, side, now):
        if side.reset_in:
            return True
        holding = side.reset_stages[1] == 0
        side.reset_stages = [1, side.reset_stages[0]]
        return holding

    def core_edge(self, now):
        side = self.core
        other = self.up
        if self.held(side, now):
            return
        seen = side.state_sync.q
        state, clear, running, cleared = side.step(side.state.value, seen, side.last, side.cleared)
        write = running and side.write_valid
        write_next = (side.binary + write) % POINTER

        # merge: a record is two words, and the second follows the first without a space check
        stopped = not running
        valid = 0
        if side.second_pending:
            side.second_pending = 0
            valid = int(not side.second_drop)
        elif (side.space or stopped) and self.rng.random() < 0.7:
            side.second_pending = 1
            side.second_drop = int(stopped)
            valid = int(not stopped)

        if write:
            slot = side.binary % DEPTH
            entry = self.memory[slot]
            if entry is not None and entry[0] == self.epoch and entry[2]:
                self.fail(now, f"unread word {entry[1]} overwritten")
            self.memory[slot] = [self.epoch, side.binary, True]
        if clear:
            self.epoch += 1

        copy = side.copy
        if clear:
            side.copy = 0
        elif running:
            side.copy = binary(side.pointer_sync.q)
        side.space = int(running and (write_next - copy) % POINTER <= SPACE_LIMIT)
        side.write_valid = valid
        side.last = seen
        side.cleared = cleared
        side.state_sync.edge(other.state, now)
        side.pointer_sync.edge(other.gray, now)
        side.state.set(state, now)
        side.binary = 0 if clear else write_next
        side.gray.set(gray(side.binary), now)

    def up_edge(self, now):
        side = self.up
        other = self.core
        if self.held(side, now):
            return
        seen = side.state_sync.q
        state, clear, running, cleared = side.step(side.state.value, seen, side.last, side.cleared)
        free = self.rng.choice((0, 1, 2, 2, 2))
        read = running and side.binary != side.copy and side.pending + side.loaded < free

        if side.loaded and running and not side.loaded_fresh:
            self.fail(now, "word read before a stop offered after it")
        if read:
            entry = self.memory[side.binary % DEPTH]
            if entry is None or entry[0] != self.epoch or entry[1] != side.binary or not entry[2]:
                self.fail(now, f"read at {side.binary} returns {entry}, not a fresh word")
            else:
                entry[2] = False
                self.reads += 1
                self.reads_after_reset += 1

        if clear:
            side.copy = 0
        elif running:
            side.copy = binary(side.pointer_sync.q)
        side.loaded = side.pending
        side.loaded_fresh = int(side.pending_fresh and running)
        side.pending = int(read)
        side.pending_fresh = int(read)
        side.last = seen
        side.cleared = cleared
        side.state_sync.edge(other.state, now)
        side.pointer_sync.edge(other.gray, now)
        side.state.set(state, now)
        if clear:
            side.binary = 0
        elif read:
            side.binary = (side.binary + 1) % POINTER
        side.gray.set(gray(side.binary), now)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handshake", choices=sorted(HANDSHAKES), default="new")
    parser.add_argument("--random", type=int, default=400)
    parser.add_argument("--directed", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    failing = {"random": 0, "directed": 0}
    reads = 0
    for kind, count in (("random", arguments.random), ("directed", arguments.directed)):
        for index in range(count):
            seed = arguments.seed * 1000003 + index * 2 + (kind == "directed")
            trial = Trial(seed, arguments.handshake, kind == "directed")
            errors = trial.run()
            reads += trial.reads
            if errors:
                failing[kind] += 1
                if arguments.verbose or failing[kind] <= 2:
                    print(f"{kind} seed {seed}: {'; '.join(errors)}", file=sys.stderr)

    passed = not failing["random"] and not failing["directed"]
    print(f"fifo clear model {arguments.handshake}: {'PASS' if passed else 'FAIL'}, "
          f"random {arguments.random - failing['random']}/{arguments.random}, "
          f"directed {arguments.directed - failing['directed']}/{arguments.directed}, {reads} words read")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
