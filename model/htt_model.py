from collections import deque, namedtuple
from dataclasses import dataclass
from functools import lru_cache

NUM_BANKS = 12
RING_ENTRIES = 2048
RING_RESERVE = 16
RING_CONFIG_RESERVE = 8
SKEW_DEPTH = 32
BANK_QUEUE = 4
ORDER_QUEUE = 16
GHOST_ENTRIES = 32
MIN_RESET = 272
# arbitration slots of a hit, from the edge after its phase-0 records reach the queues
SLOTS = 11

THRESHOLD = 0x00
BETA_TOL = 0x01
GAIN = 0x02
OFFSET = 0x03
DELAY = 0x40

HIT, EPOCH, CONFIG, BAD = 0, 1, 2, 3

Output = namedtuple("Output", "edge word cause kind source")

# what follows the bank count: vote phases, words a bank, reset length, arbitration slots of a lone
# hit, crossing records a bank queue holds, arbitration straight from the record registers, edges
# from arbitration to the output register, and SRAM macros
Size = namedtuple("Size",
                  "banks phases words min_reset slots bank_queue straight output_delay macros")
SIZES = {
    12: Size(12, 4, 256, MIN_RESET, SLOTS, BANK_QUEUE, False, 2, 16),
    8: Size(8, 6, 512, 528, 13, 6, True, 1, 12),
}

# memory test
MEMTEST_ADDRESS = 0x20
MEMTEST_KEY = 0b1011
MEMTEST_DRAIN = 64
# edges from the start word's sample to the sequencer's first drain cycle
SEQUENCER_DELAY = 4
# BIST entry, March C- in both backgrounds, BIST exit
MARCH_CYCLES = 4 + 2 * 10 * 512 + 12
# pointer reset, then two passes of 684 load and 1,025 read cycles
HIT_BUFFER_CYCLES = 1 + 2 * (684 + 1025)
COMPARES_IN_FLIGHT = 8
# edges from the end of the compares to the load of the first result word
RESULT_PATH = 1
# the last edge whose link words count lies this many edges before the first result word
DROP_WINDOW_END = 12
DROP_LIMIT = 0xFFFF
LANE_MASKS = (0, 0x55555555, 0xAAAAAAAA, 0xFFFFFFFF)
RESULT = 3
RESULT_CODES = (0b1100, 0b1101, 0b1110)
MARCH_PHASE, HIT_BUFFER_PHASE, BANK_PHASE = 1, 2, 3
# direction and (write, value) steps of March C-
MARCH = [(1, [(1, 0)]), (1, [(0, 0), (1, 1)]), (1, [(0, 1), (1, 0)]),
         (-1, [(0, 0), (1, 1)]), (-1, [(0, 1), (1, 0)]), (1, [(0, 0)])]
BANK_PASS_IDLE = 4


@dataclass(frozen=True)
class Timing:
    # pipeline choices that the specification leaves to the RTL
    name: str = "nominal"
    ring_path: int = 4
    ring_read_free: int = 0
    marker_gap: int = 1
    discard_wait: int = 0
    idle_queue: bool = False


NOMINAL = Timing()
VARIANTS = [
    NOMINAL,
    Timing("slow", ring_path=5, marker_gap=3, discard_wait=1),
    Timing("roomy", ring_read_free=4, marker_gap=2, idle_queue=True),
    Timing("mixed", ring_read_free=2, marker_gap=2, discard_wait=1, idle_queue=True),
]

# outputs loaded from this many edges after the first low sample of a reset are never sent
RESET_SILENT = 2

# the respin adds adjacent-beta suppression and the TOT cut
REVISIONS = ("base", "respin")
TOT_CUT = 2


class TimingHazard(Exception):
    pass


def hit_word(layer, strip, fine, tot=0):
    return (layer & 7) << 27 | (strip & 0x7F) << 20 | (fine & 0xFFF) << 8 | (tot & 0xFF)


