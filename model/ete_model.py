import bisect
import math
from collections import deque

MASK14 = 0x3FFF
MASK16 = 0xFFFF
MASK18 = 0x3FFFF
HALF_WINDOW = 500
HIT_CAP = 32
PAIR_CAP = 64
ROW_LIMIT = 496
COUNT_SPAN = 1 << 13
RESULT_SLOTS = 8
SEED_SLOTS = 16
COUNTER_MAX = 0xFFFF
RESTORE_BELOW = 4096
RESTORE_ABOVE = 12287
MARK_WORD_LAG = 16
TABLE_ORDER_FREE = 32
STATUS_SETTLE = 64
FIFO_PASS = 2
FIFO_WAIT = 4
WAIT_LOOKBACK = 8
TAKEN_GAP = 4
STATUS_MARGIN = 32
PATH_WORDS = 3
SEQUENCE_WORDS = (7, 7, 7, 7, 5)
STATUS_INTERVAL = 2
FLOW_MARGIN = 16
STATUS_LAG = 6
LATE_WRITE = 64
BUCKET_SHIFT = 8
STALE_BUCKETS = 384
STALE_BASE = 98304
MERGE_STALE_BLOCKS = 28
BOUND_BEHIND = 100900
BLOCK_SHIFT = 12
HOLD_SHIFT = 11
HOLD_BLOCKS = 4
RESET_EDGES = 2
DEFAULT_WIDEN = 1000
DEFAULT_TIMEOUT = 32
TIMEOUT_FLOOR = 16
DEFAULT_SKEW = 128

# uplink side: the FIFO and the record stage hold 512 words, and the bench's rec_ready patterns take
# these shares of the uplink cycles
UP_WORDS = 512
CORE_NS = 8.695
UP_NS = 10.0
BENCH_UP_STOP = 1
BENCH_UP_START = 2
BENCH_CORE_PAUSE = 3
BENCH_READY = 4
READY_SHARES = (0.8, 0.0, 0.5, 1.0)
UP_CLEAR = 40

KIND_HIT = 0
KIND_MARK = 1
KIND_CONFIG = 2

RESULT_FIRST = 0
RESULT_SECOND = 1
RESULT_STATUS = 3


class CaseError(Exception):
    pass