def epoch_word(number, filler=0):
    return 1 << 30 | (filler & 0x3FFF) << 16 | (number & 0xFFFF)


def config_word(address, data, filler=0):
    return 2 << 30 | (address & 0xFF) << 22 | (filler & 0x3FF) << 12 | (data & 0xFFF)


def bad_word(payload=0):
    return 3 << 30 | (payload & 0x3FFFFFFF)


def delay_address(layer, beta):
    return DELAY + 8 * layer + beta


def default_registers():
    regs = {THRESHOLD: 4, BETA_TOL: 64, GAIN: 4, OFFSET: 0}
    for layer in range(8):
        for beta in range(8):
            regs[delay_address(layer, beta)] = 512 * beta
    return regs


REGISTER_WIDTH = {THRESHOLD: 0x7, BETA_TOL: 0xFFF, GAIN: 0xF, OFFSET: 0xFFF}


def register_mask(address):
    if address in REGISTER_WIDTH:
        return REGISTER_WIDTH[address]
    if DELAY <= address < DELAY + 64:
        return 0xFFF
    return None


def signed12(value):
    return value - 4096 if value & 0x800 else value


def beta_mask(regs, layer, fine):
    mask = 0
    for beta in range(8):
        if abs(fine - regs[delay_address(layer, beta)]) <= regs[BETA_TOL]:
            mask |= 1 << beta
    return mask


def intercept(regs, layer, strip, slope):
    t = 8 * strip + signed12(regs[OFFSET]) - (slope - 24) * layer * regs[GAIN]
    if 0 <= t <= 1023:
        return t >> 4
    return None


def lowest_bit(value):
    return (value & -value).bit_length() - 1


def candidate_word(tag, slope, icpt, sent, profile):
    return (1 << 46 | (tag & 0xFF) << 38 | slope << 32 | icpt << 26
            | lowest_bit(sent) << 23 | profile << 15 | sent << 7)


def status_word(tag, ring_drops, peak_drops, link0_errors, link1_errors):
    return (2 << 46 | (tag & 0xFF) << 38 | min(ring_drops, 255) << 30
            | min(peak_drops, 255) << 22 | min(link0_errors, 255) << 14
            | min(link1_errors, 255) << 6)


def start_word(options, filler=0):
    return config_word(MEMTEST_ADDRESS, MEMTEST_KEY << 8 | (options & 0xFF), filler)


def is_start(record):
    return (record.kind == CONFIG and record.word >> 22 & 0xFF == MEMTEST_ADDRESS
            and record.word >> 8 & 0xF == MEMTEST_KEY)


def bank_passes(words):
    # (vote, clear, slots) of each pass of the bank phase
    passes = [(1, 0, words)] * 8
    if words == 512:
        passes += [(0, 1, 256), (1, 0, 512)]
    return passes


def memtest_cycles(size):
    banks = sum(slots + BANK_PASS_IDLE for _, _, slots in bank_passes(size.words))
    return MEMTEST_DRAIN + MARCH_CYCLES + HIT_BUFFER_CYCLES + banks


def operation_words(size):
    for checkerboard in (1, 0):
        for direction, steps in MARCH:
            addresses = range(512) if direction > 0 else range(511, -1, -1)
            for address in addresses:
                for write, value in steps:
                    yield 2 << 14 | write << 13 | value << 12 | checkerboard << 11 | address
    for p in (0, 1):
        yield 1 << 14 | (1024 * p - 1) % 2048
        n = 1024 * p
        pair = True
        while n < 1024 * p + 1024:
            two = int(pair and n + 1 < 1024 * p + 1024)
            yield 1 << 14 | two << 13 | n
            n += 1 + two
            pair = not pair
    for vote, clear, slots in bank_passes(size.words):
        for address in range(slots):
            yield 3 << 14 | vote << 13 | clear << 12 | address


@lru_cache(maxsize=None)
def memtest_signature(banks):
    signature = 0xFFFF
    for word in operation_words(SIZES[banks]):
        feedback = 0x1021 if signature & 0x8000 else 0
        signature = (signature << 1 & 0xFFFF) ^ feedback ^ word
    return signature


def complement_outcome(options, macros):
    # fail bits, first failing macro, its failing lanes and the phase of the first failure, with
    # fault-free macros
    lanes = LANE_MASKS[options >> 5 & 3]
    if options >> 4 & 1:
        chosen = list(range(macros))
    else:
        chosen = [options & 15] if (options & 15) < macros else []
    if not lanes or not chosen:
        return 0, 0, 0, 0
    fail = sum(1 << index for index in chosen)
    if not options >> 7 & 1:
        return fail, min(chosen), lanes, MARCH_PHASE
    # the hit buffer's first compare is the word that stays in the queue, counted to macro 3, and
    # then words 0, 1 and 2 of macros 0, 1 and 2
    buffered = [index for index in chosen if index < 4]
    if buffered:
        first = 3 if 3 in buffered else min(buffered)
        return fail, first, lanes, HIT_BUFFER_PHASE
    return fail, min(chosen), lanes, BANK_PHASE


def result_words(banks, options, dropped):
    fail, first, lanes, phase = complement_outcome(options, SIZES[banks].macros)
    head = (RESULT_CODES[0] << 44 | fail << 28 | memtest_signature(banks) << 12 | first << 8
            | int(fail != 0) << 7 | phase << 5)
    return [head, RESULT_CODES[1] << 44 | min(dropped, DROP_LIMIT) << 28,
            RESULT_CODES[2] << 44 | lanes << 12]


def decode_output(word):
    kind = word >> 46
    if kind == RESULT:
        code = word >> 44
        if code == RESULT_CODES[0]:
            return dict(kind="result", code=code, fail=word >> 28 & 0xFFFF,
                        signature=word >> 12 & 0xFFFF, first=word >> 8 & 15, failed=word >> 7 & 1,
                        phase=word >> 5 & 3)
        if code == RESULT_CODES[1]:
            return dict(kind="result", code=code, dropped=word >> 28 & 0xFFFF)
        return dict(kind="result", code=code, lanes=word >> 12 & 0xFFFFFFFF)
    if kind == 1:
        return dict(kind="candidate", tag=word >> 38 & 0xFF, slope=word >> 32 & 0x3F,
                    icpt=word >> 26 & 0x3F, beta=word >> 23 & 7,
                    profile=word >> 15 & 0xFF, sent=word >> 7 & 0xFF)
    return dict(kind="status", tag=word >> 38 & 0xFF, ring_drops=word >> 30 & 0xFF,
                peak_drops=word >> 22 & 0xFF, link0_errors=word >> 14 & 0xFF,
                link1_errors=word >> 6 & 0xFF)


class LinkWord:
    __slots__ = ("kind", "word", "edge", "segment", "link")

    def __init__(self, kind, word, edge, segment, link):
        self.kind = kind
        self.word = word
        self.edge = edge
        self.segment = segment
        self.link = link


class Record:
    __slots__ = ("kind", "word", "cause", "link", "ring_drops", "link_errors")

    def __init__(self, kind, word, cause, link=0):
        self.kind = kind
        self.word = word
        self.cause = cause
        self.link = link
        self.ring_drops = 0
        self.link_errors = (0, 0)


class MemoryTest:
    def __init__(self, cause, taken, options, dropped):
        self.cause = cause
        self.taken = taken
        self.options = options
        self.dropped = dropped
        self.dropped_edges = []
        self.idle = None
        self.end = None
        self.result = None
        self.restart_end = None
        self.stopped = None
        self.words = []

    def phase(self, edge):
        if self.idle is None or edge < self.idle + MEMTEST_DRAIN:
            return "drain"
        if self.result is not None and edge > self.result + 2:
            return "restart"
        if edge >= self.end:
            return "result"
        offset = edge - self.idle - MEMTEST_DRAIN
        if offset < MARCH_CYCLES:
            return "march"
        if offset < MARCH_CYCLES + HIT_BUFFER_CYCLES:
            return "hit buffer"
        return "banks"