def sext(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def extend(reference, low_bits, width):
    return reference + sext(low_bits - reference, width)


def forward(reference, low_bits):
    return reference + ((low_bits - reference) & MASK16)


def restore_from_mark(mark, low_bits):
    lowest = mark - RESTORE_BELOW
    return lowest + ((low_bits - lowest) & MASK14)


# a seed or result whose bucket lies this far behind the mark can no longer be kept in order
def stale(mark, time, buckets=STALE_BUCKETS, shift=BUCKET_SHIFT):
    return (mark >> shift) - (time >> shift) >= buckets


# the merge measures in 4,096-tick blocks
def merge_stale(mark, time, margin=0):
    return stale(mark, time, MERGE_STALE_BLOCKS + margin, BLOCK_SHIFT)


def saturate(value):
    return min(value, COUNTER_MAX)


def default_pwl():
    return [(16 << 8) | (16 * k) for k in range(16)]


def radius(pwl, drift):
    segment = pwl[drift >> 5]
    slope = segment >> 8
    base = segment & 0xFF
    return min(255, base + ((slope * (drift & 31)) >> 5))


def residual(radius_i, radius_j, separation):
    return min(255, abs(radius_i + radius_j - separation), abs(abs(radius_i - radius_j) - separation))


def lower_layer_of_pair(layer_a, tube_a, layer_b, tube_b):
    if layer_b == layer_a + 1:
        low_layer, low_tube, high_tube = layer_a, tube_a, tube_b
    elif layer_a == layer_b + 1:
        low_layer, low_tube, high_tube = layer_b, tube_b, tube_a
    else:
        return None
    if low_layer % 2 == 0:
        neighbour = high_tube in (low_tube - 1, low_tube)
    else:
        neighbour = high_tube in (low_tube, low_tube + 1)
    return low_layer if neighbour else None


def build_pairs(hits):
    pairs = []
    for j in range(len(hits)):
        for i in range(j):
            lower = lower_layer_of_pair(hits[i].layer, hits[i].tube, hits[j].layer, hits[j].tube)
            if lower is not None:
                pairs.append((i, j, lower))
    return pairs


def candidate_score(times, pairs, candidate, pwl, geom):
    radii = []
    for time in times:
        drift = time - candidate
        radii.append(radius(pwl, drift) if 0 <= drift <= HALF_WINDOW else None)
    total = 0
    for i, j, lower in pairs:
        radius_i = radii[i]
        radius_j = radii[j]
        if radius_i is None or radius_j is None:
            total += 255
        else:
            total += residual(radius_i, radius_j, geom[lower])
    return total


def search(seed_time, times, pairs, pwl, geom):
    best = None
    coarse = None
    for k in range(16):
        candidate = seed_time - 484 + 32 * k
        score = candidate_score(times, pairs, candidate, pwl, geom)
        if best is None or score < best:
            best = score
            coarse = candidate
    best = None
    event = None
    for m in range(16):
        candidate = min(seed_time, max(seed_time - HALF_WINDOW, coarse - 16 + 2 * m))
        score = candidate_score(times, pairs, candidate, pwl, geom)
        if best is None or score < best:
            best = score
            event = candidate
    return event, best, coarse


def candidate_cycles(hits, pairs, lanes):
    units = (lanes + 1) // 2
    return max(math.ceil(pairs / lanes), math.ceil(hits / units), 1)


def window_cycles(hits, pairs, lanes, lead=10, latency=11, emit=4):
    return 2 * (lead + 16 * candidate_cycles(hits, pairs, lanes) + latency) + emit


class Row:
    __slots__ = ('time', 'bits', 'layer', 'tube', 'tot', 'link', 'tag', 'bank', 'index')

    def __init__(self, time, layer, tube, tot, link, tag, bank, index):
        self.time = time
        self.bits = time & MASK14
        self.layer = layer
        self.tube = tube
        self.tot = tot
        self.link = link
        self.tag = tag
        self.bank = bank
        self.index = index


class WindowHit:
    __slots__ = ('time', 'layer', 'tube', 'row')

    def __init__(self, time, row):
        self.time = time
        self.layer = row.layer
        self.tube = row.tube
        self.row = row


class Result:
    __slots__ = ('event', 'score', 'hits', 'pairs', 'hit_cap', 'pair_cap', 'coarse', 'window', 'all_hits', 'all_pairs')

    def first_word(self):
        return (self.event & MASK18) | (self.hits << 18) | (self.hit_cap << 24) | (self.pair_cap << 25)

    def second_word(self):
        return self.score | (self.pairs << 14)


def evaluate(seed_time, candidates, pwl, geom):
    kept = candidates[:HIT_CAP]
    pairs = build_pairs(kept)
    result = Result()
    result.all_hits = len(candidates)
    result.all_pairs = len(pairs)
    result.hit_cap = int(len(candidates) > HIT_CAP)
    result.pair_cap = int(len(pairs) > PAIR_CAP)
    pairs = pairs[:PAIR_CAP]
    times = [hit.time for hit in kept]
    result.event, result.score, result.coarse = search(seed_time, times, pairs, pwl, geom)
    result.hits = len(kept)
    result.pairs = len(pairs)
    result.window = kept
    return result


class Timing:
    def __init__(self, name, lanes, lead, latency, emit, load_extra, word_latency, queue_counts_buffers,
                 up_words=UP_WORDS, drain=1.0, up_latency=6, status_interval=STATUS_INTERVAL):
        self.name = name
        self.lanes = lanes
        self.lead = lead
        self.latency = latency
        self.emit = emit
        self.load_extra = load_extra
        self.word_latency = word_latency
        self.queue_counts_buffers = queue_counts_buffers
        self.up_words = up_words
        self.drain = drain
        self.up_latency = up_latency
        self.status_interval = status_interval

    def search_cycles(self, hits, pairs):
        return window_cycles(hits, pairs, self.lanes, self.lead, self.latency, self.emit)


# the two settings bracket a reasonable implementation, and an outcome that differs between them is timing dependent
FAST = Timing('fast', lanes=10, lead=2, latency=4, emit=2, load_extra=2, word_latency=2, queue_counts_buffers=False)
SLOW = Timing('slow', lanes=7, lead=14, latency=11, emit=12, load_extra=12, word_latency=16, queue_counts_buffers=True,
              up_words=508, drain=0.75, up_latency=16)
TIMINGS = (FAST, SLOW)


class Seed:
    __slots__ = ('seq', 'time', 'phase', 'link', 'tag', 'arrival', 'start', 'end', 'end_cycle', 'fate',
                 'result', 'ready', 'finish', 'released', 'partition', 'config', 'load_cycle', 'load_age',
                 'load_rows', 'widen')

    def __init__(self, seq, time, phase, link, tag, arrival):
        self.seq = seq
        self.time = time
        self.phase = phase
        self.link = link
        self.tag = tag
        self.arrival = arrival
        self.start = None
        self.end = None
        self.end_cycle = None
        self.fate = None
        self.result = None
        self.ready = None
        self.finish = None
        self.released = None
        self.partition = None
        self.config = None
        self.load_cycle = None
        self.load_age = None
        self.load_rows = None
        self.widen = None


class Partition:
    def __init__(self, index, timing, mark_lag=0, start_cycle=0):
        self.index = index
        self.timing = timing
        self.mark_lag = mark_lag
        self.cycle = start_cycle
        self.phase = 0
        self.sink = None
        self.hold_until = -1
        self.seq = 0
        self.released = []
        self.status = []
        self.seeds = []
        self.uncaptured = []
        self.pwl = default_pwl()
        self.geom = [250] * 15
        self.seed_low = 0
        self.seed_high = 63
        self.seed_layers = 0x0001
        self.widen = DEFAULT_WIDEN
        self.age_limit = 30000
        self.mark = None
        self.mark_log = deque()
        self.max_ahead = None
        self.discarded = 0
        self.rows = [[], []]
        self.by_time = []
        self.buckets = {}
        self.last_bucket = None
        self.counters = [0] * 7
        self.count_log = []
        self.queue = deque()
        self.buffers = []
        self.loader_free = start_cycle
        self.searching = None
        self.waiting = None
        self.held = []
        self.release_free = start_cycle
        self.sent_bound = None
        self.bound_log = []
        self.max_held = [0]

    def count(self, index):
        self.counters[index] = saturate(self.counters[index] + 1)
        self.count_log.append(self.cycle)

    def oldest_unfinished(self):
        if self.waiting is not None:
            return self.waiting
        if self.buffers:
            return self.buffers[0]
        if self.queue:
            return self.queue[0]
        return None

    def bound(self):
        if self.mark is None:
            return None
        oldest = self.oldest_unfinished()
        if oldest is None:
            base = self.mark
        elif stale(self.mark, oldest.time):
            base = self.mark - STALE_BASE
        else:
            base = min(self.mark, oldest.time)
        return base - HALF_WINDOW - self.widen

    def can_release(self, cycle):
        if cycle < self.hold_until or cycle < self.release_free:
            return False
        if self.sink is not None:
            return self.sink.can_accept(self.index)
        return True

    def release(self, cycle):
        seed = self.held.pop(0)
        seed.released = cycle
        self.release_free = cycle + 2
        self.released.append(seed)
        if self.sink is not None:
            self.sink.accept(self.index, seed)

    # the waiting result counts as unfinished, so it is the oldest unfinished seed and the one dropped
    def settle(self, cycle):
        self.drop_stale()
        while True:
            bound = self.bound()
            if self.held and bound is not None and self.held[0].result.event <= bound and self.can_release(cycle):
                self.release(cycle)
                continue
            if self.waiting is not None and len(self.held) < RESULT_SLOTS:
                self.insert_held(self.waiting)
                self.max_held.append(len(self.held))
                self.waiting = None
                continue
            if self.waiting is not None and bound is not None and self.held[0].result.event > bound:
                self.waiting.fate = 'stall'
                self.count(4)
                self.waiting = None
                continue
            break

    def drop_stale(self):
        if self.mark is None:
            return
        for seed in [seed for seed in self.held if stale(self.mark, seed.result.event)]:
            self.held.remove(seed)
            seed.fate = 'stale'
            self.count(4)
        if self.waiting is not None and stale(self.mark, self.waiting.result.event):
            self.waiting.fate = 'stale'
            self.count(4)
            self.waiting = None

    def insert_held(self, seed):
        position = len(self.held)
        while position > 0 and self.held[position - 1].result.event > seed.result.event:
            position -= 1
        self.held.insert(position, seed)

    # a bound word waits while res_ready is held low, and a later one takes its place
    def advertise(self):
        bound = self.bound()
        if bound is None or self.cycle < self.hold_until:
            return
        if self.held and self.held[0].result.event <= bound:
            return
        if self.sent_bound is None or bound > self.sent_bound:
            self.sent_bound = bound
            self.bound_log.append((self.cycle, bound))

    def step(self, cycle):
        if self.searching is not None and cycle >= self.searching.finish:
            seed = self.searching
            self.searching = None
            self.buffers.remove(seed)
            self.waiting = seed
        if self.held or self.waiting is not None:
            self.settle(cycle)
        if self.searching is None and self.waiting is None and self.buffers:
            seed = self.buffers[0]
            if cycle >= seed.ready:
                self.searching = seed
                seed.finish = cycle + self.timing.search_cycles(seed.result.hits, seed.result.pairs)
        if self.queue and len(self.buffers) < 2 and cycle >= self.loader_free:
            self.load(cycle)
        self.advertise()

    def load(self, cycle):
        while self.queue:
            seed = self.queue[0]
            if seed.end is None:
                return
            self.queue.popleft()
            seed.load_cycle = cycle
            seed.load_age = self.mark - seed.time
            seed.load_rows = max(len(self.rows[bank]) - seed.start[bank] for bank in (0, 1))
            if seed.load_rows >= COUNT_SPAN:
                raise CaseError('partition %d: %d rows written since the first row of seed %d, beyond the write count'
                                % (self.index, seed.load_rows, seed.seq))
            if seed.load_age >= self.age_limit or stale(self.mark, seed.time):
                seed.fate = 'age'
                self.count(1)
                continue
            if seed.load_rows >= ROW_LIMIT:
                seed.fate = 'overwrite'
                self.count(2)
                continue
            seed.config = (tuple(self.pwl), tuple(self.geom))
            seed.result = self.window_result(seed)
            if seed.result.hit_cap:
                self.count(5)
            if seed.result.pair_cap:
                self.count(6)
            rows = max(seed.end[bank] - seed.start[bank] for bank in (0, 1))
            seed.ready = cycle + rows + self.timing.load_extra
            self.loader_free = seed.ready
            self.buffers.append(seed)
            return

    def advance(self, target):
        while self.cycle < target:
            self.step(self.cycle)
            self.cycle += 1

    def push(self, cycle, kind, data, info=None):
        self.advance(cycle)
        if kind == KIND_MARK:
            self.on_mark(data, info)
        elif kind == KIND_HIT:
            self.on_hit(data, info)
        elif kind == KIND_CONFIG:
            self.on_config(data)

    def on_mark(self, data, info):
        value = data & MASK18
        if info is not None and 'abs' in info:
            if info['abs'] & MASK18 != value:
                raise CaseError('mark word does not match its absolute time')
            value = info['abs']
        elif self.mark is not None:
            value = extend(self.mark, value, 18)
        if self.mark is not None and value <= self.mark:
            return
        self.mark = value
        self.mark_log.append((self.cycle, value))
        bucket = value >> 8
        counts = (len(self.rows[0]), len(self.rows[1]))
        if self.last_bucket is None:
            self.buckets = {bucket: counts}
        elif bucket > self.last_bucket:
            for entry in range(max(self.last_bucket + 1, bucket - 7), bucket + 1):
                self.buckets[entry] = counts
            for entry in [entry for entry in self.buckets if entry < bucket - 7]:
                del self.buckets[entry]
        self.last_bucket = bucket if self.last_bucket is None else max(bucket, self.last_bucket)
        if self.uncaptured:
            waiting = []
            for seed in self.uncaptured:
                if value > seed.time + HALF_WINDOW:
                    seed.end = counts
                    seed.end_cycle = self.cycle
                else:
                    waiting.append(seed)
            self.uncaptured = waiting

    # the oldest mark that the partition can still hold, since mark words may trail the mark by 16 cycles
    def lagged_mark(self):
        log = self.mark_log
        while len(log) > 1 and log[1][0] <= self.cycle - self.mark_lag:
            log.popleft()
        return log[0][1]

    def on_hit(self, data, info):
        layer = (data >> 28) & 15
        tube = (data >> 22) & 63
        tot = (data >> 14) & 255
        bits = data & MASK14
        true_time = None if info is None else info.get('time')
        link = None if info is None else info.get('link')
        tag = None if info is None else info.get('tag')
        if self.mark is None:
            self.discarded += 1
            return
        time = restore_from_mark(self.mark, bits)
        if true_time is not None and time != true_time:
            raise CaseError('partition %d: hit time %d restores as %d' % (self.index, true_time, time))
        if time < self.mark:
            raise CaseError('partition %d: hit at %d before the mark %d' % (self.index, time, self.mark))
        # a hit that the top held for a mark is dealt behind that mark
        held = info is not None and info.get('held')
        ahead = time - (self.mark if held else self.lagged_mark())
        # A hit marked far breaks the second rule on purpose, to reach the top of the restore range. Its
        # seed's start bucket is then held to the newest one, and window_result still proves the window whole.
        far = info is not None and info.get('far')
        if ahead > (RESTORE_ABOVE if far else self.widen):
            raise CaseError('partition %d: hit at %d is %d ticks beyond the mark it may hold, WIDEN is %d'
                            % (self.index, time, ahead, self.widen))
        self.max_ahead = ahead if self.max_ahead is None else max(self.max_ahead, ahead)
        bank = layer & 1
        row = Row(time, layer, tube, tot, link, tag, bank, len(self.rows[bank]))
        self.rows[bank].append(row)
        bisect.insort(self.by_time, (time, bank, row.index))
        if (self.seed_layers >> layer) & 1 and self.seed_low <= tube <= self.seed_high:
            seed = Seed(self.seq, time, self.phase, link, tag, self.cycle)
            seed.partition = self.index
            self.seq += 1
            seed.widen = self.widen
            occupancy = len(self.queue)
            if self.timing.queue_counts_buffers:
                occupancy += len(self.buffers) + (self.waiting is not None)
            bucket = (time - HALF_WINDOW - self.widen) >> 8
            bucket = min(max(bucket, min(self.buckets)), max(self.buckets))
            seed.start = self.buckets[bucket]
            self.seeds.append(seed)
            self.uncaptured.append(seed)
            if occupancy >= SEED_SLOTS:
                seed.fate = 'queue'
                self.count(3)
            else:
                self.count(0)
                self.queue.append(seed)

    def on_config(self, data):
        address = (data >> 24) & 0xFF
        value = data & 0xFFFF
        if address <= 0x0F:
            self.note_change('pwl')
            self.pwl[address] = value
        elif 0x10 <= address <= 0x1E:
            self.note_change('geom')
            self.geom[address - 0x10] = value & 0xFF
        elif address == 0x20:
            self.seed_low = value & 63
        elif address == 0x21:
            self.seed_high = value & 63
        elif address == 0x22:
            self.seed_layers = value
        elif address == 0x23:
            self.widen = value & 0x3FF
        elif address == 0x24:
            self.note_change('age')
            self.age_limit = value
        elif address == 0xFF:
            self.status.append((self.cycle, list(self.counters)))
            if self.sink is not None:
                self.sink.flow.request(self.index, len(self.status) - 1, self.cycle + STATUS_LAG)

    def note_change(self, what):
        busy = [seed for seed in self.seeds if seed.end is not None and seed.fate is None and seed.finish is None]
        busy += [seed for seed in self.seeds if seed.finish is not None and seed.finish > self.cycle]
        if busy:
            raise CaseError('partition %d: %s changed while seed %d (t=%d) is in flight'
                            % (self.index, what, busy[0].seq, busy[0].time))

    def window_candidates(self, seed, rows_from_range=True):
        if rows_from_range:
            candidates = []
            for bank in (0, 1):
                for row in self.rows[bank][seed.start[bank]:seed.end[bank]]:
                    restored = extend(seed.time, row.bits, 14)
                    if abs(restored - seed.time) <= HALF_WINDOW:
                        if restored != row.time:
                            raise CaseError('partition %d: row time %d aliases into the window of seed %d'
                                            % (self.index, row.time, seed.time))
                        candidates.append(WindowHit(restored, row))
            return candidates
        low = bisect.bisect_left(self.by_time, (seed.time - HALF_WINDOW, -1, -1))
        high = bisect.bisect_right(self.by_time, (seed.time + HALF_WINDOW, 2, 1 << 30))
        selected = sorted(self.by_time[low:high], key=lambda entry: (entry[1], entry[2]))
        return [WindowHit(time, self.rows[bank][index]) for time, bank, index in selected]

    def window_result(self, seed):
        candidates = self.window_candidates(seed, rows_from_range=seed.end is not None)
        ideal = self.window_candidates(seed, rows_from_range=False)
        if [hit.row for hit in candidates] != [hit.row for hit in ideal]:
            raise CaseError('partition %d: the log range of seed %d (t=%d) misses window hits'
                            % (self.index, seed.seq, seed.time))
        if len(candidates) > HIT_CAP or len(build_pairs(candidates[:HIT_CAP])) > PAIR_CAP:
            for bank in (0, 1):
                links = {hit.row.link for hit in candidates if hit.row.bank == bank}
                if len(links) > 1:
                    raise CaseError('partition %d: capped window of seed %d (t=%d) mixes links %s in bank %d'
                                    % (self.index, seed.seq, seed.time, sorted(links), bank))
        pwl, geom = seed.config or (tuple(self.pwl), tuple(self.geom))
        return evaluate(seed.time, candidates, pwl, geom)

    def finish_pending(self, ideal=False):
        for seed in self.seeds:
            if seed.result is None and (ideal or (seed.end is not None and seed.fate is None)):
                if seed.end is None:
                    seed.end = (len(self.rows[0]), len(self.rows[1]))
                seed.result = self.window_result(seed)

    def outcomes(self, ideal=False):
        self.finish_pending(ideal)
        if ideal:
            chosen = [seed for seed in self.seeds if seed.result is not None]
        else:
            chosen = [seed for seed in self.seeds if seed.result is not None and seed.fate is None]
        return sorted(chosen, key=lambda seed: (seed.result.event, seed.seq))


# Words that wait in the uplink FIFO and the record stage. The bench's entries are known ahead, because
# the merge can run ahead of the stimulus by the word latency. A reset of either domain empties the FIFO,
# and records merged while it is cleared take no room.
class Uplink:
    def __init__(self, timing):
        self.timing = timing
        self.events = deque()
        self.words = deque()
        self.cycle = 0
        self.credit = 0.0
        self.share = READY_SHARES[0]
        self.running = True
        self.closed_until = -1

    def plan(self, entries):
        for cycle, link, op, word in entries:
            if op in (1, 2):
                self.events.append((cycle, 0, word))
            elif op == 3 and word >> 16:
                self.events.append((cycle, word >> 16, word & MASK16))

    def advance(self, cycle):
        while self.cycle <= cycle:
            paused = 0.0
            while self.events and self.events[0][0] <= self.cycle:
                when, kind, value = self.events.popleft()
                if kind == 0:
                    self.words.clear()
                    self.closed_until = when + value + UP_CLEAR
                elif kind == BENCH_READY:
                    self.share = READY_SHARES[value & 3]
                elif kind == BENCH_UP_STOP:
                    self.running = False
                elif kind == BENCH_UP_START:
                    self.running = True
                elif kind == BENCH_CORE_PAUSE:
                    paused += value / UP_NS
            if self.running:
                self.credit += self.share * self.timing.drain * (CORE_NS / UP_NS + paused)
            due = self.cycle - self.timing.up_latency
            while self.credit >= 1.0 and self.words and self.words[0] <= due:
                self.words.popleft()
                self.credit -= 1.0
            if not self.words or self.words[0] > due:
                self.credit = min(self.credit, 1.0)
            self.cycle += 1

    def room(self, cycle, words=2):
        self.advance(cycle)
        return len(self.words) + words <= self.timing.up_words

    def write(self, cycle, words=2):
        if cycle < self.closed_until:
            return
        self.words.extend([cycle] * words)


# Status words from the request to the uplink FIFO. A request sets a source's pending flag unless it is
# set already, in which case the two requests give one sequence, and a sequence starts once the one
# before has been produced and its partition has room: three words wait between the order unit and the
# FIFO (the merge slot, which takes no word behind a status word, the output register and the skid).
# The top's sequence starts once the one before has left whole. A partition's words reach the merge
# STATUS_LAG cycles after the top's request. The merge writes one word a cycle when the FIFO has room
# and no record takes the cycle, a partition word at most every STATUS_INTERVAL cycles from one
# partition, lowest partition first, and the top's words when no partition word is waiting.
class StatusFlow:
    def __init__(self, interval=STATUS_INTERVAL):
        self.interval = interval
        self.arrivals = []
        self.pending = [None] * 5
        self.left = [0] * 5
        self.running = [None] * 5
        self.path = [deque() for _ in range(5)]
        self.last_write = [-math.inf] * 5
        self.record_busy = -1
        self.events = [[] for _ in range(5)]
        self.decisions = {}
        self.sequences = {}
        self.full = []
        self.behind_result = [[] for _ in range(5)]
        self.previous = [None] * 5
        self.windows = {}

    def request(self, source, key, cycle):
        self.arrivals.append((cycle, source, key))

    def arrive(self, cycle, source, key):
        before = self.previous[source]
        self.previous[source] = cycle
        self.windows[(source, key)] = (cycle if before is None else before) - FLOW_MARGIN
        if self.pending[source] is not None:
            self.decisions[(source, key)] = (cycle, self.pending[source])
            return
        self.pending[source] = key
        self.decisions[(source, key)] = (cycle, key)
        self.sequences[(source, key)] = {'start': None, 'writes': []}
        self.events[source].append(cycle)

    def produce(self, cycle, source):
        if self.left[source] == 0 and self.pending[source] is not None:
            self.running[source] = self.pending[source]
            self.pending[source] = None
            self.left[source] = SEQUENCE_WORDS[source]
            self.sequences[(source, self.running[source])]['start'] = cycle
            self.events[source].append(cycle)
        if self.left[source]:
            self.left[source] -= 1
            self.path[source].append((cycle, self.running[source]))

    def step(self, cycle, merge, recorded, room):
        self.arrivals.sort()
        while self.arrivals and self.arrivals[0][0] <= cycle:
            when, source, key = self.arrivals.pop(0)
            self.arrive(when, source, key)
        for source in range(4):
            if len(self.path[source]) < PATH_WORDS:
                self.produce(cycle, source)
        while not self.path[4] and (self.left[4] or self.pending[4] is not None):
            self.produce(cycle, 4)
        if recorded:
            self.record_busy = cycle + 1
        if not room:
            if self.full and self.full[-1][1] == cycle - 1:
                self.full[-1][1] = cycle
            else:
                self.full.append([cycle, cycle])
        if cycle <= self.record_busy or not room:
            return
        for source in range(5):
            if not self.path[source] or cycle - self.last_write[source] < (self.interval if source < 4 else 1):
                continue
            made, key = self.path[source][0]
            if source < 4:
                head = merge.heads[source]
                if head is not None and head.released is not None and head.released <= made:
                    self.behind_result[source].append(cycle)
                    continue
            self.path[source].popleft()
            self.last_write[source] = cycle
            self.sequences[(source, key)]['writes'].append(cycle)
            if merge.uplink is not None:
                merge.uplink.write(cycle, 1)
            return

    # The outcome of a request is taken as certain when the source's pending flag neither rose nor fell
    # within FLOW_MARGIN cycles of its arrival, other than by the request itself, and no status word of
    # the source waited behind a result in the merge since the request before it, since the model does
    # not follow how long a result waits there.
    def decision(self, source, key):
        if (source, key) not in self.decisions:
            return None
        cycle, group = self.decisions[(source, key)]
        for when in self.events[source]:
            if when != cycle and abs(when - cycle) < FLOW_MARGIN:
                return None
        since = self.windows[(source, key)]
        if any(since <= when <= cycle + FLOW_MARGIN for when in self.behind_result[source]):
            return None
        return group

    # a sequence that waited behind a full FIFO is read when its words leave, so its counters are a minimum
    def late(self, source, key):
        sequence = self.sequences.get((source, key))
        if sequence is None:
            return False
        words = sequence['writes']
        return len(words) < SEQUENCE_WORDS[source] or words[-1] - self.decisions[(source, key)][0] > LATE_WRITE


class Merge:
    def __init__(self, parts, interval=STATUS_INTERVAL):
        self.parts = parts
        self.heads = [None] * len(parts)
        self.sent = []
        self.largest_gap = {}
        self.wrap_hazards = []
        self.top = None
        self.uplink = None
        self.dropped = []
        self.full = 0
        self.blocked = []
        self.flow = StatusFlow(interval)

    # a status word waiting in the partition's path holds back the results behind it
    def can_accept(self, index):
        return self.heads[index] is None and not self.flow.path[index]

    def accept(self, index, seed):
        self.heads[index] = seed

    # a head far behind the top's mark can no longer be merged in order, so it is dropped
    def drop_stale(self, cycle):
        mark = None if self.top is None else self.top.mark
        if mark is None:
            return
        for p, seed in enumerate(self.heads):
            if seed is not None and merge_stale(mark, seed.result.event):
                seed.fate = 'merge'
                self.heads[p] = None
                self.dropped.append((cycle, seed))
                self.top.count(0, cycle)

    def step(self, cycle):
        self.drop_stale(cycle)
        recorded = self.send(cycle)
        self.flow.step(cycle, self, recorded, self.uplink is None or self.uplink.room(cycle, 1))

    def send(self, cycle):
        if self.uplink is not None and not self.uplink.room(cycle):
            self.full += 1
            if self.blocked and self.blocked[-1][1] == cycle - 1:
                self.blocked[-1][1] = cycle
            else:
                self.blocked.append([cycle, cycle])
            return False
        for p, seed in enumerate(self.heads):
            if seed is None:
                continue
            event = seed.result.event
            go = True
            blocking = []
            for q, other in enumerate(self.heads):
                if q == p:
                    continue
                if other is not None:
                    value = other.result.event
                else:
                    value = self.parts[q].sent_bound
                    if value is None:
                        go = False
                        blocking.append(None)
                        continue
                if abs(value - event) >= 1 << 17:
                    raise CaseError('merge compares times %d and %d, more than 2**17 apart' % (value, event))
                if value < event or (value == event and q < p):
                    go = False
                    gap = event - value
                    blocking.append(gap)
                    if gap > self.largest_gap.get((p, q), -1):
                        self.largest_gap[(p, q)] = gap
            if go:
                self.sent.append((cycle, seed))
                if self.uplink is not None:
                    self.uplink.write(cycle)
                self.heads[p] = None
                return True
            # a merge that compared only the low 16 bits would send this head now
            if blocking and all(gap is not None and (1 << 15) < gap < (1 << 16) for gap in blocking):
                self.wrap_hazards.append((cycle, p, min(blocking), max(blocking)))
        return False


class Link:
    def __init__(self):
        self.live = False
        self.latest = None
        self.head = None
        self.last_valid = None


class Top:
    def __init__(self, timing, notes=None, max_step=16384):
        self.timing = timing
        self.table = [None] * 1024
        self.phase = 0
        self.cycle = 0
        self.generations = []
        self.status_requests = []
        self.table_writes = []
        self.table_reads = []
        self.up_resets = []
        # clock stops and rec_ready patterns of the bench, unseen by the core domain while the uplink FIFO has room
        self.clock_entries = []
        self.tags = {}
        self.notes = notes or {}
        self.max_step = max_step
        self.ignored_words = 0
        self.sequences = None
        self.sequence_held = {}
        self.sequence_late = set()
        self.uplink = Uplink(timing)
        self.reset_core(0, 0)
        # the bench starts a case once the core domain has left the power-up reset
        self.awake = 0

    def reset_core(self, cycle, length):
        self.skew = DEFAULT_SKEW
        self.deal_low = [max(0, 16 * p - 1) for p in range(4)]
        self.deal_high = [min(63, 16 * p + 16) for p in range(4)]
        self.address = 0
        # a reset ends any packet, so data words wait for the next header
        self.config_ignored = True
        self.links = [Link() for _ in range(4)]
        self.mark = None
        self.counters = [0] * 5
        self.count_log = []
        self.taken = None
        self.link0_item = None
        self.last_dealt = [None] * 4
        release = cycle + length
        self.timeouts = [(release, release, DEFAULT_TIMEOUT)]
        # the core domain leaves reset at the second rising edge after core_rst_n rises
        self.awake = release + RESET_EDGES
        self.parts = [Partition(p, self.timing, MARK_WORD_LAG, release) for p in range(4)]
        for part in self.parts:
            part.phase = self.phase
        self.merge = Merge(self.parts, self.timing.status_interval)
        self.merge.top = self
        self.merge.uplink = self.uplink
        self.mark_history = deque()
        self.mark_log = []
        for part in self.parts:
            part.sink = self.merge
        self.sim_cycle = release
        self.generations.append({'parts': self.parts, 'merge': self.merge, 'start': release,
                                 'count_log': self.count_log, 'marks': self.mark_log})
        for p, part in enumerate(self.parts):
            part.push(release, KIND_CONFIG, (0x20 << 24) | (16 * p))
            part.push(release, KIND_CONFIG, (0x21 << 24) | (16 * p + 15))

    def count(self, index, cycle):
        self.counters[index] = saturate(self.counters[index] + 1)
        self.count_log.append(cycle)

    def run_to(self, cycle):
        while self.sim_cycle < cycle:
            for part in self.parts:
                part.advance(self.sim_cycle + 1)
            self.merge.step(self.sim_cycle)
            self.sim_cycle += 1

    def deal(self, cycle, kind, data, info=None, only=None):
        target = cycle + self.timing.word_latency
        self.run_to(target)
        for p, part in enumerate(self.parts):
            if only is None or p in only:
                part.push(target, kind, data, info)

    def update_mark(self, cycle):
        live = [link.latest for link in self.links if link.live]
        if not live:
            return
        value = min(live) - self.skew
        if self.mark is None or value > self.mark:
            self.mark = value
            self.mark_history.append((cycle, value))
            self.mark_log.append((cycle, value))
            self.deal(cycle, KIND_MARK, value & MASK18, {'abs': value})

    # the oldest mark that a partition may still hold, since mark words trail the mark
    def sent_mark(self, cycle):
        history = self.mark_history
        while len(history) > 1 and history[1][0] <= cycle - MARK_WORD_LAG:
            history.popleft()
        return history[0][1] if history else None

    # a hit four or more 2,048-tick blocks ahead of the mark waits at its FIFO head, where its time
    # moves the mark
    def held(self, cycle, raw):
        mark = self.sent_mark(cycle)
        return mark is not None and (raw >> HOLD_SHIFT) - (mark >> HOLD_SHIFT) >= HOLD_BLOCKS

    # The cycle in which the count of a link that is silent after last_valid reaches the LINK_TIMEOUT in
    # force. Each value is compared from the cycle in which its data word leaves link 0's FIFO, taken at
    # the earliest or the latest such cycle, and a write does not restart the count.
    def timeout_due(self, last_valid, late):
        for number, (early, latest, value) in enumerate(self.timeouts):
            start = latest if late else early
            end = math.inf
            if number + 1 < len(self.timeouts):
                end = self.timeouts[number + 1][1 if late else 0]
            due = max(last_valid + value, start)
            if due < end:
                return due
        return math.inf

    # A link leaves in the cycle after the one in which valid has been low for LINK_TIMEOUT cycles in a
    # row, because the receiver registers its compare of the count. A word that arrives in that cycle
    # follows the timeout.
    def process_timeouts(self, cycle):
        while True:
            due = []
            for k, link in enumerate(self.links):
                if not link.live:
                    continue
                early = self.timeout_due(link.last_valid, False)
                late = self.timeout_due(link.last_valid, True)
                if min(early, late) >= cycle:
                    continue
                if early != late:
                    raise CaseError('link %d times out in cycle %d or %d, as the LINK_TIMEOUT write may leave '
                                    'link 0\'s FIFO late' % (k, early, late))
                due.append((early, k))
            if not due:
                return
            reached, k = min(due)
            when = reached + 1
            self.links[k].live = False
            self.count(3, when)
            self.update_mark(when)

    def entry(self, cycle, link_index, op, word):
        self.process_timeouts(cycle)
        self.cycle = cycle
        if op == 0 and cycle >= self.awake:
            self.link_word(cycle, link_index, word)
        elif op == 1:
            self.run_to(cycle + self.timing.word_latency)
            self.generations[-1]['end'] = cycle
            self.reset_core(cycle, word)
        elif op == 2:
            self.up_resets.append((cycle, word))
        elif op == 3 and word >> 16 == 0:
            self.phase = word
            for part in self.parts:
                part.phase = word
        elif op == 3:
            self.clock_entries.append((cycle, word))

    # forward extension of a time word or hit tail, from the link's own time or, for its first word, from the mark
    # every link moves forward from the mark once there is one, before it from its own latest time
    def extended(self, index, low_bits):
        link = self.links[index]
        if link.live:
            reference = link.latest
        elif self.mark is not None:
            reference = self.mark
        else:
            return low_bits
        value = forward(self.mark if self.mark is not None else reference, low_bits)
        if value - reference > self.max_step:
            raise CaseError('link %d time %d steps %d ticks past %s %d' % (
                index, low_bits, value - reference, 'its time' if link.live else 'the mark', reference))
        return value

    def advance_link(self, cycle, index, value):
        link = self.links[index]
        link.latest = value
        link.live = True
        self.update_mark(cycle)

    def link_word(self, cycle, index, word):
        link = self.links[index]
        link.last_valid = cycle
        kind = (word >> 18) & 3
        if link.head is not None and kind != 2:
            self.count(1, cycle)
            link.head = None
        if kind == 0:
            self.advance_link(cycle, index, self.extended(index, word & MASK16))
        elif kind == 1:
            link.head = word
        elif kind == 2:
            if link.head is None:
                self.count(1, cycle)
                return
            head = link.head
            link.head = None
            if index == 0:
                self.link0_item = cycle
            value = self.extended(index, word & MASK16)
            if self.held(cycle, value):
                if link.live and value < link.latest:
                    raise CaseError('link %d hit time %d before its latest time %d' % (index, value, link.latest))
                self.advance_link(cycle, index, value)
                if (value >> HOLD_SHIFT) - (self.mark >> HOLD_SHIFT) >= HOLD_BLOCKS:
                    raise CaseError('link %d hit at %d waits at its FIFO head behind the mark %d'
                                    % (index, value, self.mark))
                self.hit(cycle, index, head, value, held=True)
            else:
                self.hit(cycle, index, head, value)
                self.advance_link(cycle, index, value)
        else:
            if index != 0:
                self.count(1, cycle)
                return
            self.config_word(cycle, word)

    def hit(self, cycle, index, head, raw, held=False):
        link = self.links[index]
        layer = 4 * index + ((head >> 16) & 3)
        tube = (head >> 10) & 63
        tot = (head >> 2) & 255
        straw = (layer << 6) | tube
        entry = self.table[straw]
        self.table_reads.append((cycle, straw))
        if entry is None:
            raise CaseError('hit on straw %d before its table entry was loaded' % straw)
        if link.live and raw < link.latest and not held:
            raise CaseError('link %d hit time %d before its latest time %d' % (index, raw, link.latest))
        only = [p for p in range(4) if self.deal_low[p] <= tube <= self.deal_high[p]]
        for p in only:
            self.last_dealt[p] = cycle
        if entry >> 15:
            return
        corrected = raw - (entry & 0xFF)
        if self.mark is not None and corrected < self.mark:
            raise CaseError('hit at %d before the mark %d' % (corrected, self.mark))
        data = (layer << 28) | (tube << 22) | (tot << 14) | (corrected & MASK14)
        info = {'time': corrected, 'link': index, 'tag': self.tags.get((cycle, index)), 'held': held}
        self.deal(cycle, KIND_HIT, data, info, only)

    # data words that a link FIFO overflow may have lost must leave the table as it is
    def config_word(self, cycle, word):
        kind = (word >> 16) & 3
        value = word & MASK16
        if kind == 0:
            self.address = value
            self.config_ignored = False
        elif kind == 1:
            note = self.notes.get((cycle, 0))
            if note == 'ignored':
                self.config_ignored = True
            if self.config_ignored:
                self.ignored_words += 1
                return
            if note == 'unsure' and (self.address > 0x3FF or self.table[self.address] != value):
                raise CaseError('data word at cycle %d may be lost but changes address %#x' % (cycle, self.address))
            if self.address <= 0x3FF:
                self.link0_item = cycle
            targets = self.partition_targets(self.address)
            if targets and not self.partition_word_taken(cycle, targets):
                self.count(4, cycle)
            else:
                self.write(cycle, self.address, value)
            self.address = (self.address + 1) & MASK16

    @staticmethod
    def partition_targets(address):
        if address == 0x1002 or 0x2F00 <= address <= 0x2FFF:
            return [0, 1, 2, 3]
        if 0x2000 <= address <= 0x23FF:
            return [(address >> 8) & 3]
        return []

    # A partition word leaves link 0's FIFO FIFO_PASS cycles after it arrives. It can leave up to
    # FIFO_WAIT cycles later behind a hit or table write of link 0, or while the queues of its
    # partitions are full, which is taken as possible soon after a hit was dealt to them. One that
    # leaves less than TAKEN_GAP cycles after the last word taken is dropped. An outcome that such a
    # wait could change is refused.
    def partition_word_taken(self, cycle, targets):
        recent = [self.link0_item] + [self.last_dealt[p] for p in targets]
        earliest = cycle + FIFO_PASS
        latest = earliest
        if any(when is not None and cycle - when <= WAIT_LOOKBACK for when in recent):
            latest += FIFO_WAIT
        if self.taken is not None:
            first, last = self.taken
            if latest < first + TAKEN_GAP:
                return False
            if earliest < last + TAKEN_GAP:
                raise CaseError('partition word at cycle %d may leave link 0\'s FIFO less than %d cycles after the '
                                'last word taken' % (cycle, TAKEN_GAP))
        self.taken = (earliest, latest)
        return True

    def status_request(self, cycle, sources):
        self.status_requests.append({'cycle': cycle, 'sources': sources, 'top': list(self.counters),
                                     'parts': [len(part.status) for part in self.parts],
                                     'generation': len(self.generations) - 1, 'taken': self.taken,
                                     'index': len(self.status_requests)})
        if 4 in sources:
            self.merge.flow.request(4, len(self.status_requests) - 1, cycle + self.timing.word_latency)
        self.sequences = None

    # Intervals in which a result of the partition has left it and waits in the merge, so that the
    # partition's result stream, and with it a status sequence, stands still.
    @staticmethod
    def merge_waits(generation, index):
        merged = {id(seed): cycle for cycle, seed in generation['merge'].sent + generation['merge'].dropped}
        return [(seed.released, merged.get(id(seed), math.inf)) for seed in generation['parts'][index].seeds
                if seed.released is not None]

    @staticmethod
    def records_near(generation, first, last):
        return any(first <= cycle <= last for cycle, seed in generation['merge'].sent)

    # A request that comes before the source's pending sequence has started joins it, one that comes
    # later queues one more whole sequence. The status flow of the merge decides where its pending flag
    # stood still around the request. Otherwise a sequence starts within a few cycles of its request
    # while no result waits in the merge (for the top, while no record is merged), and not before the
    # waiting result leaves. A request whose outcome rests on timing that the model does not follow is
    # refused.
    def status_sequences(self):
        if self.sequences is not None:
            return self.sequences
        requests = [request for request in self.status_requests if not self.status_dropped(request['cycle'])]
        numbers = {request['index']: number for number, request in enumerate(requests)}
        new = {}
        latest = {}
        self.sequence_held = {}
        self.sequence_late = set()
        for number, request in enumerate(requests):
            generation = self.generations[request['generation']]
            for source in request['sources']:
                key = request['index'] if source == 4 else request['parts'][source]
                flow = generation['merge'].flow
                group = flow.decision(source, key)
                if flow.late(source, key if group is None else group):
                    self.sequence_late.add((number, source))
                previous = latest.get(source)
                if previous is None or requests[previous[0]]['generation'] != request['generation']:
                    new[(number, source)] = True
                    latest[source] = (number, number, None)
                    continue
                if group is not None:
                    first = numbers.get(group) if source == 4 else self.flow_group(requests, number, source, group)
                    if group == key:
                        new[(number, source)] = True
                        latest[source] = (number, number, None)
                        continue
                    if first is not None and first == latest[source][1]:
                        new[(number, source)] = False
                        latest[source] = (number, first, 'flow')
                        continue
                if request['cycle'] - requests[previous[0]]['cycle'] >= STATUS_SETTLE:
                    earlier = requests[previous[1]]['cycle']
                    waits = [] if source == 4 else self.merge_waits(generation, source)
                    for start, end in waits:
                        if start <= earlier + self.timing.word_latency + STATUS_MARGIN \
                                and end >= request['cycle'] - STATUS_MARGIN:
                            raise CaseError('partition %d status request at cycle %d may find the sequence of the '
                                            'request at cycle %d still waiting in the merge'
                                            % (source, request['cycle'], earlier))
                    new[(number, source)] = True
                    latest[source] = (number, number, None)
                    continue
                last, group, blocked = previous
                first = requests[group]
                close = '%s status requests at cycles %d and %d' % (
                    'top' if source == 4 else 'partition %d' % source, first['cycle'], request['cycle'])
                if first['taken'] is None or request['taken'] is None or first['taken'][0] != first['taken'][1] \
                        or request['taken'][0] != request['taken'][1]:
                    raise CaseError('%s: a taken time is not exact' % close)
                if request['taken'][0] - requests[last]['taken'][0] < TAKEN_GAP:
                    raise CaseError('%s: taken less than %d cycles apart' % (close, TAKEN_GAP))
                low = first['cycle'] - STATUS_MARGIN
                high = request['cycle'] + self.timing.word_latency + STATUS_MARGIN
                if source == 4:
                    waits = []
                    free = not self.records_near(generation, low, high)
                else:
                    waits = self.merge_waits(generation, source)
                    free = not any(start <= high and end >= low for start, end in waits)
                held = [end for start, end in waits if start <= low and end >= high]
                if free and last == group and blocked is None:
                    new[(number, source)] = True
                    latest[source] = (number, number, 'queued')
                elif held and blocked != 'queued':
                    new[(number, source)] = False
                    latest[source] = (number, group, held[0])
                    self.sequence_held[(group, source)] = held[0]
                else:
                    raise CaseError('%s: the first sequence may or may not have started' % close)
        self.sequences = (requests, new)
        return self.sequences

    # the request whose partition status index opened the flow's pending sequence
    @staticmethod
    def flow_group(requests, number, source, key):
        for index in range(number, -1, -1):
            request = requests[index]
            if request['generation'] != requests[number]['generation']:
                return None
            if source in request['sources'] and request['parts'][source] == key:
                return index
        return None

    @staticmethod
    def mark_at(generation, cycle):
        return max((mark for when, mark in generation['marks'] if when <= cycle), default=None)

    def write(self, cycle, address, value):
        if address <= 0x3FF:
            self.table_writes.append((cycle, address, self.table[address], value))
            self.table[address] = value
        elif address == 0x1000:
            self.skew = value & 0x1FF
        elif address == 0x1001:
            # a hit, table write or partition word ahead of the data word can hold it in the FIFO
            leave = cycle + FIFO_PASS
            latest = leave
            if self.link0_item is not None and cycle - self.link0_item <= WAIT_LOOKBACK:
                latest += FIFO_WAIT
            if self.taken is not None:
                latest = max(latest, self.taken[1] + 1)
            self.timeouts.append((leave, latest, max(TIMEOUT_FLOOR, value & 0xFF)))
        elif address == 0x1002:
            self.status_request(cycle, [0, 1, 2, 3, 4])
            self.deal(cycle, KIND_CONFIG, 0xFF << 24)
        elif 0x1010 <= address <= 0x1017:
            p = (address - 0x1010) >> 1
            if address & 1:
                self.deal_high[p] = value & 63
            else:
                self.deal_low[p] = value & 63
        elif 0x2000 <= address <= 0x23FF:
            p = (address >> 8) & 3
            if address & 0xFF == 0xFF:
                self.status_request(cycle, [p])
            self.deal(cycle, KIND_CONFIG, ((address & 0xFF) << 24) | value, only=[p])
        elif 0x2F00 <= address <= 0x2FFF:
            if address & 0xFF == 0xFF:
                self.status_request(cycle, [0, 1, 2, 3])
            self.deal(cycle, KIND_CONFIG, ((address & 0xFF) << 24) | value)

    def finish(self, drain=20000):
        self.run_to(self.sim_cycle + drain)
        self.generations[-1]['end'] = None
        for generation in self.generations:
            for part in generation['parts']:
                part.finish_pending()

    def check_table_races(self, window=TABLE_ORDER_FREE):
        reads = {}
        for cycle, straw in self.table_reads:
            reads.setdefault(straw, []).append(cycle)
        for cycle, straw, old, new in self.table_writes:
            if old == new or old is None:
                continue
            for read in reads.get(straw, []):
                if abs(read - cycle) < window:
                    raise CaseError('straw %d changes at cycle %d and is looked up at cycle %d' % (straw, cycle, read))

    def status_dropped(self, cycle):
        for start, length in self.up_resets:
            if start - 4 <= cycle < start + length:
                return True
            if start - 300 <= cycle < start - 4 or start + length <= cycle < start + length + 300:
                raise CaseError('status request at cycle %d is too close to the uplink reset at %d' % (cycle, start))
        return False

    # The counters are read when the status words leave, so none may change while a request is pending.
    # A sequence that waits behind a result in the merge is read once that result has left.
    def check_status_settled(self, final=True):
        requests, new = self.status_sequences()
        last = len(requests) - 1
        for number, request in enumerate(requests):
            generation = self.generations[request['generation']]
            until = None if final and number == last else request['cycle'] + STATUS_SETTLE
            logs = []
            if 4 in request['sources'] and (number, 4) not in self.sequence_late:
                logs.append(('top', generation['count_log'], request['cycle'], until))
            for p, part in enumerate(generation['parts']):
                if p in request['sources'] and request['parts'][p] < len(part.status) \
                        and (number, p) not in self.sequence_late:
                    limit = until
                    if limit is not None and (number, p) in self.sequence_held:
                        limit = max(limit, self.sequence_held[(number, p)] + STATUS_SETTLE)
                    logs.append(('partition %d' % p, part.count_log, part.status[request['parts'][p]][0], limit))
            for name, log, start, limit in logs:
                for when in log:
                    if when > start and (limit is None or when <= limit):
                        raise CaseError('%s counter changes at cycle %d, after the status request at cycle %d'
                                        % (name, when, request['cycle']))


def event_record(partition, result):
    first = (1 << 30) | (partition << 28) | (result.hit_cap << 27) | (result.pair_cap << 26) | (result.hits << 20) \
        | (result.event & MASK16)
    second = (result.pairs << 23) | result.score
    return first, second


def status_record(source, index, value):
    return (2 << 30) | (source << 27) | (index << 24) | value


def top_records(top, ideal=False):
    entries = []
    for generation in top.generations:
        for part in generation['parts']:
            for seed in part.outcomes(ideal):
                entries.append(seed)
    entries.sort(key=lambda seed: (seed.phase, seed.result.event, seed.partition, seed.seq))
    return entries


def top_status_words(top):
    words = []
    requests, new = top.status_sequences()
    for number, request in enumerate(requests):
        generation = top.generations[request['generation']]
        for p, part in enumerate(generation['parts']):
            if p in request['sources'] and new[(number, p)]:
                cycle, counters = part.status[request['parts'][p]]
                for index, value in enumerate(counters):
                    words.append(status_record(p, index, value))
        if 4 in request['sources'] and new[(number, 4)]:
            for index, value in enumerate(request['top']):
                words.append(status_record(4, index, value))
    return words


def run_top(entries, timing, tags=None, notes=None, drain=20000, max_step=16384, exact_status=True):
    top = Top(timing, notes, max_step)
    if tags is not None:
        top.tags = tags
    top.uplink.plan(entries)
    for cycle, link, op, word in entries:
        top.entry(cycle, link, op, word)
    top.finish(drain)
    top.check_table_races()
    if exact_status:
        top.check_status_settled()
    return top


def check_partition_status(generations):
    for number, part in enumerate(generations):
        for index, (cycle, counters) in enumerate(part.status):
            final = number == len(generations) - 1 and index == len(part.status) - 1
            for when in part.count_log:
                if when > cycle and (final or when <= cycle + STATUS_SETTLE):
                    raise CaseError('partition counter changes at cycle %d, after the status request at cycle %d'
                                    % (when, cycle))


def run_partition(words, timing, index=0, drain=20000):
    part = Partition(index, timing)
    generations = [part]
    for entry in words:
        cycle = entry['cycle']
        if entry['op'] == 'reset':
            part.advance(cycle)
            fresh = Partition(index, timing, 0, cycle + entry['length'])
            fresh.phase = part.phase
            part.reset_at = cycle
            part = fresh
            generations.append(part)
        elif entry['op'] == 'hold':
            part.advance(cycle)
            part.hold_until = max(part.hold_until, cycle + entry['length'])
        elif entry['op'] == 'phase':
            part.phase = entry['phase']
        else:
            part.push(cycle, entry['kind'], entry['data'], entry.get('info'))
    part.advance(part.cycle + drain)
    for generation in generations:
        generation.finish_pending()
    check_partition_status(generations)
    return generations


def main(arguments):
    if len(arguments) not in (2, 3):
        print('usage: ete_model.py HITS PAIRS [LANES]')
        return 2
    hits = int(arguments[0])
    pairs = int(arguments[1])
    lanes = int(arguments[2]) if len(arguments) == 3 else 8
    cycles = candidate_cycles(hits, pairs, lanes)
    window = window_cycles(hits, pairs, lanes)
    print('%d hits, %d pairs at LANES = %d: %d issue cycles a candidate, about %d cycles a window, '
          '%.0f windows/ms a partition' % (hits, pairs, lanes, cycles, window, 115e3 / window))
    return 0


if __name__ == '__main__':
    import sys
    sys.exit(main(sys.argv[1:]))