class Model:
    def __init__(self, timing=NOMINAL, guard=True, exact_resets=(), revision="base",
                 banks=NUM_BANKS):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision}")
        self.size = SIZES[banks]
        self.timing = timing
        self.revision = revision
        self.guard = guard
        self.exact_resets = set(exact_resets)
        self.outputs = []
        self.records_by_hit = {}
        self.phase_records_by_hit = {}
        self.hit_take_edge = {}
        self.ring_peak = 0
        self.ring_dropped = []
        self.skew_dropped = []
        self.replaced = []
        self.discarded = []
        self.peak_queue_drops = 0
        self.order_full_drops = 0
        self.order_only_drops = []
        self.deadline_drops = {}
        self.order_peak = 0
        self.pushed_at_pop = []
        self.sent_records = set()
        self.marker_holds = 0
        self.hold_edges = []
        self.config_room = []
        self.window_configs = []
        self.in_reset = True
        self.reset_start = 0
        self.reset_rose = False
        self.memtests = []
        self.clear_state()
        self.restarting = None

    # state

    def clear_state(self, keep_config=False):
        kept = (self.shadow, self.working) if keep_config else None
        self.test = None
        self.epoch_count = None
        self.queues = [[], []]
        self.arrivals = [None, None]
        self.segment = [0, 0]
        self.errors = [{}, {}]
        self.markers_formed = 0
        self.marked_segment = [0, 0]
        self.unequal_for = 0
        self.record_reg = []

        self.ring = deque()
        self.ring_drops = 0

        self.next_free = 0
        self.shadow = default_registers()
        self.working = default_registers()
        self.window = 0
        self.change_pending = False
        self.change_done_edge = -1000

        self.pushes = {}
        self.order = deque()
        self.bank_queue = [deque() for _ in range(self.size.banks)]
        self.ghost = []
        self.peak_drops = 0
        self.peak_drops_next = 0
        self.peak_tag = 0

        self.memory = [[(0, (0,) * 8) for _ in range(self.size.words)]
                       for _ in range(self.size.banks)]
        if kept:
            self.shadow, self.working = kept

    def busy(self):
        return (any(self.queues) or any(a is not None for a in self.arrivals)
                or self.record_reg or self.ring or self.pushes or self.order)

    # link receiver

    def add_error(self, link, segment):
        self.errors[link][segment] = self.errors[link].get(segment, 0) + 1

    def link_step(self, edge, sync, links):
        # a queue counts as full at the start of the cycle, before this cycle's merge
        for link in (0, 1):
            arrival = self.arrivals[link]
            if arrival is None:
                continue
            queue = self.queues[link]
            if arrival.kind == EPOCH:
                if len(queue) >= SKEW_DEPTH:
                    # a newer epoch word replaces the one in the kept entry, which counts as
                    # discarded, so the older word's errors go to the next marker of its link
                    if queue[-1].kind != EPOCH:
                        raise TimingHazard(f"epoch word lost at edge {edge}")
                    older = queue.pop()
                    self.add_error(link, older.segment)
                    self.replaced.append((link, older.edge))
            elif len(queue) >= SKEW_DEPTH - 1:
                self.add_error(link, arrival.segment)
                self.skew_dropped.append((link, arrival.edge))
                continue
            queue.append(arrival)

        records = []
        q0, q1 = self.queues
        if q0 and q1 and q0[0].kind == EPOCH and q1[0].kind == EPOCH:
            number0 = q0[0].word & 0xFFFF
            number1 = q1[0].word & 0xFFFF
            if number0 == number1:
                self.unequal_for = 0
                self.markers_formed += 1
                heads = (q0.pop(0), q1.pop(0))
                marker = Record(EPOCH, 0, max(heads[0].edge, heads[1].edge))
                counts = []
                for link in (0, 1):
                    first = self.marked_segment[link]
                    last = heads[link].segment
                    counts.append(sum(self.errors[link].get(s, 0) for s in range(first, last)))
                    self.marked_segment[link] = last
                marker.link_errors = tuple(counts)
                records.append(marker)
            elif self.unequal_for < self.timing.discard_wait:
                self.unequal_for += 1
            else:
                self.unequal_for = 0
                lower = 0 if (number1 - number0) & 0xFFFF < 0x8000 else 1
                word = self.queues[lower].pop(0)
                self.add_error(lower, word.segment)
                self.discarded.append((lower, word.edge))
        else:
            self.unequal_for = 0
            for queue in (q0, q1):
                if queue and queue[0].kind != EPOCH:
                    word = queue.pop(0)
                    records.append(Record(word.kind, word.word, word.edge, word.link))
        starts = [index for index, record in enumerate(records) if is_start(record)]
        if starts and self.test is None:
            first = starts[0]
            held = len(records) - first - 1 + len(q0) + len(q1)
            self.begin_memtest(edge, records[first], held)
            records = records[:first]
        self.record_reg = records

        if self.test is not None:
            self.arrivals = [None, None]
            for word in links:
                if word is not None:
                    self.count_dropped(edge)
            return

        for link in (0, 1):
            self.arrivals[link] = None
            word = links[link]
            if word is None:
                continue
            kind = word >> 30
            if kind == BAD:
                self.add_error(link, self.segment[link])
                continue
            if kind == EPOCH:
                self.segment[link] += 1
                number = word & 0xFFFF
                if self.epoch_count is None:
                    self.epoch_count = number
                elif number != self.epoch_count:
                    self.add_error(link, self.segment[link])
            self.arrivals[link] = LinkWord(kind, word, edge, self.segment[link], link)

        if sync and self.epoch_count is not None:
            self.epoch_count = (self.epoch_count + 1) & 0xFFFF

    # hit buffer and vote generator

    def can_take(self, record, edge):
        if edge < self.next_free:
            return False
        if record.kind == EPOCH:
            if self.change_pending:
                return False
            return edge >= self.change_done_edge + self.timing.marker_gap
        return True

    def ring_occupancy(self, edge):
        count = len(self.ring)
        read = 0
        for _, avail in self.ring:
            if read >= self.timing.ring_read_free or avail > edge:
                break
            read += 1
        return count - read

    def vote_step(self, edge):
        records = self.record_reg
        self.record_reg = []
        taken = None
        # a variant lets records that find the ring idle wait in the output queue, skipping the ring
        path = 1 if self.timing.idle_queue and not self.ring else self.timing.ring_path
        if self.ring:
            head, avail = self.ring[0]
            if avail <= edge and self.can_take(head, edge):
                self.ring.popleft()
                taken = head
            elif head.kind == EPOCH and avail <= edge and edge >= self.next_free:
                self.marker_holds += 1
                self.hold_edges.append(edge)
        elif records and self.can_take(records[0], edge):
            taken = records.pop(0)
            if taken.kind == EPOCH:
                taken.ring_drops = self.ring_drops
                self.ring_drops = 0

        for record in records:
            if record.kind == CONFIG:
                self.config_room.append((record.cause, record.link,
                                         RING_ENTRIES - self.ring_occupancy(edge)))
            if record.kind == EPOCH:
                record.ring_drops = self.ring_drops
                self.ring_drops = 0
            elif RING_ENTRIES - self.ring_occupancy(edge) <= (
                    RING_RESERVE if record.kind == HIT else RING_CONFIG_RESERVE):
                self.ring_drops += 1
                self.ring_dropped.append((record.cause, record.link))
                continue
            self.ring.append((record, edge + path))
            if len(self.ring) > RING_ENTRIES:
                raise TimingHazard(f"ring overrun at edge {edge}")
        self.ring_peak = max(self.ring_peak, len(self.ring))

        if taken is not None:
            self.take(taken, edge)

    def take(self, record, edge):
        if record.kind == CONFIG:
            self.next_free = edge + 1
            address = record.word >> 22 & 0xFF
            mask = register_mask(address)
            if mask is not None:
                self.shadow[address] = record.word & mask
            return

        size = self.size
        if record.kind == EPOCH:
            self.next_free = edge + 1
            self.working = dict(self.shadow)
            self.window_configs.append(dict(self.working))
            self.window += 1
            tag = self.window & 0xFF
            # a 512-word bank clears word w + 256 beside word w
            for bank in range(size.banks):
                for address in range(tag, size.words, 256):
                    self.memory[bank][address] = (tag, (0,) * 8)
            counts = (record.ring_drops, record.link_errors[0], record.link_errors[1])
            self.pushes[edge + 5] = ("change", tag, counts, record.cause)
            self.change_pending = True
            return

        self.next_free = edge + size.phases
        source = (record.cause, record.link)
        self.hit_take_edge[source] = edge
        regs = self.working
        word = record.word
        # a hit below the cut still takes its vote cycles
        if self.revision == "respin" and word & 0xFF < TOT_CUT:
            self.records_by_hit[source] = 0
            self.phase_records_by_hit[source] = [0] * size.phases
            return
        layer = word >> 27 & 7
        strip = word >> 20 & 0x7F
        fine = word >> 8 & 0xFFF
        mask = beta_mask(regs, layer, fine)
        threshold = regs[THRESHOLD]
        tag = self.window & 0xFF
        bins = [b for b in range(8) if mask >> b & 1]
        zero = (0,) * 8
        base = 8 * strip + signed12(regs[OFFSET])
        step = layer * regs[GAIN]
        raised = 0
        by_phase = []
        for phase in range(size.phases):
            crossings = []
            for bank in range(size.banks):
                slope = size.phases * bank + phase
                position = base - (slope - 24) * step
                if position < 0 or position > 1023:
                    continue
                icpt = position >> 4
                address = phase << 6 | icpt
                old_tag, old = self.memory[bank][address]
                if old_tag != tag:
                    old = zero
                new = list(old)
                for b in bins:
                    if new[b] < 7:
                        new[b] += 1
                new = tuple(new)
                self.memory[bank][address] = (tag, new)
                if not threshold:
                    continue
                cross = 0
                for b in bins:
                    if old[b] < threshold and new[b] == threshold:
                        cross |= 1 << b
                if cross:
                    profile = 0
                    for b in range(8):
                        if new[b] >= threshold:
                            profile |= 1 << b
                    crossings.append((bank, slope, icpt, cross, profile, tag, source))
            by_phase.append(len(crossings))
            if crossings:
                raised += len(crossings)
                self.pushes[edge + 1 + phase + 4] = ("cross", crossings, phase)
        self.records_by_hit[source] = raised
        self.phase_records_by_hit[source] = by_phase

    # peak finder

    def emit(self, edge, word, source, kind):
        self.outputs.append(Output(edge, word, source[0], kind, source))

    def suppress(self, record, edge):
        bank, slope, icpt, cross, profile, tag, source = record
        held = 0
        for k, i, bins in self.ghost:
            if abs(k - slope) <= 1 and abs(i - icpt) <= 1:
                held |= bins
        if self.revision == "respin":
            held |= (profile << 1 | profile >> 1) & 0xFF
        sent = cross & ~held
        if not sent:
            return
        if len(self.ghost) >= GHOST_ENTRIES:
            self.peak_drops += 1
            return
        self.ghost.append((slope, icpt, sent))
        self.sent_records.add(id(record))
        self.emit(edge + self.size.output_delay, candidate_word(tag, slope, icpt, sent, profile),
                  source, "candidate")

    def count_drop(self, record):
        if record[5] == self.peak_tag:
            self.peak_drops += 1
        else:
            self.peak_drops_next += 1

    def peak_step(self, edge):
        size = self.size
        order_before = len(self.order)
        self.order_peak = max(self.order_peak, order_before)
        bank_before = [len(q) for q in self.bank_queue]
        change_queued = any(entry[1] == "change" for entry in self.order)
        waiting = sum(bank_before) + change_queued
        popped = set()

        if self.order and self.order[0][0] < edge:
            entry = self.order[0]
            if entry[1] == "change":
                popped = set(range(size.banks))
                self.order.popleft()
                _, _, tag, counts, cause = entry
                ring_drops, link0, link1 = counts
                self.emit(edge + size.output_delay,
                          status_word(tag, ring_drops, self.peak_drops, link0, link1),
                          (cause, -1), "status")
                self.ghost = []
                self.peak_drops = self.peak_drops_next
                self.peak_drops_next = 0
                self.peak_tag = tag
                self.change_pending = False
                self.change_done_edge = edge
            else:
                banks = entry[2]
                bank = banks.pop(0)
                popped = {bank}
                record = self.bank_queue[bank].popleft()
                if not banks:
                    self.order.popleft()
                self.suppress(record, edge)

        item = self.pushes.pop(edge, None)
        if item is None:
            return
        if item[0] == "change":
            self.order.append((edge, "change", item[1], item[2], item[3]))
            return

        # one item leaves every cycle, so the records and changes still waiting fix the edge at
        # which an arriving record would be arbitrated: counted after this edge's pop at 12 banks,
        # and at the start of the cycle at 8 banks, where rank 0 is taken straight when none wait
        phase = item[2]
        if size.straight:
            backlog = waiting
        else:
            backlog = (sum(len(queue) for queue in self.bank_queue)
                       + sum(1 for entry in self.order if entry[1] == "change"))
        slots = max(0, size.slots - phase - backlog)
        straight = size.straight and not waiting

        # queues count as full at the start of the cycle, so this edge's pop makes no room
        accepted = []
        ranked = 0
        for record in item[1]:
            bank = record[0]
            if order_before >= ORDER_QUEUE - 1 or bank_before[bank] >= size.bank_queue:
                self.peak_queue_drops += 1
                if order_before >= ORDER_QUEUE - 1:
                    self.order_full_drops += 1
                    if bank_before[bank] < size.bank_queue:
                        self.order_only_drops.append(bank)
                self.count_drop(record)
                continue
            ranked += 1
            if ranked > slots:
                source = record[6]
                self.deadline_drops[source] = self.deadline_drops.get(source, 0) + 1
                self.count_drop(record)
                continue
            if straight and ranked == 1:
                self.suppress(record, edge)
                continue
            self.bank_queue[bank].append(record)
            accepted.append(bank)
            if bank in popped:
                self.pushed_at_pop.append((bank, bank_before[bank] + change_queued, record))
        if accepted:
            self.order.append((edge, "cross", accepted))

    # memory test

    def begin_memtest(self, edge, record, held):
        self.test = MemoryTest(record.cause, edge, record.word & 0xFF, held)
        self.memtests.append(self.test)
        self.queues = [[], []]

    def count_dropped(self, edge):
        test = self.test
        if test.result is not None and edge > test.result - DROP_WINDOW_END:
            raise TimingHazard(f"link word at edge {edge}, after the dropped-word window of the "
                               f"test whose result is loaded at edge {test.result}")
        test.dropped += 1
        test.dropped_edges.append(edge)

    def memtest_step(self, edge):
        test = self.test
        if test.idle is None:
            if edge < test.cause + SEQUENCER_DELAY:
                return
            drained = not self.ring and not self.record_reg and not self.change_pending
            if drained and edge >= self.next_free:
                test.idle = edge
                test.end = edge + memtest_cycles(self.size)
                test.result = test.end + COMPARES_IN_FLIGHT + RESULT_PATH
            return
        if edge >= test.idle + MEMTEST_DRAIN and (self.pushes or self.order):
            raise TimingHazard(f"peak finder still busy at edge {edge}, after the fixed drain")
        if edge < test.result:
            return
        test.words = result_words(self.size.banks, test.options, test.dropped)
        for offset, word in enumerate(test.words):
            self.emit(edge + offset, word, (test.cause, -2), "result")
        # the restart's first low sample is three edges after the first result word, and it loads
        # the working registers from the shadow ones
        self.clear_state(keep_config=True)
        self.working = dict(self.shadow)
        self.in_reset = True
        self.reset_start = edge + 3
        self.reset_rose = False
        self.restarting = test
        test.restart_end = self.reset_start + self.size.min_reset

    def memtest_next(self, edge, events, index):
        test = self.test
        if test.idle is None:
            return edge + 1
        marks = [mark for mark in (test.idle + MEMTEST_DRAIN, test.result) if mark > edge]
        if index < len(events):
            marks.append(events[index][0])
        return max(edge + 1, min(marks))

    # reset

    def start_reset(self, edge):
        # words loaded in the first cycles of a reset may or may not be sent, and the RTL's
        # pipeline timing can differ from the model's near a reset unless the test pins it
        silent = edge + RESET_SILENT
        near = (edge, silent) if edge in self.exact_resets else (edge - 6, edge + 10)
        if self.guard:
            for out in self.outputs:
                if edge <= out.edge < silent or near[0] <= out.edge < near[1]:
                    raise TimingHazard(f"output at edge {out.edge} beside reset at {edge}")
        self.outputs = [out for out in self.outputs if out.edge < silent]
        # a reset beside the result words would send some of them
        test = self.test
        if self.guard and test is not None and test.result is not None and edge >= test.result - 10:
            raise TimingHazard(f"reset at edge {edge} beside the result words at {test.result}")
        stopped = self.test or self.restarting
        if stopped is not None:
            stopped.stopped = (edge, stopped.phase(edge))
        self.in_reset = True
        self.reset_start = edge
        self.reset_rose = False
        self.clear_state()
        self.restarting = None

    # main loop

    def run(self, events, end=None):
        # events are (cycle, rst_n, sync, link0_valid, link0_data, link1_valid, link1_data), one
        # for each cycle with activity; rst_n holds between events
        events = sorted(events, key=lambda e: e[0])
        if end is None:
            end = events[-1][0] + 1
        index = 0
        level = 0
        edge = 0
        while edge < end or self.busy() or self.test is not None:
            if index < len(events) and events[index][0] == edge:
                _, level, sync, v0, d0, v1, d1 = events[index]
                index += 1
            else:
                sync, v0, v1, d0, d1 = 0, 0, 0, 0, 0

            # rst_n during the restart resets the configuration too
            if not level:
                if not self.in_reset or self.restarting is not None:
                    self.start_reset(edge)
                elif self.reset_rose:
                    self.reset_start = edge
                    self.reset_rose = False
            elif self.in_reset:
                if edge >= self.reset_start + self.size.min_reset:
                    self.in_reset = False
                    self.restarting = None
                    self.window_configs.append(dict(self.working))
                else:
                    self.reset_rose = True

            if self.in_reset:
                edge = self.next_edge(edge, events, index)
                continue

            self.peak_step(edge)
            self.vote_step(edge)
            self.link_step(edge, sync, (d0 if v0 else None, d1 if v1 else None))
            if self.test is not None:
                self.memtest_step(edge)
            if self.busy():
                edge += 1
            elif self.test is not None:
                edge = self.memtest_next(edge, events, index)
            else:
                edge = self.next_edge(edge, events, index)
        self.outputs.sort(key=lambda out: out.edge)
        edges = [out.edge for out in self.outputs]
        if len(set(edges)) != len(edges):
            raise TimingHazard("two words in one cycle")
        return self.outputs

    def next_edge(self, edge, events, index):
        if index < len(events):
            return max(edge + 1, events[index][0])
        return edge + 1


def run_variants(events, variants=VARIANTS, exact_resets=(), revision="base", banks=NUM_BANKS):
    results = []
    for timing in variants:
        model = Model(timing, exact_resets=exact_resets, revision=revision, banks=banks)
        model.run(events)
        results.append(model)
    return results
