#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import htt_model as hm
import latency_study
from htt_model import (BETA_TOL, GAIN, OFFSET, THRESHOLD, bad_word, config_word,
                       delay_address, epoch_word, hit_word, signed12)

GENERATOR = "tests/cases/gen_cases.py"
# rst_n is low from cycle 0, with no high sample before it
POWER_UP = 300
STATUS_FIELDS = {"ring_drops": 30, "peak_drops": 22, "link0_errors": 14, "link1_errors": 6}
FLAG_LATENCY = 1
FLAG_THROUGHPUT = 2
FLAG_RATE_START = 4
END_CYCLE = 0xFFFFFF
# every candidate of a lone hit loads the output register within this many cycles of its input
LATENCY_BOUND = 20
# edges from the vote generator's take to the last candidate load that the deadline allows
TAKE_BOUND = 18
LONE_SPACING = 40
# the respin's files go to a folder of their own, so that the base's stay as they are, and the
# derivative's to a folder of its own again
REVISION_FOLDERS = {"base": "", "respin": "respin"}
BANK_FOLDERS = {12: "", 8: "htt8"}
revision = "base"
size = hm.SIZES[hm.NUM_BANKS]
# the derivative's reset is 256 cycles longer, and every run starts that much later
origin = 0
output_root = HERE


class Random:
    # splitmix64, so that the files do not depend on the Python version
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def below(self, n):
        return self.next() % n

    def between(self, low, high):
        return low + self.below(high - low + 1)


class Stimulus:
    def __init__(self, first_epoch=1):
        self.words = {}
        self.syncs = set()
        self.lows = []
        self.exact_resets = set()
        self.next_epoch = first_epoch
        self.bounds = {}
        self.raise_low_tot = True
        self.first = 0
        # shift windows as (first shift edge, edge after the last), and the link words driven in
        # them, which the model never sees
        self.scans = []
        self.scan_words = {}
        # sources whose words must load at exactly the model's edge
        self.exact = set()

    def put(self, cycle, link, word):
        key = (cycle, link)
        if key in self.words:
            raise ValueError(f"link {link} busy at cycle {cycle}")
        self.words[key] = word
        return cycle

    def free(self, cycle, link):
        return (cycle, link) not in self.words

    def scan(self, start, length, rng):
        # a tester's shift: both valids and both data words change in every cycle
        self.scans.append((start, start + length))
        for cycle in range(start, start + length):
            self.scan_words[cycle] = (rng.below(2), rng.below(1 << 32), rng.below(2),
                                      rng.below(1 << 32))

    def place(self, cycle, link, word):
        while not self.free(cycle, link):
            cycle += 1
        return self.put(cycle, link, word)

    def sync(self, cycle):
        self.syncs.add(cycle)

    def reset(self, start, length, exact=False):
        self.lows.append((start, start + length))
        if exact:
            self.exact_resets.add(start)

    def power_up(self, length=None):
        self.reset(0, origin + POWER_UP if length is None else length)

    def boundary(self, cycle, delay0=4, delay1=4, number=None):
        if number is None:
            number = self.next_epoch
        self.next_epoch = number + 1
        self.sync(cycle)
        if delay0 is not None:
            self.put(cycle + delay0, 0, epoch_word(number))
        if delay1 is not None:
            self.put(cycle + delay1, 1, epoch_word(number))
        return number

    def raise_tot(self):
        # the respin's copy of a base run keeps every vote of the base: a hit below the TOT cut
        # gets bit 1 set, so TOT 0 becomes 2 and TOT 1 becomes 3
        for key, word in self.words.items():
            if word >> 30 == hm.HIT and word & 0xFF < hm.TOT_CUT:
                self.words[key] = word | 2

    def level(self, cycle):
        return 0 if any(start <= cycle < end for start, end in self.lows) else 1

    def events(self):
        cycles = {c for c, _ in self.words} | self.syncs | {self.first}
        for start, end in self.lows:
            cycles |= {start, end}
        events = []
        for cycle in sorted(cycles):
            w0 = self.words.get((cycle, 0))
            w1 = self.words.get((cycle, 1))
            events.append((cycle, self.level(cycle), int(cycle in self.syncs),
                           int(w0 is not None), w0 or 0, int(w1 is not None), w1 or 0))
        return events

    def rows(self, events):
        # the stimulus file's entries: the model's events, with scan_en in bit 3 of the flags and
        # an entry for every cycle of a shift window and for the edge after it
        if not self.scans:
            return [event + (0,) for event in events]
        rows = {event[0]: event + (0,) for event in events}
        for start, end in self.scans:
            for cycle in range(start, end):
                if cycle in rows and rows[cycle][2:] != (0, 0, 0, 0, 0, 0):
                    raise ValueError(f"link word or sync pulse in the shift at cycle {cycle}")
                v0, d0, v1, d1 = self.scan_words[cycle]
                rows[cycle] = (cycle, self.level(cycle), 0, v0, d0, v1, d1, 1)
            if end not in rows:
                rows[end] = (end, self.level(end), 0, 0, 0, 0, 0, 0)
        return [rows[cycle] for cycle in sorted(rows)]


def stream(stim, cycle, words, links=(0, 1), step=1):
    placed = []
    index = 0
    while index < len(words):
        for link in links:
            if index < len(words) and stim.free(cycle, link):
                stim.put(cycle, link, words[index])
                placed.append((cycle, link))
                index += 1
        cycle += step
    return placed, cycle


def track(regs, slope, position, beta, layers, rng, jitter=None, centre=True):
    hits = []
    tol = regs[BETA_TOL]
    if centre:
        position = position // 16 * 16 + 8
    if jitter is None:
        jitter = tol // 2
    for layer in layers:
        strip = round((position - signed12(regs[OFFSET]) + (slope - 24) * layer * regs[GAIN]) / 8)
        if not 0 <= strip <= 127:
            continue
        fine = regs[delay_address(layer, beta)] + rng.between(-jitter, jitter)
        fine = min(max(fine, 0), 4095)
        hits.append(hit_word(layer, strip, fine, rng.below(256)))
    return hits


def noise(rng, count, silent_fine=None):
    hits = []
    for _ in range(count):
        fine = rng.below(4096) if silent_fine is None else silent_fine
        hits.append(hit_word(rng.below(8), rng.below(128), fine, rng.below(256)))
    return hits


def traffic(regs, rng, count, tracks):
    hits = noise(rng, count)
    for _ in range(tracks):
        found = track(regs, rng.between(4, 43), rng.between(64, 960), rng.below(8), range(8), rng,
                      centre=False)
        for hit in found:
            hits.insert(rng.below(len(hits) + 1), hit)
    return hits[:count] if len(hits) > count else hits


def silent(rng, count):
    # fine time 256 lies 256 away from every default delay, so the beta mask is empty
    return noise(rng, count, silent_fine=256)


def primed_pair(slope, strip=64, fine=1024):
    # hit on layer 4 and primer on layer 0 meet in exactly one slope bin (GAIN 4, OFFSET 0)
    primer = hit_word(0, strip - 2 * (slope - 24), fine, 0x11)
    return primer, hit_word(4, strip, fine, 0x22)


def status_ranges(models):
    outputs = [model.outputs for model in models]
    nominal = outputs[0]
    for other, model in zip(outputs[1:], models[1:]):
        if len(other) != len(nominal):
            raise SystemExit(f"timing variant {model.timing.name} gives {len(other)} words, "
                             f"nominal {len(nominal)}")
    ranges = {}
    for index, out in enumerate(nominal):
        words = [o[index].word for o in outputs]
        if out.kind == "candidate":
            if any(w != out.word for w in words):
                raise SystemExit(f"timing variants disagree on candidate {index}")
            continue
        if any(w >> 38 != out.word >> 38 for w in words):
            raise SystemExit(f"timing variants disagree on status word {index}")
        for field, lsb in STATUS_FIELDS.items():
            values = [w >> lsb & 0xFF for w in words]
            if min(values) != max(values):
                low = max(0, min(values) - 5)
                high = min(255, max(values) + 5)
                ranges[(index, lsb)] = (low, high)
    return ranges


def write_run(name, stim, latency=False, throughput=False, check=None, model_revision=None):
    model_revision = model_revision or revision
    if model_revision == "respin" and stim.raise_low_tot:
        stim.raise_tot()
    events = stim.events()
    models = hm.run_variants(events, exact_resets=stim.exact_resets, revision=model_revision,
                             banks=size.banks)
    nominal = models[0]
    outputs = nominal.outputs
    ranges = status_ranges(models)

    statuses = [i for i, out in enumerate(outputs) if out.kind == "status"]

    if check is not None:
        check(nominal)

    last_event = events[-1][0]
    last_output = max([o.edge for model in models for o in model.outputs] + [last_event])
    drain = last_output - last_event + 2000


    flags = (FLAG_LATENCY if latency else 0) | (FLAG_THROUGHPUT if throughput else 0)
    generator = GENERATOR
    if size.banks != hm.NUM_BANKS:
        generator += f" --banks {size.banks}"
    if revision != "base":
        generator += f" --revision {revision}"
    lines = [f"// generated by {generator}",
             entry(0x1, (drain & 0xFFFFFF) << 96 | flags << 64)]
    worst = 0
    for index, out in enumerate(outputs):
        flag = 0
        bound = 0
        if out.kind == "candidate":
            bound = stim.bounds.get(out.source, 0)
            # the hit buffer section queues a hit that finds the vote generator busy through the
            # ring, where the nominal timing takes it a cycle later than the output queue path of
            # another variant, which the RTL follows; the bound must hold in the fastest variant
            fastest = min(model.outputs[index].edge - out.cause for model in models)
            if bound and fastest > bound:
                raise SystemExit(f"{name}: candidate {index} at {fastest} cycles "
                                 f"exceeds its bound {bound}")
        if latency and out.kind == "candidate":
            flag |= FLAG_LATENCY
            worst = max(worst, out.edge - out.cause)
        if throughput and index == statuses[-1]:
            flag |= FLAG_THROUGHPUT
        # the derivative's bench measures the rate from the first status word, once the ring is full
        if throughput and size.banks != hm.NUM_BANKS and index == statuses[0]:
            flag |= FLAG_RATE_START
        window = 0
        if out.source in stim.exact:
            if any(model.outputs[index].edge != out.edge for model in models):
                raise SystemExit(f"{name}: timing variants disagree on word {index}")
            edges = out.edge - out.cause
            window = edges << 24 | edges << 8
        lines.append(entry(0x2, flag << 120 | out.word << 72 | (out.cause & 0xFFFFFF) << 48
                           | bound << 40 | window))
        for lsb in STATUS_FIELDS.values():
            rule = ranges.get((index, lsb))
            if rule is not None:
                low, high = rule
                lines.append(entry(0x3, lsb << 66 | low << 58 | high << 50))
    lines.append(entry(0xF, 0))
    expected = lines

    lines = [f"// generated by {generator}"]
    for cycle, level, sync, v0, d0, v1, d1, scan in stim.rows(events):
        flags = (level << 3 | sync << 2 | v0 << 1 | v1) << 4 | scan << 3
        lines.append(f"{cycle:06x}{flags:02x}{d0:08x}{d1:08x}")
    lines.append(f"{END_CYCLE:06x}{0:018x}")
    write(f"{name}.stim.hex", lines)
    write(f"{name}.exp.hex", expected)

    candidates = sum(1 for o in outputs if o.kind == "candidate")
    summary = (f"{name}: {len(events)} events, {candidates} candidates, {len(statuses)} status "
               f"words, {len(ranges)} ranges, last edge {last_output}")
    if latency:
        summary += f", worst latency {worst}"
    print(summary)
    return nominal


def new_model(**options):
    return hm.Model(banks=size.banks, **options)


def entry(kind, body):
    return f"{kind << 124 | body:032x}"


def write(name, lines):
    folder = os.path.join(output_root, BANK_FOLDERS[size.banks], REVISION_FOLDERS[revision])
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# latency

def run_latency():
    stim = Stimulus()
    stim.power_up()
    rng = Random(11)
    regs = hm.default_registers()
    period = 512
    first_sync = origin + 1000

    sources = []
    cycle = origin + 330
    for hit in track(regs, 21, 610, 3, [1, 3, 5, 7], rng):
        stim.put(cycle, 0, hit)
        sources.append(("alone", (cycle, 0)))
        cycle += 40
    stim.put(cycle, 1, config_word(THRESHOLD, 2))
    stim.put(cycle + 1, 1, config_word(BETA_TOL, 600))
    stim.boundary(first_sync)

    boundary = first_sync
    for plan in LATENCY_PLANS[size.banks]:
        start = boundary + 30
        if plan[0] in ("alone", "late"):
            slopes = plan[1]
            cycle = start
            for slope in slopes:
                primer, hit = primed_pair(slope)
                stim.put(cycle, 0, primer)
                cycle += 12
            cycle += 60
            stim.put(cycle, 1, hit)
            sources.append((plan[0], (cycle, 1)))
        else:
            _, gap, slopes_a, slopes_b = plan
            cycle = start
            for slope in slopes_a:
                primer, hit_a = primed_pair(slope, strip=64, fine=1024)
                stim.put(cycle, 0, primer)
                cycle += 12
            for slope in slopes_b:
                primer, hit_b = primed_pair(slope, strip=70, fine=3000)
                stim.put(cycle, 0, primer)
                cycle += 12
            cycle += 60
            stim.put(cycle, 0, hit_a)
            link_b = 1 if gap == 0 else 0
            stim.put(cycle + gap, link_b, hit_b)
            sources.append(("behind", (cycle, 0), (cycle + gap, link_b)))
        boundary += period
        stim.boundary(boundary)

    # the worst lone hits of the latency study, each in a window of its own
    lone_worst = LONE_WORST[size.banks]
    configure(stim, boundary - 100, [(THRESHOLD, lone_worst[0][0]), (BETA_TOL, 64)])
    lone = []
    worst = []
    for index, (threshold, hits, number, records) in enumerate(lone_worst):
        cycle = boundary + 30
        placed = []
        for layer, strip, fine in hits:
            placed.append((stim.put(cycle, 0, hit_word(layer, strip, fine)), 0))
            cycle += LONE_SPACING
        lone += placed
        worst.append((placed[number], records))
        if index + 1 < len(lone_worst):
            stim.put(cycle + 20, 1, config_word(THRESHOLD, lone_worst[index + 1][0]))
        boundary += 2 * period
        stim.boundary(boundary)

    for (cycle, link), word in stim.words.items():
        if word >> 30 == hm.HIT:
            stim.bounds[(cycle, link)] = LATENCY_BOUND

    def check(model):
        for source in lone:
            assert model.hit_take_edge[source] == source[0] + 2, source
        for source, records in worst:
            assert model.records_by_hit[source] == records, (source, records)
            assert model.deadline_drops[source] == records - size.slots, source

    return write_run("latency", stim, latency=True, check=check)


# lone hits of the latency run, by slope bins of their records, and hits behind another, by the
# cycles between them and the slope bins of each. At 8 banks a lone hit has a record in each phase
# alone, eight in the last phase, and the most that the deadline keeps in its last j phases (7 + j),
# where slope 4 suppresses slope 5 so that the last record is sent at edge 20
LATENCY_PLANS = {
    12: [("alone", [0]), ("alone", [47]), ("alone", [4, 17, 30, 43]),
         ("alone", [0, 4, 8, 12, 16, 20, 24, 28]), ("alone", list(range(20, 28))),
         ("alone", list(range(18, 29))), ("late", [3, 7, 11, 15, 19, 23, 27, 31]),
         ("behind", 1, [0], [47]), ("behind", 2, [8], [33]), ("behind", 3, [12, 13], [8, 21, 32]),
         ("behind", 0, [5, 9, 14], [20, 24, 28, 32]),
         ("behind", 1, [4, 9, 20, 33], [0, 4, 8, 12, 16, 20, 24]), ("behind", 4, [30], [10, 35])],
    8: [("alone", [0]), ("alone", [7]), ("alone", [14]), ("alone", [21]), ("alone", [28]),
        ("alone", [47]), ("alone", [4, 17, 30, 43]), ("alone", list(range(0, 48, 6))),
        ("alone", list(range(20, 28))), ("alone", list(range(18, 31))),
        ("late", list(range(5, 48, 6))), ("late", [4] + list(range(5, 48, 6))),
        ("late", [39, 4] + list(range(5, 48, 6))), ("late", [26, 39, 4] + list(range(5, 48, 6))),
        ("late", [13, 26, 39, 4] + list(range(5, 48, 6))),
        ("late", [0, 13, 26, 39, 4] + list(range(5, 48, 6))),
        ("behind", 1, [0], [47]), ("behind", 2, [8], [33]), ("behind", 3, [12, 13], [8, 21, 32]),
        ("behind", 0, [5, 9, 14], [18, 24, 30, 36]),
        ("behind", 1, [4, 9, 20, 33], [0, 6, 12, 18, 24, 30, 36]), ("behind", 4, [30], [10, 35]),
        ("behind", 5, [47], [1, 40]), ("behind", 6, [5, 11], [0, 47])],
}

# worst lone hits of model/latency_study.py: the threshold, the window's hits (layer, strip, fine
# time) in order, the hit with the most records and their number. The first hit of a track with
# layers descending sends the most candidates at threshold 1, two tracks on neighbouring strips give
# the most records at threshold 2 short of a shared strip, and four hits on one strip end with 48
LONE_WORST = {
    12: [(1, latency_study.track_hits(0, 988, range(7, -1, -1)), 0, 36),
         (2, latency_study.two_track_hits(600, 3, 424, 45, range(8)), 3, 25),
         (4, [(5, 58, 0)] * 4, 3, 48)],
}
# the study at 8 banks finds the same three hits worst
LONE_WORST[8] = LONE_WORST[12]


# beyond the deadline

def primed(stim, cycle, slopes, strip=64, fine=1024):
    # primers that make a layer-4 hit at this strip cross in exactly these slope bins
    hit = None
    for slope in slopes:
        primer, hit = primed_pair(slope, strip, fine)
        cycle = stim.place(cycle, 0, primer) + 12
    return cycle, hit


# lone hits whose records overrun the slots, by the slope bins of their records: at 12 banks 12 in
# phase 0, 12 over all phases, 10 in phase 3, 11 from phase 1 on, 10 from phase 2 on, and 8 in phase
# 1 behind 3 in phase 0; at 8 banks 14 over all phases, 10 in the last two, 11 in the last three,
# 13 from phase 1 on, 12 from phase 2 on, 11 from phase 3 on, and 8 in phase 1 behind 3 in phase 0
# with 5 in phase 3. Then pairs of hits, the first filling its slots, each with the slope bins of
# its records and whether both wait in the ring
BEYOND_PLANS = {
    12: ([list(range(0, 48, 4)), list(range(18, 30)), list(range(3, 43, 4)),
          [1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11], [2, 6, 10, 14, 18, 3, 7, 11, 15, 19],
          [0, 4, 8] + list(range(1, 33, 4)) + [3, 7, 11, 15, 19]],
         [(list(range(0, 48, 4)), [1, 5, 9, 2, 6, 10], False),
          (list(range(0, 44, 4)), [4, 8, 12, 16, 20, 24, 3], True)]),
    8: ([list(range(0, 48, 6)) + [1, 7, 13, 19, 25, 31], [4, 10] + list(range(5, 48, 6)),
         [3, 4, 10] + list(range(5, 48, 6)), [1, 7, 13, 19, 25] + list(range(5, 48, 6)),
         [2, 8, 14, 20] + list(range(5, 48, 6)), [3, 9, 15] + list(range(5, 48, 6)),
         [0, 6, 12] + list(range(1, 48, 6)) + [3, 9, 15, 21, 27]],
        [(list(range(0, 48, 6)) + [1, 7, 13, 19, 25], [2, 8, 14, 3, 9, 15, 4, 10], False),
         (list(range(0, 48, 6)) + [1, 7, 13, 19, 25], [6, 12, 18, 24, 30, 36, 4], True)]),
}


def run_beyond():
    stim = Stimulus()
    stim.power_up()
    rng = Random(101)
    period = 512
    boundary = origin + 1000
    configure(stim, origin + 400, [(THRESHOLD, 2), (BETA_TOL, 600)])
    stim.boundary(boundary)

    alone, behind = BEYOND_PLANS[size.banks]
    for slopes in alone:
        cycle, hit = primed(stim, boundary + 30, slopes)
        stim.put(cycle + 60, 1, hit)
        boundary += period
        stim.boundary(boundary)

    # a hit taken right behind one that fills its slots, by the bypass four (six) cycles later, and
    # both through the ring behind silent hits; the second keeps what its own deadline leaves.
    # BETA_TOL 64 keeps the queued hits silent and the two hits in beta bins 2 and 6
    configure(stim, boundary - 100, [(BETA_TOL, 64)])
    for slopes_a, slopes_b, queued in behind:
        cycle, hit_a = primed(stim, boundary + 30, slopes_a)
        cycle, hit_b = primed(stim, cycle, slopes_b, strip=70, fine=3072)
        cycle += 60
        if queued:
            cycle = queued_ahead(stim, rng, cycle)
            stim.put(cycle, 0, hit_a)
            stim.put(cycle, 1, hit_b)
        else:
            stim.put(cycle, 0, hit_a)
            stim.put(cycle + size.phases, 1, hit_b)
        boundary += period
        stim.boundary(boundary)
    configure(stim, boundary - 100, [(THRESHOLD, 1)])

    # threshold 1: a hit raising 48 records with another four (six) cycles behind it, then a window
    # change between two such hits, whose drops count in the window of each
    cycle = boundary + 30
    stim.put(cycle, 0, hit_word(3, 60, 1024, 0x71))
    stim.put(cycle + size.phases, 1, hit_word(6, 90, 1024, 0x72))
    boundary += period
    queued_ahead(stim, rng, boundary)
    stim.put(boundary + 3, 0, hit_word(5, 40, 1024, 0x73))
    stim.boundary(boundary)
    stim.put(boundary + 5, 0, hit_word(2, 70, 1024, 0x74))
    boundary += period
    stim.boundary(boundary)

    # a hit that fills its slots behind eight configuration words, all queued behind silent hits;
    # the output queue hands the words on one a cycle, so the hit is taken right behind them
    cycle = queued_ahead(stim, rng, boundary + 30)
    for index in range(8):
        stim.put(cycle + index // 2, index & 1, config_word(0x04, index))
    stim.put(cycle + 4, 0, hit_word(4, 70, 1024, 0x75))
    boundary += period
    stim.boundary(boundary)

    probe = new_model()
    probe.run(stim.events())
    for source, take in probe.hit_take_edge.items():
        stim.bounds[source] = take - source[0] + TAKE_BOUND

    def check(model):
        takes = model.hit_take_edge
        cut = {source for source, count in model.deadline_drops.items() if count}
        behind = [source for source in cut
                  if any(takes[other] == takes[source] - size.phases and model.records_by_hit[other]
                         for other in takes)]
        assert len(cut) >= 12 and len(behind) >= 3, (sorted(cut), behind)

    return write_run("beyond", stim, check=check)


# peak finder

def run_peak():
    stim = Stimulus()
    stim.power_up()
    rng = Random(23)
    regs = hm.default_registers()
    edges = [origin + 1000]

    def next_window(length=512):
        edges.append(edges[-1] + length)
        stim.boundary(edges[-2])
        return edges[-2] + 20

    cycle = origin + 330
    for hit in track(regs, 30, 400, 2, range(8), rng):
        stim.put(cycle, 0, hit)
        cycle += 9
    stim.put(cycle + 20, 1, config_word(THRESHOLD, 0))

    cycle = next_window()
    for hit in track(regs, 30, 400, 2, range(8), rng) + [hit_word(0, 50, 1030, 9)] * 6:
        stim.put(cycle, 0, hit)
        cycle += 9
    stim.put(cycle + 20, 1, config_word(THRESHOLD, 7))

    # a second bin crossing later shows the first one held at 7 in its profile
    cycle = next_window()
    for _ in range(9):
        stim.put(cycle, 0, hit_word(7, 64, regs[delay_address(7, 3)] + 5, 0x77))
        cycle += 25
    for _ in range(7):
        stim.put(cycle, 0, hit_word(7, 64, regs[delay_address(7, 4)] + 5, 0x78))
        cycle += 25
    stim.put(cycle, 1, config_word(THRESHOLD, 2))
    stim.put(cycle + 1, 1, config_word(BETA_TOL, 600))

    cycle = next_window()
    for slope in SEVERAL_SLOPES[size.banks]:
        primer, hit_several = primed_pair(slope, strip=64, fine=1024)
        stim.put(cycle, 0, primer)
        cycle += 6
    primer, hit_tie = primed_pair(30, strip=70, fine=2816)
    stim.put(cycle, 0, primer)
    stim.put(cycle + 40, 1, hit_several)
    stim.put(cycle + 100, 1, hit_tie)
    cycle += 150
    for address, data in ((THRESHOLD, 1), (GAIN, 15), (OFFSET, 2047), (BETA_TOL, 64)):
        stim.put(cycle, 0, config_word(address, data))
        cycle += 1

    cycle = next_window()
    stim.put(cycle, 0, hit_word(4, 41, 3, 1))
    cycle += 30
    for strip, beta in ((127, 3), (120, 4), (110, 5)):
        stim.put(cycle, 0, hit_word(7, strip, 512 * beta + 7, 2))
        cycle += 30
    for layer, strip, beta in ((5, 80, 6), (6, 121, 7), (5, 86, 6)):
        stim.put(cycle, 0, hit_word(layer, strip, 512 * beta - 9, 3))
        cycle += 30
    stim.put(cycle, 1, hit_word(4, 43, 10, 4))
    stim.put(cycle + 30, 1, hit_word(4, 35, 20, 5))
    stim.put(cycle + 60, 1, hit_word(4, 41, 1024 + 30, 6))
    cycle += 90
    stim.put(cycle, 0, config_word(GAIN, 0))
    stim.put(cycle + 1, 0, config_word(OFFSET, 0))

    cycle = next_window(1024)
    for strip in (20, 80, 4, 8, 12, 28, 36, 44, 52, 60, 68, 92, 100):
        stim.put(cycle, 0, hit_word(3, strip, 6, 7))
        cycle += 60

    cycle = next_window()
    stim.put(cycle, 0, hit_word(2, 40, 12, 8))
    stim.put(cycle + 1, 0, hit_word(2, 42, 12, 8))
    stim.put(cycle + 2, 0, hit_word(2, 42, 12, 8))
    stim.put(cycle + 80, 1, config_word(GAIN, 4))
    stim.put(cycle + 81, 1, config_word(THRESHOLD, 2))

    # the ghost table is filled first, so every record of the burst counts as a drop
    cycle = next_window(1024)
    for strip in (2, 2, 120, 120):
        stim.put(cycle, 0, hit_word(0, strip, 4, 10))
        cycle += 60
    for row in range(10, 50, 5):
        stim.put(cycle, 0, hit_word(0, 2 * row, 3584 + 3, 11))
        cycle += 6
    cycle += 20
    for index in range(8):
        stim.put(cycle + index // 2, index & 1, hit_word(4, 44 + 2 * index, 3584 - 3, 12))
    cycle += 300
    queue_windows = QUEUE_WINDOWS[size.banks]
    configure(stim, cycle, [(THRESHOLD, 1)] + queue_windows[0][0])

    # a crossing record written in the cycle in which its bank queue pops, at every fill and bank;
    # at 8 banks each window holds two hits in one cycle, the second taken six cycles after the
    # first, and the settings of the order bursts follow the last one
    for index, (_, hits) in enumerate(queue_windows):
        cycle = next_window()
        # each hit has a beta bin of its own, so no ghost entry of an earlier one suppresses it
        for number, places in enumerate(hits):
            for link, (layer, strip) in enumerate(places):
                stim.put(cycle, link, hit_word(layer, strip, 1024 * number + 512 * link, number))
            cycle += 150
        if index + 1 < len(queue_windows):
            writes = queue_windows[index + 1][0]
        else:
            writes = PRIMED_SETTING if size.banks == 12 else ORDER_SETTING
        configure(stim, cycle, writes)

    if size.banks == 12:
        queue_fills(stim, rng, edges, next_window)

    # rows of 48 records behind one another; the ghost table holds every bin of the neighbouring
    # rows, so a record that passes the queues is suppressed and one dropped counts
    later = [[(GAIN, 1), (OFFSET, -8)],
             [(OFFSET, 22)] + [(delay_address(4, beta), 1000) for beta in range(7)],
             [(delay_address(0, beta), 1000) for beta in range(7)] + [(delay_address(0, 7), 3584)]]
    for (cover, strip, count), writes in zip(ORDER_BURSTS, later):
        cycle = next_window()
        stim.put(cycle, 0, hit_word(0, cover, 2048, 0x41))
        cycle = queued_ahead(stim, rng, cycle + 100)
        for index in range(count):
            stim.put(cycle + index // 2, index & 1, hit_word(1, strip, 512 * index, 0x42))
        configure(stim, cycle + 100, writes)

    # every bank sends a candidate, so a queue left out of step shows
    cycle = next_window()
    stim.put(cycle, 0, hit_word(0, 2 * 20, 1000, 0x43))
    configure(stim, cycle + 100, [(THRESHOLD, 7), (GAIN, 4), (OFFSET, 0)])

    # counters saturate at 7 in every bank and bin: eight votes in seven bins where a row and a
    # diagonal meet, then seven in the last bin, whose candidate carries the others in its profile
    slopes = saturation_slopes()
    for window, (most, last) in enumerate(((1000, 3584), (1000, 0))):
        cycle = next_window(1024)
        votes = []
        for fine, repeat in ((most, 4), (last, 3)):
            votes += [hit_word(0, 60, fine, 0x50)] * 4
            for slope in slopes:
                votes += [hit_word(4, 2 * (slope + 6), fine, 0x51)] * repeat
        for index, word in enumerate(votes):
            stim.put(cycle + 5 * index, index & 1, word)
        if window == 0:
            configure(stim, cycle + 5 * len(votes) + 20,
                      [(delay_address(layer, beta), value) for layer in (0, 4)
                       for beta, value in ((0, 0), (7, 1000))])
    configure(stim, cycle + 5 * len(votes) + 20, [(THRESHOLD, 1), (GAIN, 0)])

    # rows of 48 records follow the marker behind a row of the old window, so that the records
    # dropped while the change waits, which count in the new window, saturate
    cycle = next_window()
    sync = edges[-1]
    queued_ahead(stim, rng, sync - 2)
    stim.put(sync + 1, 0, hit_word(0, 2 * 10, 1000, 0x60))
    for index in range(12):
        stim.put(sync + 5 + index // 2, index & 1, hit_word(0, 2 * (20 + 3 * index), 1000, 0x61))
    next_window()
    cycle = next_window()

    configure(stim, cycle + 100, FIFTH_SETTING)
    if size.banks == 12:
        fifth_entries(stim, rng, edges, next_window)
    else:
        seventh_entries(stim, rng, edges, next_window)
        full_banks(stim, edges, next_window)
    next_window()

    fifth = FifthEntryProbe(revision=revision, banks=size.banks)
    fifth.run(stim.events())
    sent = {bank for bank, record in fifth.fifth if id(record) in fifth.sent_records}
    assert sent == set(range(size.banks)), sorted(sent)
    if size.banks == 8:
        assert fifth.held_full == set(range(8)), sorted(fifth.held_full)

    def check(model):
        covered = {(bank, fill) for bank, fill, record in model.pushed_at_pop
                   if id(record) in model.sent_records}
        missing = [(bank, fill) for bank in range(size.banks)
                   for fill in range(1, size.bank_queue + 1) if (bank, fill) not in covered]
        assert not missing, missing
        # the service deadline keeps the order queue below 15 entries
        assert model.order_peak < hm.ORDER_QUEUE - 1 and not model.order_full_drops, model.order_peak

    return write_run("peak", stim, check=check)


def fifth_entries(stim, rng, edges, next_window):
    # a crossing record written to the fifth entry of its bank queue, behind three records of the
    # old window and the window change, in every bank. The hit ahead of the marker crosses in phase 0
    # in five other banks and in phases 1 to 3 in bank b, so its records in bank b wait while the
    # five leave, and the first hit of the new window crosses in bank b first
    for bank in range(12):
        cycle = next_window()
        others = [other for other in range(12) if other != bank][:5]
        slopes = [4 * other for other in others] + [4 * bank + phase for phase in (1, 2, 3)]
        cycle, hit_ahead = primed(stim, cycle + 10, slopes)
        strip, offset = fifth_entry_position(bank)
        configure(stim, cycle + 20, [(THRESHOLD, 1), (GAIN, 15), (OFFSET, offset)])
        sync = edges[-1]
        queued_ahead(stim, rng, sync)
        stim.put(sync + 3, 0, hit_ahead)
        stim.put(sync + 5, 0, hit_word(7, strip, 512 * (bank % 8), 0x70 + bank))
        cycle = next_window()
        configure(stim, cycle + 100, FIFTH_SETTING)


def seventh_entries(stim, rng, edges, next_window):
    # the same at 8 banks with the seventh entry, behind five records of the old window and the
    # change, in a cycle in which the bank does not pop and in one in which it does. A first hit
    # crosses in phase 0 in every bank, and the hit behind it, ahead of the marker, in phase 0 in six
    # or five other banks and in phases 1 to 5 in bank b. Its records in bank b wait behind the
    # others, which the two hits hold to 14 or 13, the most that the deadline lets them keep
    for bank in range(8):
        for others in (6, 5):
            cycle = next_window()
            slopes = [6 * other for other in range(8) if other != bank][:others]
            slopes += [6 * bank + phase for phase in range(1, 6)]
            cycle, hit_first = primed(stim, cycle + 10, range(0, 48, 6))
            cycle, hit_ahead = primed(stim, cycle, slopes, strip=70, fine=3072)
            strip, offset = fifth_entry_position(bank)
            configure(stim, cycle + 20, [(THRESHOLD, 1), (GAIN, 15), (OFFSET, offset)])
            sync = edges[-1]
            queued_ahead(stim, rng, sync - 2)
            stim.put(sync + 1, 0, hit_first)
            stim.put(sync + 1, 1, hit_ahead)
            stim.put(sync + 5, 0, hit_word(7, strip, 512 * bank, 0x70 + bank))
            cycle = next_window()
            configure(stim, cycle + 100, FIFTH_SETTING)


def full_banks(stim, edges, next_window):
    # at 8 banks a bank queue holds six crossing records for a cycle in which the bank neither pops
    # nor takes a record, in every bank. A first hit keeps 13 records in other banks, and the hit
    # taken six cycles behind it crosses in bank b alone, once in each phase. Its records alternate
    # between beta bins 1 and 3, so that each of them is sent
    cycle = next_window()
    configure(stim, cycle, PRIMED_SETTING)
    cycle = next_window()
    for bank in range(8):
        others = [other for other in range(8) if other != bank]
        slopes = [6 * other for other in others] + [6 * other + 1 for other in others[:6]]
        cycle, hit_first = primed(stim, cycle + 20, slopes, strip=70, fine=3072)
        for phase in range(6):
            primer, _ = primed_pair(6 * bank + phase, fine=2048 if phase & 1 else 0)
            cycle = stim.place(cycle, 0, primer) + 12
        stim.put(cycle + 40, 0, hit_first)
        stim.put(cycle + 40, 1, primed_pair(0)[1])
        cycle = next_window()


def queue_fills(stim, rng, edges, next_window):
    # a lone hit queues records in bank b in phases 0 to 2, behind records in banks 0 and 1, and its
    # phase-3 record arrives as the phase-0 one leaves; the last primer shares only beta bin 3 with
    # the hit, so that candidate is not suppressed by the one of slope 4b + 2, which holds bin 1
    for bank in range(2, 12):
        cycle = next_window()
        for slope in (0, 4, 4 * bank, 4 * bank + 1, 4 * bank + 2, 4 * bank + 3):
            primer, _ = primed_pair(slope, fine=2048 if slope == 4 * bank + 3 else 0)
            stim.put(cycle, 0, primer)
            cycle += 20
        stim.put(cycle + 20, 1, primed_pair(0)[1])
        if bank == 11:
            configure(stim, cycle + 100, [(THRESHOLD, 1), (BETA_TOL, 64)] + FILL_SETTING)

    # the same with the window change in the queue: the records of the hit ahead of the marker hold
    # the change until the hit behind it has queued three records in the bank. The two hits vote in
    # beta bins of their own, so each pair works alone
    next_window()
    for ahead, behind, writes in FILL_CHAIN:
        sync = edges[-1]
        queued_ahead(stim, rng, sync)
        stim.put(sync + 3, 0, hit_word(*ahead, 3072, 0x31))
        stim.put(sync + 5, 0, hit_word(*behind, 1024, 0x32))
        cycle = next_window()
        configure(stim, cycle + 100, writes)


def configure(stim, cycle, writes, link=1):
    for address, data in writes:
        cycle = stim.place(cycle, link, config_word(address, data & 0xFFF)) + 1
    return cycle


# hits of the primed pairs cross in slopes of their own (GAIN 4, OFFSET 0)
PRIMED_SETTING = [(THRESHOLD, 2), (BETA_TOL, 600), (GAIN, 4), (OFFSET, 0)]

# primed pairs in beta bin 2 alone, with the hits that keep the vote generator busy silent
FIFTH_SETTING = ([(THRESHOLD, 2), (BETA_TOL, 64), (GAIN, 4), (OFFSET, 0)]
                 + [(delay_address(layer, beta), 512 * beta) for layer in (0, 4, 7)
                    for beta in range(8)])


class FifthEntryProbe(hm.Model):
    # records written behind four (six) entries of their bank queue, a window change among them, in
    # a cycle in which the bank does not pop, and banks whose queue stays full of crossing records
    # through a cycle
    def __init__(self, **options):
        super().__init__(**options)
        self.fifth = []
        self.held_full = set()

    def peak_step(self, edge):
        before = [list(queue) for queue in self.bank_queue]
        changes = sum(1 for entry in self.order if entry[1] == "change")
        super().peak_step(edge)
        for bank, queue in enumerate(self.bank_queue):
            if len(before[bank]) == self.size.bank_queue and list(queue) == before[bank]:
                self.held_full.add(bank)
        if not changes or changes != sum(1 for entry in self.order if entry[1] == "change"):
            return
        for bank, queue in enumerate(self.bank_queue):
            last = self.size.bank_queue - 1
            if len(before[bank]) == last and len(queue) == last + 1 and list(queue)[:last] == before[bank]:
                self.fifth.append((bank, queue[-1]))


def fifth_entry_position(bank):
    # strip and OFFSET that put a layer-7 hit at position 944 in slope bin 4b (6b) (GAIN 15), so
    # that slope bins 4b (6b) to 4b + 8 (6b + 8) are in range and bank b ranks first
    position = 944 + (size.phases * bank - 24) * 7 * 15
    for strip in sorted(range(128), key=lambda s: abs(s - 64)):
        offset = position - 8 * strip
        if -2048 <= offset <= 2047:
            return strip, offset
    raise ValueError(bank)

# full bank queues behind a window change: layer and strip of the hit ahead of the marker and of the
# hit behind it, and the writes made in the window that the marker opens
FILL_SETTING = [(GAIN, 15), (OFFSET, -500)]
FILL_CHAIN = [
    ((2, 6), (4, 9), []),
    ((6, 16), (6, 10), []),
    ((6, 56), (7, 16), []),
    ((7, 116), (6, 102), [(OFFSET, 1200)]),
    ((1, 30), (4, 98), [(delay_address(0, beta), 2048) for beta in range(4)]),
    ((7, 20), (6, 12), [(delay_address(0, beta), 2048) for beta in range(4, 8)]),
    ((7, 120), (4, 54), [(GAIN, 0), (OFFSET, 0)]),
]

# order queue bursts: strip of the covering row, strip of the burst and its number of hits
ORDER_BURSTS = [(80, 82, 5), (4, 3, 7), (0, 0, 8)]

# primed slope bins of a hit that crosses in several banks in one vote cycle and in the last phase
# of a bank beside phase 0 of the next
SEVERAL_SLOPES = {12: (3, 4, 8, 12), 8: (5, 6, 12, 18)}

# the setting of the order bursts at 8 banks, which the 12-bank run reaches through its fill chain
ORDER_SETTING = ([(THRESHOLD, 1), (BETA_TOL, 64), (GAIN, 0), (OFFSET, 0)]
                 + [(delay_address(0, beta), 2048) for beta in range(8)])

# windows of the bank queue test: the setting written ahead of each window, and its hits by layer and
# strip, for each link of a cycle
QUEUE_WINDOWS = {}
QUEUE_WINDOWS[12] = [
    ([(GAIN, 15), (OFFSET, 1200)], [[(4, 99)], [(4, 93)], [(7, 6)]]),
    ([(OFFSET, 0)], [[(7, 39)], [(7, 27)], [(6, 36)]]),
    ([(GAIN, 8), (OFFSET, 1200)], [[(4, 6)], [(4, 24)]]),
    ([(GAIN, 15), (OFFSET, 0)], [[(4, 3)], [(6, 126)]]),
    ([(GAIN, 8)], [[(6, 3)]]),
    ([(GAIN, 15)], [[(5, 9)], [(6, 81)]]),
    ([(GAIN, 8)], [[(4, 0)]]),
    ([(OFFSET, 1200)], [[(7, 0)]]),
    ([(OFFSET, -1100)], [[(1, 118), (3, 88)], [(1, 120), (3, 70)]]),
]
QUEUE_WINDOWS[8] = [
    ([(GAIN, 15), (OFFSET, -2000)], [[(6, 93), (7, 1)]]),
    ([(OFFSET, -1984)], [[(6, 108), (7, 127)]]),
    ([(OFFSET, -1352)], [[(6, 96), (7, 127)]]),
    ([(OFFSET, -720)], [[(6, 84), (7, 127)]]),
    ([(OFFSET, -96)], [[(6, 75), (7, 127)]]),
    ([(OFFSET, 536)], [[(6, 63), (7, 127)]]),
    ([(OFFSET, 1168)], [[(6, 51), (7, 127)]]),
    ([(OFFSET, 1144)], [[(5, 126), (6, 109)]]),
    ([(OFFSET, 1288)], [[(6, 3), (5, 127)]]),
    ([], [[(7, 0), (5, 127)]]),
]


# links, epochs and status words

def run_links():
    stim = Stimulus(first_epoch=65530)
    stim.power_up()
    rng = Random(37)
    regs = hm.default_registers()
    period = 512
    # the derivative fills each skew queue twice more
    edges = [origin + 1000 + period * j for j in range(17 if size.banks == 12 else 23)]

    cycle = origin + 320
    for hit in track(regs, 12, 700, 1, range(8), rng):
        cycle = stim.place(cycle, rng.below(2), hit) + 7
    stim.put(origin + 500, 0, bad_word(0x123))
    stim.put(origin + 501, 0, bad_word(0x456))
    stim.put(origin + 600, 1, bad_word(0x789))
    stim.put(edges[0] + 3, 0, bad_word(0x1))
    stim.boundary(edges[0])
    stim.put(edges[0] + 5, 1, bad_word(0x2))

    # skewed epoch words, 8 cycles apart
    base = edges[1]
    late_track = track(regs, 35, 300, 4, range(7), rng)
    early_track = track(regs, 5, 800, 6, range(8), rng)
    for index, hit in enumerate(late_track[:4]):
        stim.put(base - 200 + 20 * index, 1, hit)
    stim.boundary(base, 4, 12)
    for index in range(7):
        stim.put(base + 5 + index, 0, early_track[index] if index != 3 else bad_word(0x3))
        stim.put(base + 5 + index, 1, late_track[4:][index % 3] if index < 3 else
                 (bad_word(0x4) if index == 4 else hit_word(index, 10 + index, 256, 0)))
    stim.put(base + 60, 0, early_track[7])

    # links lag sync by 10 cycles, muon split around the sync pulse
    base = edges[2]
    muon = track(regs, 40, 200, 5, range(6), rng)
    for cycle, hit in zip((base - 3, base - 2, base - 1, base + 5, base + 6, base + 7), muon):
        stim.put(cycle, cycle & 1, hit)
    stim.boundary(base, 10, 10)

    # both links carry the same wrong epoch number
    base = edges[3]
    stim.sync(base)
    stim.put(base + 4, 0, epoch_word(stim.next_epoch + 3))
    stim.put(base + 4, 1, epoch_word(stim.next_epoch + 3))
    stim.next_epoch += 1
    for hit in track(regs, 20, 500, 2, range(8), rng):
        stim.place(base + 30, 0, hit)

    # epoch words presented with their own sync pulse
    base = edges[4]
    stim.boundary(base, 0, 0)
    for hit in track(regs, 25, 600, 3, range(8), rng):
        stim.place(base + 30, 1, hit)

    # a spurious lower epoch number on link 1 is discarded
    base = edges[5]
    stim.sync(base)
    stim.put(base + 2, 1, epoch_word(stim.next_epoch - 1))
    stim.put(base + 4, 0, epoch_word(stim.next_epoch))
    stim.put(base + 6, 1, epoch_word(stim.next_epoch))
    stim.next_epoch += 1
    for hit in track(regs, 30, 350, 0, range(8), rng):
        stim.place(base + 40, 0, hit)

    # skew queue overflow, link 1 epoch word 44 cycles late
    base = edges[6]
    stim.boundary(base, 4, 48)
    new_window = track(regs, 15, 450, 7, range(8), rng) * 2
    words = new_window[:16] + silent(rng, 24)
    for index, word in enumerate(words):
        stim.put(base + 5 + index, 0, word)
    for index, hit in enumerate(track(regs, 44, 100, 1, range(8), rng)):
        stim.put(base + 10 + 4 * index, 1, hit)
    for index in range(300):
        stim.put(base + 150 + index, 1, bad_word(index))

    # link 1 misses an epoch word, link 0 epoch word is discarded at the next pair
    base = edges[7]
    stim.boundary(base)
    base = edges[8]
    stim.boundary(base, 4, None)
    for index, word in enumerate(silent(rng, 5)):
        stim.put(base + 5 + index, 0, word)
    for hit in track(regs, 28, 640, 4, range(8), rng):
        stim.place(base + 40, 1, hit)
    base = edges[9]
    stim.boundary(base)
    for hit in track(regs, 22, 520, 6, range(8), rng):
        stim.place(base + 40, 0, hit)
    stim.boundary(edges[10])

    # at 8 banks the words that the skew queue holds below are pairs of hits on one word, every hit
    # voting one beta bin exactly, so that a changed bit in any entry breaks a pair. The second time
    # round the layer, strips, fine times and bit 10 of the fine time differ
    fills = [(0, edges[11]), (1, edges[14])]
    if size.banks == 8:
        writes = [(THRESHOLD, 2), (BETA_TOL, 0), (GAIN, 15)]
        writes += [(delay_address(5, beta), 512 * beta + 0x155) for beta in range(8)]
        configure(stim, edges[10] - 60, writes, link=0)
        regs = dict(regs)
        regs.update(writes)
        fills += [(0, edges[17]), (1, edges[20])]

    # one link misses an epoch word while the other sends 40 words behind its own, and its next
    # epoch word takes the last entry, so that the queue holds 32 words until the pair forms; the
    # second time the discarded epoch word carries 200 errors and its link adds 110 more
    for number, (waiting, edge) in enumerate(fills):
        other = 1 - waiting
        if waiting == 1:
            for index in range(200):
                stim.put(edge - 250 + index, 1, bad_word(index))
        stim.boundary(edge, *((4, None), (None, 4))[waiting])
        if size.banks == 8:
            words = queue_pairs(regs, rng, number // 2) + silent(rng, 10)
        else:
            words = track(regs, 18 + 20 * waiting, 500, 3, range(8), rng) + silent(rng, 32)
        for index, word in enumerate(words[:40]):
            stim.put(edge + 10 + index, waiting, word)
        if waiting == 1:
            for index in range(100):
                stim.put(edge + 60 + index, 1, bad_word(index))
        for hit in track(regs, 26 + 10 * waiting, 300, 5, range(8), rng):
            stim.place(edge + 100, other, hit)
        stim.boundary(edge + 512, *((4, 8), (8, 4))[waiting])
        stim.boundary(edge + 1024)

    def check(model):
        fills = 2 if size.banks == 12 else 4
        assert sorted(link for link, _ in model.skew_dropped) == [0] * (10 + 5 * fills) + [1] * (5 * fills)

    return write_run("links", stim, check=check)


def queue_pairs(regs, rng, second):
    # 15 pairs of hits, one strip and beta bin a pair, the hits of two pairs alternating so that no
    # two neighbouring entries hold the same word. Bit 1 of the beta bin, bit 10 of the fine time,
    # is 0 the first time and 1 the second
    layer = 5 if second else 7
    pairs = []
    for row in range(15):
        beta = rng.below(4)
        beta = (beta & 1) | second << 1 | (beta & 2) << 1
        fine = regs[delay_address(layer, beta)]
        pairs.append(hit_word(layer, 4 + 2 * second + 8 * row, fine, rng.below(256)))
    words = []
    for first in range(0, 15, 2):
        group = pairs[first:first + 2]
        words += group + group
    return words


# ring order

def run_order():
    stim = Stimulus()
    stim.power_up()
    rng = Random(41)
    period = 512
    boundary = origin + 1000
    stim.put(origin + 900, 1, config_word(THRESHOLD, 4))
    stim.boundary(boundary)

    for gap in range(1, 8):
        strip = 10 + 14 * gap
        cycle = boundary + 30
        for _ in range(3):
            stim.put(cycle, 0, hit_word(0, strip, 3, gap))
            cycle += 20
        stim.put(cycle, 1, config_word(THRESHOLD, 1))
        boundary += period
        stim.put(boundary + 3, 0, silent(rng, 1)[0])
        stim.boundary(boundary, 4, 4)
        stim.put(boundary + 4 + gap, 1, hit_word(0, strip, 3, gap))
        stim.put(boundary + 100, 1, config_word(THRESHOLD, 4))
        boundary += period
        stim.boundary(boundary)

    # a hit behind a queued hit must not overtake it, at every spacing up to two cycles past a
    # hit's vote cycles
    stim.put(boundary + 20, 1, config_word(THRESHOLD, 2))
    boundary += period
    stim.boundary(boundary)
    row_step = 9 if size.phases == 4 else 7
    for gap in range(1, size.phases + 3):
        row = 4 + row_step * gap
        cycle = boundary + 30
        stim.put(cycle, 0, hit_word(0, 2 * row, 1030, 0))
        stim.put(cycle + 10, 0, hit_word(0, 2 * row + 2, 1030, 0))
        stim.put(cycle + 60, 0, silent(rng, 1)[0])
        stim.put(cycle + 61, 1, hit_word(0, 2 * row, 1030, 1))
        stim.put(cycle + 61 + gap, 0, hit_word(0, 2 * row + 2, 1030, 2))
        boundary += period
        stim.boundary(boundary)

    # hits on both links in one cycle, adjacent rows
    stim.put(boundary + 30, 0, hit_word(0, 40, 2000, 0))
    stim.put(boundary + 31, 0, hit_word(0, 42, 2000, 0))
    stim.put(boundary + 90, 1, hit_word(0, 42, 2000, 1))
    stim.put(boundary + 90, 0, hit_word(0, 40, 2000, 1))
    boundary += period
    stim.boundary(boundary)

    # at 8 banks, while the vote generator is busy, a silent hit waits in the output queue, and a
    # hit that arrives as the vote generator takes it is written to the ring. Another hit then
    # arrives while the first may still be in the ring's read pipeline, with the output queue empty,
    # at several spacings; it must not pass the hit in the ring
    for spacing, gap in ORDER_BEHIND_RING[size.banks]:
        row = 4 + 3 * (spacing + gap)
        cycle = boundary + 30
        stim.put(cycle, 0, hit_word(0, 2 * row, 1030, 0))
        stim.put(cycle + 10, 0, hit_word(0, 2 * row + 2, 1030, 0))
        cycle += 60
        stim.put(cycle, 0, silent(rng, 1)[0])
        stim.put(cycle + 1, 0, silent(rng, 1)[0])
        stim.put(cycle + spacing, 1, hit_word(0, 2 * row, 1030, 1))
        stim.put(cycle + spacing + gap, 0, hit_word(0, 2 * row + 2, 1030, 2))
        boundary += period
        stim.boundary(boundary)
    boundary += period
    stim.boundary(boundary)
    return write_run("order", stim)


# cycles from the first of two silent hits to a hit, and from that to the hit that must not pass it
ORDER_BEHIND_RING = {12: [], 8: [(spacing, gap) for spacing in range(3, 10) for gap in range(1, 5)]}


# configuration registers

def window_configs(stim):
    model = new_model(guard=False)
    model.run(stim.events())
    return model.window_configs


def run_config():
    stim = Stimulus()
    stim.power_up()
    rng = Random(53)
    period = 512
    edges = [origin + 1000 + period * j for j in range(32)]

    def configure(cycle, writes, link=1):
        for address, data in writes:
            cycle = stim.place(cycle, link, config_word(address, data, rng.below(1024))) + 1
        return cycle

    # configuration words and window boundaries first
    configure(origin + 900, [(THRESHOLD, 1), (BETA_TOL, 20), (GAIN, 15), (OFFSET, 0)])
    even = [1000 - 15, 1000 - 5, 1000 + 5, 1000 + 15]
    odd = [3000 - 15, 3000 - 5, 3000 + 5, 3000 + 15]
    for layer in range(8):
        writes = []
        for beta in range(8):
            writes.append((delay_address(layer, beta), even[beta // 2] if beta % 2 == 0
                           else odd[beta // 2]))
        configure(edges[layer] + 300, writes)
    configure(edges[8] + 300, [(BETA_TOL, 0), (THRESHOLD, 3), (GAIN, 0), (OFFSET, 0xED4)])
    configure(edges[9] + 300, [(BETA_TOL, 4095), (GAIN, 7), (OFFSET, 2047), (THRESHOLD, 5)])
    configure(edges[10] + 300, [(BETA_TOL, 64), (GAIN, 15), (OFFSET, 0x800), (THRESHOLD, 6)])
    configure(edges[11] + 300, [(GAIN, 1), (OFFSET, 0), (THRESHOLD, 2)]
              + [(delay_address(0, beta), 512 * beta) for beta in range(4)])
    configure(edges[12] + 300, [(0x80, 5), (0x04, 2), (0x3F, 3), (0xC1, 4095), (0x81, 4095),
                                (0xFF, 0), (0x84, 7), (0xC0, 3)], link=0)
    configure(edges[13] + 250, [(THRESHOLD, 4)])
    stim.put(edges[14] + 400, 0, config_word(THRESHOLD, 1))
    stim.put(edges[14] + 400, 1, config_word(THRESHOLD, 3))
    for index in range(16):
        stim.boundary(edges[index])

    # configuration words on each side of the epoch words
    boundary = edges[16]
    stim.sync(boundary)
    number = stim.next_epoch
    stim.next_epoch += 1
    stim.put(boundary + 3, 0, config_word(GAIN, 6))
    stim.put(boundary + 4, 0, epoch_word(number))
    stim.put(boundary + 4, 1, epoch_word(number))
    stim.put(boundary + 5, 1, config_word(OFFSET, 200))

    boundary = edges[17]
    stim.sync(boundary)
    number = stim.next_epoch
    stim.next_epoch += 1
    stim.put(boundary + 4, 0, epoch_word(number))
    stim.put(boundary + 5, 0, config_word(GAIN, 2))
    stim.put(boundary + 7, 1, config_word(OFFSET, 0xF00))
    stim.put(boundary + 9, 1, epoch_word(number))
    # intercept positions 1023, 1024, 0 and below 0
    configure(edges[18] + 300, [(THRESHOLD, 1), (GAIN, 0), (OFFSET, 7)])
    configure(edges[19] + 300, [(OFFSET, 8)])
    configure(edges[20] + 300, [(OFFSET, 0xFF8)])
    for index in range(18, 23):
        stim.boundary(edges[index])

    configs = window_configs(stim)
    expected = {16: (1, 0), 17: (6, 0), 18: (6, 0xF00), 19: (2, 0xF00)}
    for window, (gain, offset) in expected.items():
        assert (configs[window][GAIN], configs[window][OFFSET]) == (gain, offset), window
    assert configs[16][THRESHOLD] == 3 and configs[14][BETA_TOL] == 64

    def begin(window):
        return (edges[window - 1] if window else origin + 300) + 20

    # hits, placed with the working setting of their window
    cycle = begin(0) + 10
    for hit in track(configs[0], 18, 520, 5, range(8), rng):
        cycle = stim.place(cycle, 0, hit) + 11

    for layer in range(8):
        cycle = begin(layer + 2)
        strip = 60 if layer < 3 else 100
        stim.put(cycle, 0, hit_word(layer, strip, 1000, 1))
        stim.put(cycle + 70, 0, hit_word(layer, strip + 3, 3000, 2))

    cycle = begin(10)
    for strip, fine in ((60, 985), (60, 985), (60, 986), (100, 985), (100, 985), (100, 985)):
        stim.put(cycle, 0, hit_word(3, strip, fine, 3))
        cycle += 40

    cycle = begin(11)
    for _ in range(6):
        stim.put(cycle, 0, hit_word(7, 0, rng.below(4096), 4))
        cycle += 40

    cycle = begin(12)
    for index in range(7):
        stim.put(cycle, 0, hit_word(7, 127, configs[12][delay_address(7, 2)] + index, 5))
        cycle += 40

    for window in (13, 14):
        cycle = begin(window)
        for hit in (track(configs[window], 26, 480, 1, [0, 3], rng)
                    + track(configs[window], 11, 760, 0, [0, 6], rng)
                    + track(configs[window], 40, 220, 6, [2, 7], rng)):
            cycle = stim.place(cycle, 1, hit) + 20

    # the write in mid-window 14 holds from window 15
    cycle = begin(14) + 300
    for hit in track(configs[14], 33, 620, 2, [1, 3], rng):
        cycle = stim.place(cycle, 0, hit) + 10
    cycle = begin(15)
    for hit in track(configs[15], 33, 620, 2, [1, 3, 5], rng):
        cycle = stim.place(cycle, 0, hit) + 10

    cycle = begin(16)
    for hit in track(configs[16], 38, 250, 6, [0, 1, 2, 4, 5], rng):
        cycle = stim.place(cycle, 0, hit) + 25
    for window in (17, 18, 19):
        cycle = begin(window) + 20
        for hit in (track(configs[window], 14, 560, 0, [1, 2, 3, 5, 6], rng)
                    + track(configs[window], 30, 700, 4, [0, 3, 4, 7], rng)):
            cycle = stim.place(cycle, 1, hit) + 25
    for window, strips in ((20, (127, 0)), (21, (127, 126)), (22, (0, 1))):
        cycle = begin(window) + 20
        for strip in strips:
            fine = configs[window][delay_address(0, 2)] + 1
            stim.put(cycle, 0, hit_word(0, strip, fine, 0x70))
            cycle += 70

    # every DELAY register read back exactly, with BETA_TOL 0, in four sets of two windows
    configure(begin(23), [(BETA_TOL, 0), (THRESHOLD, 1)] + DELAY_READOUT[0][0] + delay_set(0))
    readouts = {}
    for number in range(4):
        for half, (setting, layers) in enumerate(DELAY_READOUT):
            window = 24 + 2 * number + half
            cycle = begin(window)
            for layer, icpt in layers:
                fine, mask = delay_readout(layer, number)
                strip = lone_strip(dict(setting), layer, icpt)
                source = (stim.put(cycle, 0, hit_word(layer, strip, fine, 0x80 + layer)), 0)
                readouts[source] = mask
                cycle += 60
            writes = DELAY_READOUT[1 - half][0]
            if half and number < 3:
                writes = writes + delay_set(number + 1)
            configure(begin(window) + 300, writes)
    for index in range(23, 32):
        stim.boundary(edges[index])

    def check(model):
        profiles = {}
        for out in model.outputs:
            if out.kind == "candidate":
                profiles.setdefault(out.source, set()).add(hm.decode_output(out.word)["profile"])
        for source, mask in readouts.items():
            assert profiles.get(source) == {mask}, (source, mask, profiles.get(source))

    return write_run("config", stim, check=check)


# DELAY read-back: the setting of each of the two windows of a set, and the layers read in it with
# the intercept bin of their hit. Layer 0 votes one intercept bin in every slope bin, and the hit on
# every other layer is in range in slope bin 47 alone. The hits of a window vote words of their own,
# and two hits of one parity lie two intercept bins apart, so that no ghost entry suppresses one
DELAY_READOUT = [
    ([(GAIN, 12), (OFFSET, 880)], [(0, 55), (1, 63), (2, 62), (3, 61)]),
    ([(GAIN, 12), (OFFSET, 2047)], [(4, 63), (5, 62), (6, 61), (7, 60)]),
]
# a value for each layer; its complement and the other layers' values all differ from it
DELAY_VALUES = [0x5A3, 0x2C6, 0x719, 0x1E4, 0x6B8, 0x35D, 0x0F2, 0x48B]


def delay_inside(layer, beta, number):
    # bins whose register holds the set's read value; a bin one address bit away always differs
    return (bin(beta).count("1") + layer + number) % 2 == 0


def delay_set(number):
    # sets 0 and 1 read the value, sets 2 and 3 its complement, so every bit is read as 0 and as 1
    writes = []
    for layer in range(8):
        for beta in range(8):
            value = DELAY_VALUES[layer]
            if delay_inside(layer, beta, number) != (number < 2):
                value ^= 0xFFF
            writes.append((delay_address(layer, beta), value))
    return writes


def delay_readout(layer, number):
    fine = DELAY_VALUES[layer] if number < 2 else DELAY_VALUES[layer] ^ 0xFFF
    mask = sum(1 << beta for beta in range(8) if delay_inside(layer, beta, number))
    return fine, mask


def lone_strip(regs, layer, icpt):
    if layer == 0:
        strips = [s for s in range(128) if hm.intercept(regs, 0, s, 0) == icpt]
    else:
        strips = [s for s in range(128) if hm.intercept(regs, layer, s, 47) == icpt
                  and all(hm.intercept(regs, layer, s, slope) is None for slope in range(47))]
    if not strips:
        raise ValueError(f"no strip for layer {layer} at intercept bin {icpt}")
    return strips[0]


# resets

def fill(stim, cycle, beta, strips, repeat=3, link=0, step=4):
    for _ in range(repeat):
        for strip in strips:
            cycle = stim.place(cycle, link, hit_word(0, strip, 512 * beta + 5, 0x40 + strip)) + step
    return cycle


def bank_votes(regs, words):
    # votes of each bank word in each beta bin
    votes = {}
    for word in words:
        layer = word >> 27 & 7
        strip = word >> 20 & 0x7F
        mask = hm.beta_mask(regs, layer, word >> 8 & 0xFFF)
        for slope in range(size.banks * size.phases):
            icpt = hm.intercept(regs, layer, strip, slope)
            if icpt is None:
                continue
            bank, phase = divmod(slope, size.phases)
            for beta in range(8):
                if mask >> beta & 1:
                    key = (bank, phase << 6 | icpt, beta)
                    votes[key] = votes.get(key, 0) + 1
    return votes


def power_up_fills(stim, regs, cycle, window_length=320):
    # window w fills the word addresses of intercepts w - 1 mod 4 with three votes in every bin, so
    # that each word takes its votes in one window only; the fills keep the vote generator busy
    voted = {}
    for window in range(1, 5):
        stim.boundary(cycle)
        start = cycle + 30
        done = fill(stim, start, 0, range(2 * (window - 1), 128, 8))
        assert done < cycle + window_length
        words = [word for (at, _), word in stim.words.items() if start <= at < done]
        for (bank, address, beta), count in bank_votes(regs, words).items():
            voted.setdefault((bank, address), []).append((window, beta, count))
        cycle += window_length
    # votes reach the addresses of the phases only
    for bank in range(size.banks):
        for address in range(size.phases << 6):
            votes = voted.get((bank, address), [])
            assert sorted(beta for _, beta, _ in votes) == list(range(8)), (bank, address)
            assert len({(window, count) for window, _, count in votes}) == 1, (bank, address)
            assert votes[0][2] == 3, (bank, address)
    return cycle


def run_reset():
    stim = Stimulus()
    stim.power_up(size.min_reset)
    rng = Random(61)
    regs = hm.default_registers()

    # a power-up reset of the minimum length, then a track from its first high cycle. Windows 1 to 4
    # vote every bank word three times in every bin, so that a word left from power-up with the tag
    # of its window crosses
    cycle = size.min_reset
    for hit in track(regs, 17, 640, 4, [0, 2, 4, 6], rng):
        cycle = stim.place(cycle, 1, hit) + 7
    stim.put(cycle + 10, 1, config_word(BETA_TOL, 4095))
    wide = dict(regs)
    wide[BETA_TOL] = 4095
    cycle = power_up_fills(stim, wide, cycle + 50)

    # a reset of 150 cycles more than the minimum repeats the sequence; the hit in its first high
    # cycle starts a track whose word at address 232 a repeat left running would clear
    extended = cycle + 50
    stim.reset(extended, size.min_reset + 150)
    cycle = extended + size.min_reset + 150
    late = track(regs, 27, 648, 6, [1, 3, 5, 7], rng)
    stim.put(cycle, 0, late[0])
    for index, hit in enumerate(late[1:]):
        stim.put(cycle + 100 + 10 * index, 0, hit)

    # window 0 fills every bank word to count 3, then a burst with a window change in it is cut by a
    # reset
    cycle = fill(stim, cycle + 140, 0, range(0, 128, 2))
    burst = cycle + 20
    stim.boundary(burst + 20)
    stream(stim, burst, noise(rng, 40, silent_fine=256) + silent(rng, 160))
    cut = burst + 50
    stim.reset(cut, size.min_reset)
    first = cut + size.min_reset

    # a word in the first cycle after reset, then the sweep is checked in window 0
    opening = track(regs, 21, 505, 2, [1, 3, 5, 7], rng)
    stim.put(first, 0, opening[0])
    stim.put(first, 1, config_word(THRESHOLD, 3))
    cycle = fill(stim, first + 4, 0, range(0, 128, 2), repeat=1, link=1)
    for hit in opening[1:]:
        cycle = stim.place(cycle, 0, hit) + 9
    # windows are stretched by the derivative's longer reset, so that each reset below ends where
    # it does at 12 banks
    period = 512 + origin
    edges = [first + 578 + period * j for j in range(9)]
    stim.boundary(edges[0])

    regs3 = dict(regs)
    regs3[THRESHOLD] = 3
    cycle = edges[0] + 30
    for hit in track(regs3, 9, 300, 6, [0, 2, 4], rng):
        cycle = stim.place(cycle, 0, hit) + 9
    writes = [(THRESHOLD, 2), (GAIN, 7), (OFFSET, 100), (BETA_TOL, 30)]
    for address, data in writes:
        cycle = stim.place(cycle + 1, 1, config_word(address, data))
    stim.boundary(edges[1])

    changed = dict(regs)
    changed.update(writes)
    cycle = edges[1] + 30
    for hit in track(changed, 27, 450, 1, [2, 6], rng):
        cycle = stim.place(cycle, 0, hit) + 9
    stim.put(cycle + 10, 1, config_word(THRESHOLD, 6))
    stim.put(cycle + 11, 1, config_word(GAIN, 2))

    # reset while idle, after configuration writes
    second = edges[1] + 300
    stim.reset(second, size.min_reset)
    cycle = second + size.min_reset + 20
    for hit in track(regs, 31, 580, 3, [0, 2, 4, 6], rng):
        cycle = stim.place(cycle, 0, hit) + 9
    stim.boundary(edges[2] + 300, 7, 4)
    cycle = edges[2] + 340
    for hit in track(regs, 12, 380, 5, [1, 3, 5, 7], rng):
        cycle = stim.place(cycle, 1, hit) + 9

    # a short reset: words until the end of the sweep are ignored
    third = edges[3] + 300
    stim.reset(third, 100)
    ignored = track(regs, 36, 150, 0, range(8), rng)
    cycle = third + 120
    for hit in ignored[:2] + track(regs, 6, 900, 7, [1, 3, 5, 7], rng):
        cycle = stim.place(cycle, 0, hit) + 5
    stim.put(third + 150, 1, config_word(THRESHOLD, 1))
    stim.put(third + 170, 0, epoch_word(stim.next_epoch))
    stim.put(third + 170, 1, epoch_word(stim.next_epoch))
    stim.sync(third + 166)

    # the last two cycles of the reset ignore a hit each; the hit in the next cycle is the first
    # of three taken, and one more would complete the track. The other link starts a track that
    # crosses only if its first hit is taken
    stim.put(third + size.min_reset - 2, 0, ignored[2])
    stim.put(third + size.min_reset - 1, 0, ignored[3])
    cycle = third + size.min_reset
    for hit in ignored[4:7]:
        cycle = stim.place(cycle, 0, hit) + 5
    other = track(regs, 30, 700, 3, [0, 2, 4, 6], rng)
    stim.put(third + size.min_reset, 1, other[0])
    for index, hit in enumerate(other[1:]):
        stim.put(third + size.min_reset + 30 + 10 * index, 1, hit)
    stim.boundary(edges[4] + 400)

    # a short reset taken low again during the sweep starts it over, so words are ignored until 272
    # cycles after the second low sample
    fourth = edges[5] + 300
    stim.reset(fourth, 60)
    stim.reset(fourth + 100, 50)
    cycle = fourth + 70
    for hit in track(regs, 44, 330, 2, [0, 2, 4, 6], rng):
        cycle = stim.place(cycle, 1, hit) + 5
    restarted = track(regs, 33, 560, 4, range(8), rng)
    reset = size.min_reset
    for hit, at in zip(restarted, (reset, reset + 28, reset + 98, reset + 99)):
        stim.put(fourth + at, 0, hit)
    cycle = fourth + 100 + size.min_reset + 20
    for hit in restarted[4:7]:
        cycle = stim.place(cycle, 0, hit) + 5
    cycle = fourth + 100 + size.min_reset
    for hit in track(regs, 2, 810, 5, [1, 3, 5, 7], rng):
        cycle = stim.place(cycle, 1, hit) + 5
    stim.boundary(edges[6] + 500)

    # a reset while a window change waits behind silent records, with errors, shadow
    # writes and ghost entries held
    busy = edges[7] + 500
    stim.put(busy - 200, 1, config_word(THRESHOLD, 1))
    stim.boundary(busy)
    stim.put(busy + 30, 0, hit_word(0, 40, 6, 0x21))
    stim.put(busy + 100, 0, bad_word(1))
    stim.put(busy + 101, 1, bad_word(2))
    stim.put(busy + 102, 1, config_word(GAIN, 7))
    stim.put(busy + 103, 1, config_word(THRESHOLD, 6))
    edge = busy + 512
    stim.put(edge + 2, 0, hit_word(0, 42, 6, 0x22))
    stim.boundary(edge, 4, 4)
    stim.put(edge + 5, 0, bad_word(3))
    fourth = edge + 12
    stim.reset(fourth, size.min_reset)

    cycle = fourth + size.min_reset + 10
    for _ in range(4):
        cycle = stim.place(cycle, 1, hit_word(0, 40, 6, 0x23)) + 9
    stim.boundary(edge + 512 * 2)
    stim.boundary(edge + 512 * 3)

    # a reset starts while a candidate is in flight; the candidate would be loaded in the fourth
    # cycle of the reset, so it is never sent
    flight = track(regs, 24, 600, 3, [0, 2, 4, 6], rng)
    cycle = edge + 512 * 3 + 40
    for hit in flight:
        last = stim.place(cycle, 0, hit)
        cycle = last + 10
    probe = new_model()
    probe.run(stim.events())
    landing = min(out.edge for out in probe.outputs if out.cause == last)
    fifth = landing - hm.RESET_SILENT
    stim.reset(fifth, size.min_reset, exact=True)

    # the first epoch words after the reset arrive in one cycle with different numbers; link 0's
    # loads the epoch count, link 0 catches up over two more syncs, and then both run together
    number = stim.next_epoch
    sync = fifth + size.min_reset + 100
    stim.sync(sync)
    stim.put(sync + 4, 0, epoch_word(number))
    stim.put(sync + 4, 1, epoch_word(number + 2))
    for hit in track(regs, 14, 420, 6, range(8), rng)[:5]:
        stim.place(sync + 40, 0, hit)
    for step in (1, 2):
        stim.sync(sync + 512 * step)
        stim.put(sync + 512 * step + 4, 0, epoch_word(number + step))
    stim.next_epoch = number + 3
    for hit in track(regs, 33, 380, 1, range(8), rng)[:5]:
        stim.place(sync + 1100, 1, hit)
    stim.boundary(sync + 512 * 3)
    for hit in track(regs, 9, 700, 4, range(8), rng)[:5]:
        stim.place(sync + 512 * 3 + 40, 0, hit)
    stim.boundary(sync + 512 * 4)

    # two resets of the minimum length with one high cycle between them. The hit taken in that cycle
    # is lost in the second reset, so three more votes on its words must not cross
    double = sync + 512 * 4 + 300
    stim.reset(double, size.min_reset)
    stim.reset(double + size.min_reset + 1, size.min_reset)
    between = hit_word(0, 60, 512 * 2 + 5, 0x70)
    stim.put(double + size.min_reset, 0, between)
    cycle = double + 2 * size.min_reset + 1
    closing = track(regs, 19, 760, 5, [1, 3, 5, 7], rng)
    stim.put(cycle, 1, closing[0])
    for index in range(3):
        stim.put(cycle + 20 + 10 * index, 0, between)
        stim.put(cycle + 25 + 10 * index, 1, closing[index + 1])
    stim.boundary(cycle + 200)
    return write_run("reset", stim)


# ring bursts

# word index in the first burst of the first configuration pair, and the cycle of each pair after it
FULL_PAIR_START = 1890
FULL_PAIRS = [0, 5, 11, 18, 23, 29, 36, 41]
# the late track's OFFSET, written as the second word of a pair while the ring is full
LATE_OFFSET = 40
# THRESHOLD writes behind dropped hits in the held ring: the fourth to seventh configuration words
# write 5, and the eighth, which finds nine entries free, writes back 3
RESERVE_THRESHOLDS = [5, 5, 5, 5, 3]
# by bank count: the first cycle and the number of the configuration pairs while the ring passes
# 1,024 entries in use, and the cycle after which the held marker of the empty window is looked for.
# At 8 banks the pairs outrun the slower drain, so the ring passes 1,024 entries filling from 1,008
DRAIN_PAIRS_START = {12: 16420, 8: 22000}
DRAIN_PAIRS = {12: 85, 8: 120}
HOLD_AFTER = {12: 11000, 8: 14000}
# the empty window whose marker is held, and the number of sync pulses; at 8 banks the first burst
# drains 1.5 times slower, so the held window comes later and the run is longer
EMPTY_WINDOW = {12: 20, 8: 26}
BURST_SYNCS = {12: 43, 8: 55}


def build_burst(config_cycle):
    stim = Stimulus()
    stim.power_up()
    rng = Random(71)
    regs = hm.default_registers()
    empty = EMPTY_WINDOW[size.banks]
    syncs = [origin + 400 + 512 * j for j in range(BURST_SYNCS[size.banks])]
    for index, sync in enumerate(syncs):
        if index != empty:
            stim.boundary(sync)

    # 2,048 hits in 1,024 cycles, then epoch words alone. Pairs of configuration words to an unused
    # address follow cycles in which two hits are written, with more than 1,500 entries in use
    row = [hit_word(0, 90, 1024 + 9, 0x5A)] * 4
    hits = traffic(regs, rng, 2048 - 4, 30)
    hits[-300:-300] = row[:3]
    hits.append(row[3])
    for index, offset in enumerate(FULL_PAIRS):
        at = FULL_PAIR_START + 2 * offset
        hits[at:at] = [config_word(0x04, 2 * index), config_word(0x04, 2 * index + 1)]
    stream(stim, origin + 300, hits)

    # a row of 48 records ends window 19 (25), window 20 (26) is empty, and its marker waits for
    # the change of the window before while a burst keeps the ring full
    words = traffic(regs, rng, 2384 // size.phases, 8)
    words[-200:-200] = row[:3]
    words.append(row[3])
    stream(stim, syncs[empty - 1] + 4 - 300, words)
    stim.boundary(syncs[empty], 4, 4)
    if config_cycle is not None:
        # a hit dropped ahead of a configuration word that is written, then two written words, and
        # then dropped hits beside configuration words until the eighth, the last one written
        stim.put(config_cycle, 0, hit_word(2, 50, 256, 0x5B))
        stim.put(config_cycle, 1, config_word(THRESHOLD, 3))
        stim.put(config_cycle + 1, 0, config_word(GAIN, 6))
        stim.put(config_cycle + 1, 1, config_word(OFFSET, LATE_OFFSET))
        # at 8 banks the eighth word comes on link 0 beside a ninth, a THRESHOLD of 5, after a cycle
        # with one write, so that the ninth finds eight entries free behind the eighth and is dropped
        for index, threshold in enumerate(RESERVE_THRESHOLDS):
            cycle = config_cycle + 2 + index
            if size.banks == 8 and index == len(RESERVE_THRESHOLDS) - 1:
                stim.put(cycle, 0, config_word(THRESHOLD, threshold))
                stim.put(cycle, 1, config_word(THRESHOLD, 5))
                continue
            stim.put(cycle, 0, hit_word(2, 52 + 2 * index, 256, 0x5C))
            stim.put(cycle, 1, config_word(THRESHOLD, threshold))
    placed, cycle = stream(stim, syncs[empty] + 5, traffic(regs, rng, 1200, 12) + silent(rng, 2400))

    # while the ring passes 1,024 entries, pairs of configuration words to an unused address at
    # spacings of 9 to 11 cycles, so that some pair follows a cycle with a read alone
    cycle = DRAIN_PAIRS_START[size.banks]
    for index in range(DRAIN_PAIRS[size.banks]):
        stim.put(cycle, 0, config_word(0x04, index))
        stim.put(cycle, 1, config_word(0x04, index))
        cycle += 9 + index % 3

    late = dict(regs)
    late[THRESHOLD] = 3
    late[GAIN] = 6
    late[OFFSET] = LATE_OFFSET
    cycle = syncs[-2] + 100
    for hit in track(late, 19, 333, 6, [1, 4, 6], rng):
        cycle = stim.place(cycle, 0, hit) + 12
    return stim


def run_burst():
    probe = new_model()
    probe.run(build_burst(None).events())
    held = [edge for edge in probe.hold_edges if edge > HOLD_AFTER[size.banks]]
    start = end = held[0]
    while end + 1 in held:
        end += 1
    assert end - start > 8
    # the words must all find the ring held, which at 8 banks lasts ten cycles
    config_cycle = min((start + end) // 2 - 2, end - 8)
    stim = build_burst(config_cycle)

    last = config_cycle + 1 + len(RESERVE_THRESHOLDS)
    held = range(config_cycle, last + 1)
    rooms = list(range(16, 8 if size.banks == 12 else 7, -1))
    for model in hm.run_variants(stim.events(), banks=size.banks):
        room = [free for cause, _, free in model.config_room if cause in held]
        assert room == rooms, (model.timing.name, room)
        assert (config_cycle, 0) in model.ring_dropped, model.timing.name
        assert size.banks == 12 or (last, 1) in model.ring_dropped, model.timing.name
        used = [hm.RING_ENTRIES - free for cause, _, free in model.config_room
                if cause >= DRAIN_PAIRS_START[size.banks]]
        assert max(used) > 1040 and min(used) < 1010, (model.timing.name, max(used), min(used))
        used = [hm.RING_ENTRIES - free for cause, _, free in model.config_room
                if cause < config_cycle]
        assert min(used) > 1526, (model.timing.name, used)

    def check(model):
        assert model.ring_dropped and model.marker_holds > 0

    return write_run("burst", stim, check=check)


# tag alias, scrub and back-to-back updates of one word

def queued_ahead(stim, rng, cycle, count=6):
    # silent hits that keep the vote generator busy, so what follows is taken back to back;
    # layer 7 at strip 127 reaches only intercept bins 23 and up
    for index in range(count):
        stim.put(cycle + index // 2, index & 1, hit_word(7, 127, 256, rng.below(256)))
    return cycle + (count + 1) // 2


def touches_address_zero(regs, word):
    layer = word >> 27 & 7
    strip = word >> 20 & 0x7F
    return any(hm.intercept(regs, layer, strip, size.phases * bank) == 0
               for bank in range(size.banks))


# windows whose marker clears, one and two cycles after the last phases of a hit at strip 36, the
# word that such a phase votes: address 64 p + 18 of phase 2 or 3 at 12 banks, and of phase 4 or 5
# at 8 banks, where the update stage clears it as word w + 256 beside word w of the new tag
ALIAS_AHEAD = {12: [145, 209], 8: [17, 81]}



def run_alias():
    stim = Stimulus()
    stim.power_up()
    rng = Random(83)
    regs = hm.default_registers()
    period = 512

    starts = [origin + POWER_UP]
    sync = origin + 1000
    lengths = {4: 1024}
    while len(starts) < 274:
        stim.boundary(sync)
        starts.append(sync + 4)
        sync += lengths.get(len(starts) - 1, period)

    def at(window, offset=20):
        return starts[window] + offset

    # window t leaves intercepts t mod 4 at count 3; stale words from power-up would cross
    for window in range(4):
        cycle = fill(stim, at(window), window, range(2 * window + 8 * (window == 0), 128, 8))
        for hit in track(regs, 10 + 9 * window, 300 + 150 * window, 7, [0, 1, 3, 4, 6], rng):
            if not touches_address_zero(regs, hit):
                cycle = stim.place(cycle + 3, 1, hit)

    cycle = fill(stim, at(4), 4, range(2, 128, 2))
    for window in range(5, 9):
        fill(stim, at(window), 5, [2 * window])

    # tracks completed by the last hits of window 10, with records pending in every bank
    hits = track(regs, 21, 700, 2, [0, 1, 2, 3, 5, 6, 7], rng)
    row = hit_word(0, 100, 1536 + 3, 0x33)
    cycle = at(10)
    for hit in hits[:3]:
        stim.put(cycle, 0, hit)
        stim.put(cycle, 1, row)
        cycle += 30
    edge = starts[11] - 4
    cycle = queued_ahead(stim, rng, edge - 6)
    stim.put(cycle, 0, hits[3])
    stim.put(cycle, 1, row)
    for hit in hits[4:]:
        cycle = stim.place(edge + 1, 1, hit)

    # a vote two cycles, then one cycle, ahead of the clear slot at its address
    for window in ALIAS_AHEAD[size.banks]:
        fill(stim, at(window), 6, [36], repeat=2)
        edge = starts[window + 1] - 4
        cycle = queued_ahead(stim, rng, edge - 8)
        stim.put(cycle, 0, hit_word(0, 36, 3072 + 5, 0x36))
        stim.put(at(window + 1, 60), 0, hit_word(0, 36, 3072 + 5, 0x36))

    # word address 0 keeps its power-up tag until window 256 unless the sweep cleared it
    fill(stim, at(255), 1, [0], repeat=4, step=30)

    # window 260 has tag 4: every word filled in window 4 must have been scrubbed
    cycle = at(260)
    for strip in range(2, 128, 2):
        if strip // 2 not in (5, 6, 7, 8):
            cycle = stim.place(cycle, 0, hit_word(0, strip, 2048 + 5, 0x44)) + 4

    # a clear slot followed by a vote one, two and three cycles later. The vote follows the epoch
    # word on its link, so the marker and the vote wait in the ring behind silent hits and are
    # taken back to back; a source other than the clear slot shows the count 3 of window w - 256
    for window, spacing in ((261, 0), (262, 1), (263, 2), (264, 0)):
        edge = starts[window] - 4
        queued_ahead(stim, rng, edge - 5)
        for index in range(spacing):
            stim.put(starts[window] + 1 + index, 1, config_word(THRESHOLD, 4))
        stim.put(starts[window] + 1 + spacing, 1, hit_word(0, 2 * (window - 256), 2560 + 5, 0x55))

    untouched = [word for (cycle, _), word in stim.words.items()
                 if cycle < starts[255] and word >> 30 == 0 and touches_address_zero(regs, word)]
    assert not untouched, [hex(w) for w in untouched]

    # every word at count 3, in eight windows with tags 9 to 16, then a reset of the minimum length
    for index in range(8):
        fill(stim, at(265 + index), 6, range(2 * index, 128, 16))
    second = sync - 200
    stim.reset(second, size.min_reset)

    starts = [second + size.min_reset]
    sync += period
    while len(starts) < 262:
        stim.boundary(sync)
        starts.append(sync + 4)
        sync += period
    for index in range(8):
        cycle = at(9 + index)
        for strip in range(2 * index, 128, 16):
            cycle = stim.place(cycle, 0, hit_word(0, strip, 3072 + 5, 0x66)) + 4
    for window in range(22, 262, 10):
        stim.put(at(window), window & 1, hit_word(0, 2 * (window % 64), 3072 + 5, 0x67))

    # a vote one, two and three cycles after the clear slot of its word, with every bin voted and
    # thresholds 2, 3 and 5, so that one wrong bit of the forwarded or read word shows as a crossing
    plan = [(17, 1, 2), (18, 1, 3), (19, 1, 5), (23, 0, 2), (24, 0, 3), (25, 0, 5),
            (26, 2, 2), (27, 2, 3), (28, 2, 5)]
    configure(stim, at(16, 300), [(THRESHOLD, 2), (BETA_TOL, 4095)])
    for window, spacers, _ in plan:
        epoch = starts[window]
        # writes to an unused address hold the hit back by a cycle each
        for index in range(spacers):
            stim.put(epoch + 1 + index, 0, config_word(0x04, index))
        stim.put(epoch + 1 + spacers, 0, hit_word(0, 2 * window, 0, 0x68))
        following = [item for item in plan if item[0] == window + 1]
        writes = [(THRESHOLD, following[0][2])] if following else [(THRESHOLD, 4), (BETA_TOL, 64)]
        configure(stim, at(window, 300), writes)
    configure(stim, at(22, 300), [(THRESHOLD, 2), (BETA_TOL, 4095)])
    return write_run("alias", stim)


# sustained workload

# sync period, windows, first cycle of a window's hits after its sync pulse, hits a window and
# tracks among them. The derivative runs at the shortest sync period, where a window carries 510
# cycles of hits and one of the marker, the rate that the specification states there
WORKLOAD = {12: (1024, 40, 8, 254, 14), 8: (512, 80, 5, 85, 7)}


def run_workload():
    stim = Stimulus()
    stim.power_up()
    rng = Random(97)
    regs = hm.default_registers()
    period, windows, start, count, tracks = WORKLOAD[size.banks]
    syncs = [origin + 1000 + period * j for j in range(windows + 1)]
    for sync in syncs:
        stim.boundary(sync)

    # a burst fills the ring, then one hit every four (six) cycles keeps it from draining
    spacing = size.phases
    cycle = origin + 300
    for window, end in enumerate(syncs):
        if window == 0:
            chunk = traffic(regs, rng, 1200 + 80 // spacing, 40)
            _, cycle = stream(stim, cycle, chunk[:1200])
            chunk = chunk[1200:]
        else:
            cycle = syncs[window - 1] + start
            chunk = traffic(regs, rng, count, tracks)
        for hit in chunk:
            slot = cycle + rng.below(spacing)
            link = rng.below(2)
            if not stim.free(slot, link):
                link ^= 1
            last = stim.place(slot, link, hit)
            cycle += spacing
        # the epoch words follow the sync pulse by four cycles
        if last >= end + 4:
            raise SystemExit(f"window {window} overruns its epoch words")

    def check(model):
        assert not model.ring_dropped and model.ring_peak > 1000
        # the vote generator never waits for a hit, so the rate is its own
        takes = sorted(model.hit_take_edge.values())
        gaps = {later - earlier for earlier, later in zip(takes, takes[1:])}
        assert gaps <= {spacing, spacing + 1}, sorted(gaps)

    return write_run("workload", stim, throughput=True, check=check)


# respin: adjacent-beta suppression

# layer 7 at strip 127 votes slope bins 44 to 47 only, in bank 11 (GAIN 15, OFFSET 2047), so every
# hit of a window adds to the same four words, and strip 125 to the word one intercept bin below
ADJACENT_SETTING = [(THRESHOLD, 3), (BETA_TOL, 300), (GAIN, 15), (OFFSET, 2047)]
ADJACENT_STRIP = 127
NEIGHBOUR_STRIP = 125
ADJACENT_SLOPES = [44, 45, 46, 47]
ADJACENT_INTERCEPTS = [60, 53, 47, 40]
FILLER_STRIPS = [0, 8, 16]
# BETA_TOL 300 with the default delays: fine time 512 b votes bin b alone, 512 b + 256 bins b and
# b+1. With DELAY[7][5] at 256, fine time 256 votes bins 0, 1 and 5, and fine time 0 bins 0 and 5
TRIPLE_DELAY = (delay_address(7, 5), 256)
TRIPLE_FINE = {frozenset({0, 1, 5}): 256, frozenset({0, 5}): 0}


def equal_window(low, votes_low, high, votes_high):
    # bin low crosses first and bin low + 1 after it; bin high + 1 crosses first and bin high after it
    steps = [({low}, votes_low), ({low + 1}, 3), ({high + 1}, votes_high), ({high}, 3)]
    base = [{low}, {low + 1}, {high + 1}, {high}]
    return [], steps, base, [{low}, {high + 1}], None


def adjacent_windows():
    windows = []
    # neighbours below the threshold, on one side at bins 0 and 7 and on both sides in between, with
    # the far end of the word crossed first to show that the rule does not wrap
    steps = [({7}, 3), ({1}, 2), ({3}, 2), ({5}, 2), ({0}, 3), ({4}, 3)]
    windows.append(([], steps, [{7}, {0}, {4}], [{7}, {0}, {4}], None))
    steps = [({0}, 3), ({6}, 2), ({2}, 2), ({4}, 2), ({7}, 3), ({3}, 3)]
    windows.append(([], steps, [{0}, {7}, {3}], [{0}, {7}, {3}], None))

    # a neighbour at the threshold or above it, below every bin from 1 to 7 and above every bin
    # from 0 to 6; nine votes leave a counter at 7
    votes_below = (3, 6, 3, 6, 3, 6, 3)
    votes_above = (9, 3, 5, 3, 7, 3, 4)
    for low in range(7):
        high = (low + 3) % 7
        windows.append(equal_window(low, votes_below[low], high, votes_above[low]))

    # pairs crossing together, in the middle and at the top of the word, leave no ghost entry, so
    # a crossing of the same bin one intercept bin away is sent
    steps = [({3, 4}, 3), ({6, 7}, 3), ({3}, 3, NEIGHBOUR_STRIP)]
    windows.append(([], steps, [{3, 4}, {6, 7}], [{3}], None))

    # three hits on layer 6 cross in 11 slope bins each, in bins of their own, and fill the ghost
    # table but for one record; then bin 3 would be sent and is dropped, and bin 4 crosses beside it,
    # which only the base counts
    fillers = [({beta}, 3, strip, 6) for beta, strip in enumerate(FILLER_STRIPS)]
    steps = fillers + [({3}, 3), ({4}, 3)]
    windows.append(([], steps, [], [], {"base": 9, "respin": 5}))

    # a pair crossing with a third bin, which alone is sent and entered; of bins 0 and 5 crossing
    # one intercept bin away the ghost entry holds back bin 5 only
    steps = [({0, 1, 5}, 3), ({0, 5}, 3, NEIGHBOUR_STRIP)]
    windows.append(([TRIPLE_DELAY], steps, [{0, 1, 5}], [{5}, {0}], None))
    return windows


def adjacent_fine(bins):
    bins = frozenset(bins)
    if bins in TRIPLE_FINE:
        return TRIPLE_FINE[bins]
    low = min(bins)
    if len(bins) == 1:
        return 512 * low
    assert bins == {low, low + 1}, bins
    return 512 * low + 256


def mask_of(bins):
    return sum(1 << b for b in bins)


# counters at 7 in every bank and bin, seen in the profile of a later crossing of bin 7 and then
# of bin 0, whose one neighbour stays low. Row and diagonal meet at one word a bank, with fine times
# that select six bins or seven. The last bin crosses at its seventh vote, the six bins' ninth, so
# the profile is read after a stored eighth vote
SATURATION_PHASES = {12: (0, 2, 3, 1) * 3, 8: (0, 2, 4, 1, 3, 5, 1, 3)}


def saturation_slopes():
    # one slope bin a bank, in phases that vary from bank to bank, and no two of them neighbours
    phases = SATURATION_PHASES[size.banks]
    return [size.phases * bank + phases[bank] for bank in range(size.banks)]


SATURATION_SETTING = [(THRESHOLD, 7), (BETA_TOL, 2600), (GAIN, 4), (OFFSET, 0)]
SATURATION_WINDOWS = [
    ([(delay_address(layer, 7), 2650) for layer in (0, 4)], 0, 50, 7, 0xBF),
    ([(delay_address(layer, 0), 934) for layer in (0, 4)], 3584, 3534, 0, 0xFD),
]


def saturation_votes(fine_six, fine_seven):
    votes = [hit_word(0, 60, fine_six, 0x50)] * 2
    votes += [hit_word(0, 60, fine_seven, 0x51)] * 4
    for slope in saturation_slopes():
        votes += [hit_word(4, 2 * (slope + 6), fine_seven, 0x52)] * 3
    return votes


def run_adjacent():
    stim = Stimulus()
    stim.raise_low_tot = False
    stim.power_up()
    rng = Random(131)
    period = 1024
    spacing = 24
    boundary = origin + 1000
    configure(stim, origin + 400, ADJACENT_SETTING)
    windows = adjacent_windows()

    for index, (writes, steps, _, _, _) in enumerate(windows):
        if writes:
            configure(stim, boundary - 100, writes)
        stim.boundary(boundary)
        cycle = boundary + 30
        for step in steps:
            bins, votes = step[:2]
            strip = step[2] if len(step) > 2 else ADJACENT_STRIP
            layer = step[3] if len(step) > 3 else 7
            for _ in range(votes):
                word = hit_word(layer, strip, adjacent_fine(bins), rng.between(hm.TOT_CUT, 255))
                stim.put(cycle, index & 1, word)
                cycle += spacing
        assert cycle < boundary + period - 100, index
        boundary += period

    writes = SATURATION_SETTING
    for index, (delays, fine_six, fine_seven, _, _) in enumerate(SATURATION_WINDOWS):
        configure(stim, boundary - 100, writes + delays)
        writes = []
        stim.boundary(boundary)
        cycle = boundary + 30
        for word in saturation_votes(fine_six, fine_seven):
            stim.put(cycle, index & 1, word)
            cycle += 20
        assert cycle < boundary + period - 100, index
        boundary += period
    stim.boundary(boundary)

    def check(model):
        # each crossing hit sends on all four slope bins or on none
        seen = {}
        profiles = {}
        drops = {}
        for out in model.outputs:
            fields = hm.decode_output(out.word)
            if out.kind == "status":
                drops[fields["tag"] - 1] = fields["peak_drops"]
                continue
            seen.setdefault(fields["tag"], []).append((fields["slope"], fields["icpt"], fields["sent"]))
            profiles.setdefault(fields["tag"], []).append((fields["slope"], fields["profile"]))
        for index, (_, _, base, respin, window_drops) in enumerate(windows):
            tag = index + 1
            sent = base if model.revision == "base" else respin
            words = list(zip(ADJACENT_SLOPES, ADJACENT_INTERCEPTS))
            got = [(slope, sent) for slope, icpt, sent in seen.get(tag, [])
                   if (slope, icpt) in words or (slope, icpt + 1) in words]
            want = [(slope, mask_of(bins)) for bins in sent for slope in ADJACENT_SLOPES]
            assert got == want, (model.revision, index, got)
            if window_drops:
                assert drops[tag] == window_drops[model.revision], (model.revision, drops[tag])
        for index, (_, _, _, last, profile) in enumerate(SATURATION_WINDOWS):
            tag = len(windows) + index + 1
            # the base sends the six bins too, as they reach 7
            six = profile & ~(1 << last)
            steps = [profile] if model.revision == "respin" else [six, profile]
            want = [(slope, step) for slope in saturation_slopes() for step in steps]
            assert profiles.get(tag) == want, (model.revision, tag, profiles.get(tag))
            assert seen[tag][-1][2] == 1 << last, tag

    write_run("adjacent", stim, check=check, model_revision="respin")
    return write_run("adjacent_base", stim, check=check, model_revision="base")


# respin: TOT cut

# TOT and link of the low probe and of the probe at or above the cut, in each window. Layer 0 votes
# one intercept bin in every slope bin, so a probe reaches all twelve banks in every phase, and at
# threshold 1 a probe that votes raises 48 records, of which the 11 of phase 0 in banks 0 to 10 are
# sent and the rest are dropped at the deadline and counted. At 8 banks the eight of phase 0 are sent,
# and the three kept from phase 1 lie next to them and are suppressed
TOT_PROBES = [
    (0, 0, 2, 0), (1, 0, 255, 0), (0, 1, 2, 1), (1, 1, 255, 1),
    (1, 0, 3, 1), (0, 1, 4, 0), (1, 0, 8, 1), (0, 1, 16, 0),
    (0, 0, 32, 1), (1, 1, 64, 0), (0, 0, 128, 0),
]
PROBE_SENT = {12: 11, 8: 8}


def probe(strip, beta, tot):
    return hit_word(0, strip, 512 * beta + 5, tot)


def run_tot():
    stim = Stimulus()
    stim.raise_low_tot = False
    stim.power_up()
    rng = Random(149)
    regs = hm.default_registers()
    period = 512
    strips = range(0, 128, 2)

    # every word of every bank at count 3 in bin 2, beside low hits in bin 5 on the other link,
    # spaced so that the vote generator keeps up
    cycle = origin + POWER_UP + 10
    spacing = 5 if size.phases == 4 else 8
    filled = []
    for repeat in range(3):
        for strip in strips:
            filled.append((stim.put(cycle, 0, probe(strip, 2, rng.between(hm.TOT_CUT, 255))), 0))
            if repeat == 0 and strip % 4 == 0:
                stim.put(cycle + 2, 1, probe(strip, 5, rng.below(hm.TOT_CUT)))
            cycle += spacing

    # a reset while silent low hits queue in the ring, so that the sweep runs behind one of them
    first = cycle + 60
    lows = []
    for index in range(40):
        lows.append((stim.put(first + index, index & 1, hit_word(index & 7, 5 + 3 * index, 256,
                                                                  index % hm.TOT_CUT)), index & 1))
    reset = first + 60
    stim.reset(reset, size.min_reset)

    # after the reset every word is voted three times more and must not cross; low hits that would
    # make two rows cross come first, and then a fourth vote crosses a third row
    cycle = reset + size.min_reset
    stim.put(cycle, 0, probe(20, 2, 0))
    stim.put(cycle, 1, probe(90, 2, 1))
    cycle += 8
    for _ in range(3):
        for strip in strips:
            stim.put(cycle, 1, probe(strip, 2, rng.between(hm.TOT_CUT, 255)))
            cycle += 5
    cycle += 20
    stim.put(cycle, 0, probe(54, 2, 255))

    edges = [cycle + 100 + period * j for j in range(len(TOT_PROBES) + 3)]

    # a window of traffic in which a quarter of the hits fall below the cut
    stim.boundary(edges[0])
    cycle = edges[0] + 8
    for hit in traffic(regs, rng, 110, 6):
        tot = rng.below(8)
        hit = hit & ~0xFF | tot
        link = rng.below(2)
        stim.place(cycle + rng.below(4), link, hit)
        cycle += 4
    configure(stim, edges[1] - 60, [(THRESHOLD, 1)])
    stim.boundary(edges[1])

    # a low probe and one at or above the cut in each window, alone and then taken back to back in
    # both orders, and a low hit taken just ahead of the window's marker. The second of two hits
    # comes four (six) cycles after the first, so that it takes the bypass in every timing
    sources = []
    for index, (low, link_low, high, link_high) in enumerate(TOT_PROBES):
        start = edges[index + 1] + 30
        strip_low = 10 + 4 * index
        strip_high = 70 + 4 * index
        beta_low = index % 8
        beta_high = (index + 4) % 8
        if index < 4:
            low_at = stim.put(start, link_low, probe(strip_low, beta_low, low))
            high_at = stim.put(start + 60, link_high, probe(strip_high, beta_high, high))
        elif index < 8:
            high_at = stim.put(start, link_high, probe(strip_high, beta_high, high))
            low_at = stim.put(start + size.phases, link_low, probe(strip_low, beta_low, low))
        else:
            low_at = stim.put(start, link_low, probe(strip_low, beta_low, low))
            high_at = stim.put(start + size.phases, link_high, probe(strip_high, beta_high, high))
        sources.append(((low_at, link_low), (high_at, link_high)))
        stim.put(edges[index + 2] + 2, 1, probe(120, 6, index % hm.TOT_CUT))
        stim.boundary(edges[index + 2])

    def check(model):
        taken = sorted((edge, source) for source, edge in model.hit_take_edge.items()
                       if edge < reset)
        assert taken[-1][1] in lows, taken[-1]
        assert all(source in model.hit_take_edge for source in filled)
        sent = {}
        for out in model.outputs:
            if out.kind == "candidate":
                sent[out.source] = sent.get(out.source, 0) + 1
        # in the base a hit taken right behind a probe keeps only the slots left to it
        for low, high in sources:
            if model.revision == "respin":
                assert sent.get(high) == PROBE_SENT[size.banks] and low not in sent, (
                    low, high, sent.get(high))
            else:
                first, second = sorted((low, high))
                assert sent.get(first) == PROBE_SENT[size.banks] and sent.get(second), (first, second)

    write_run("tot", stim, check=check, model_revision="respin")
    return write_run("tot_base", stim, check=check, model_revision="base")


# memory test

# The dropped count takes link words up to 12 edges before the first result word, whose edge the
# model knows only to within a few cycles once words ahead of the start word drain. Links therefore
# carry words during a test only in the first MEMTEST_TRAFFIC cycles after its start word, and stay
# quiet from then until MEMTEST_QUIET cycles after the model's end of the restart, so that the
# count is exact and the words after the restart are taken whatever those edges are in the RTL
MEMTEST_TRAFFIC = 3000
MEMTEST_QUIET = 1000
# the testbench ends a run 300 cycles after its last word, before a continuation may start
APPEND_GAP = 1000
APPEND_SUFFIX = "mem"

MEMTEST_SETTING = [(THRESHOLD, 2), (BETA_TOL, 300), (GAIN, 4), (OFFSET, 0)]
RESET_SETTING = [(THRESHOLD, 3), (BETA_TOL, 200), (GAIN, 5), (OFFSET, 16)]
STOP_PHASES = ["drain", "march", "hit buffer", "banks", "restart"]
# a start word with the complement off: bit 4 or an index alone complements nothing
PASS_OPTIONS = [0x00, 0x15, 0x0F]


class Continued:
    # a stimulus whose events follow those of a released run, which the model runs first
    def __init__(self, stim, before=(), begin=0, model_revision=None):
        self.stim = stim
        self.before = list(before)
        self.begin = begin
        self.revision = model_revision or revision

    def events(self):
        return self.before + [event for event in self.stim.events() if event[0] >= self.begin]

    def probe(self):
        model = hm.Model(guard=False, revision=self.revision, banks=size.banks)
        model.run(self.events())
        return model


def voting(regs, slope, position, layers, rng):
    # beta bin 3, whose DELAY registers no run ahead of a continuation changes, and a TOT at or
    # above the respin's cut
    hits = track(regs, slope, position, 3, layers, rng)
    return [hit | 2 if hit & 0xFF < hm.TOT_CUT else hit for hit in hits]


def dropped_words(rng, count):
    # words of every type, a second start word and a THRESHOLD write among them
    makers = [lambda: noise(rng, 1)[0], lambda: config_word(THRESHOLD, 7),
              lambda: hm.start_word(0x70), lambda: bad_word(rng.below(1 << 30)),
              lambda: epoch_word(rng.below(1 << 16)),
              lambda: config_word(hm.MEMTEST_ADDRESS, 0x0A5)]
    return [makers[index % len(makers)]() for index in range(count)]


def during_test(stim, rng, start, count):
    # dropped words on both links and a sync pulse, all before the quiet part of the test
    stim.sync(start + 600)
    placed, cycle = stream(stim, start + 200, dropped_words(rng, count))
    assert cycle < start + MEMTEST_TRAFFIC
    return len(placed)


def latest_test(run):
    return run.probe().memtests[-1]


def resume(test):
    return test.restart_end + MEMTEST_QUIET


def kept_windows(stim, rng, cycle, regs):
    # a track in window 0, which runs on the shadow registers kept over the restart, and one in
    # window 1
    for hit in voting(regs, 25, 600, range(8), rng):
        cycle = stim.place(cycle, 0, hit) + 9
    sync = cycle + 40
    stim.boundary(sync)
    cycle = sync + 30
    for hit in voting(regs, 15, 420, range(8), rng):
        cycle = stim.place(cycle, 1, hit) + 9
    return sync


def check_quiet(run, model):
    cycles = sorted(cycle for cycle, _ in run.stim.words)
    for test in model.memtests:
        if test.stopped is not None:
            continue
        late = [cycle for cycle in cycles if test.taken + MEMTEST_TRAFFIC <= cycle < resume(test)]
        assert not late, (test.cause, late[:4])


def memtest_part(run, begin, rng):
    stim = run.stim
    working = hm.default_registers()
    working.update(MEMTEST_SETTING)
    counts = []

    configure(stim, begin, MEMTEST_SETTING)
    sync = begin + 100
    stim.boundary(sync)
    cycle = sync + 30
    for hit in voting(working, 20, 500, range(8), rng):
        cycle = stim.place(cycle, 0, hit) + 9
    # shadow writes that no marker copies before the start; window 0 after the restart runs on them
    shadow = dict(working)
    shadow.update([(BETA_TOL, 64), (GAIN, 6)])
    stim.put(cycle + 10, 1, config_word(BETA_TOL, 64))

    # test 1: the start word on link 1 closes a burst whose track waits in the ring behind silent
    # hits and a word to 0x20 with another key, and link 0's GAIN write of that cycle is merged
    words = silent(rng, 24) + voting(working, 33, 300, range(8), rng)
    words.append(config_word(hm.MEMTEST_ADDRESS, 0x0A5))
    _, cycle = stream(stim, cycle + 40, words)
    stim.put(cycle, 0, config_word(GAIN, 6))
    start = stim.put(cycle, 1, hm.start_word(PASS_OPTIONS[0]))
    counts.append(during_test(stim, rng, start, 30))
    cycle = resume(latest_test(run))
    working = shadow
    sync = kept_windows(stim, rng, cycle, working)

    # test 2: the start word right behind link 0's epoch word, with link 1's hits merged ahead of
    # the marker and its GAIN write merged beside the start word and dropped
    sync += 512
    stim.sync(sync)
    number = stim.next_epoch
    stim.next_epoch += 1
    ahead = voting(working, 28, 700, range(8), rng)
    assert len(ahead) == 8
    cycle = sync - 60
    for hit in ahead[:3]:
        cycle = stim.place(cycle, 1, hit) + 9
    epoch = sync + 4
    stim.put(epoch, 0, epoch_word(number))
    start = stim.put(epoch + 1, 0, hm.start_word(PASS_OPTIONS[1], 0x2AA))
    for index, hit in enumerate(ahead[3:8]):
        stim.put(epoch + index, 1, hit)
    stim.put(epoch + 5, 1, epoch_word(number))
    stim.put(epoch + 6, 1, config_word(GAIN, 9))
    stim.put(epoch + 7, 1, hit_word(2, 40, 1536, 0x33))
    counts.append(2 + during_test(stim, rng, start, 40))
    cycle = resume(latest_test(run))
    sync = kept_windows(stim, rng, cycle, working)

    # test 3: the start word on link 1 while link 0's epoch word waits at its head with three words
    # behind it, so no marker is formed; one more arrives as the start word is merged
    sync += 512
    stim.sync(sync)
    number = stim.next_epoch
    stim.next_epoch += 1
    epoch = sync + 4
    stim.put(epoch, 0, epoch_word(number))
    behind = voting(working, 36, 200, range(4), rng)
    assert len(behind) == 4
    for index, hit in enumerate(behind):
        stim.put(epoch + 1 + index, 0, hit)
    ahead = voting(working, 10, 820, range(6), rng)
    cycle = sync - 60
    for hit in ahead[:3]:
        cycle = stim.place(cycle, 1, hit) + 9
    for index, hit in enumerate(ahead[3:6]):
        stim.put(epoch + index, 1, hit)
    start = stim.put(epoch + 3, 1, hm.start_word(PASS_OPTIONS[2]))
    counts.append(5 + during_test(stim, rng, start, 50))
    cycle = resume(latest_test(run))
    sync = kept_windows(stim, rng, cycle, working)
    stim.boundary(sync + 512)

    def check(model):
        check_quiet(run, model)
        tests = model.memtests
        dropped = [test.dropped for test in tests]
        assert dropped == counts, (dropped, counts)
        for test in tests:
            assert test.stopped is None and test.words, test.cause
            fields = hm.decode_output(test.words[0])
            assert not fields["fail"] and not fields["failed"] and not fields["phase"], test.cause
            assert fields["signature"] == hm.memtest_signature(size.banks)
        # candidates before each test and after each restart
        for test in tests:
            assert any(out.kind == "candidate" and test.taken < out.edge < test.idle
                       for out in model.outputs), test.cause
            assert any(out.kind == "candidate" and out.edge > test.restart_end
                       for out in model.outputs), test.cause

    return check


def memoptions_part(run, begin, rng):
    stim = run.stim
    macros = size.macros
    # every collar on all lanes, single collars on even, odd and all lanes, then in the functional
    # phase only every collar, a bank's collar and a hit buffer macro, and last collars 13 and 12,
    # which name banks 9 and 8 at 12 banks and no macro at 8
    options = [0x70, 0x20 | 6, 0x40 | 3, 0x60 | (macros - 1), 0xF0, 0xA0 | 9, 0xC0 | 1, 0x60 | 13, 0x60 | 12]
    working = hm.default_registers()
    working.update(RESET_SETTING)
    counts = []

    configure(stim, begin, RESET_SETTING)
    sync = begin + 100
    stim.boundary(sync)
    cycle = sync + 30

    # complement options, each test on its own, with the configuration kept over the restarts
    for index, value in enumerate(options):
        start = stim.put(cycle, index & 1, hm.start_word(value, rng.below(1024)))
        counts.append(during_test(stim, rng, start, 10 + index))
        cycle = resume(latest_test(run))
        for hit in voting(working, 12 + 6 * index, 300 + 100 * index, range(8), rng):
            cycle = stim.place(cycle, index & 1, hit) + 9
        sync = cycle + 40
        stim.boundary(sync)
        cycle = sync + 30

    # a reset by rst_n in each phase, ahead of which the setting is written again
    stopped = []
    defaults = hm.default_registers()
    for phase in STOP_PHASES:
        configure(stim, cycle, RESET_SETTING)
        sync = max(sync + 512, cycle + 60)
        stim.boundary(sync)
        cycle = sync + 30
        if phase == "drain":
            # silent hits keep the ring draining for about 1,600 cycles
            _, cycle = stream(stim, cycle, silent(rng, 400))
        start = stim.put(cycle, 0, hm.start_word(0x70, rng.below(1024)))
        stim.put(cycle, 1, silent(rng, 1)[0])
        test = latest_test(run)
        if phase == "drain":
            low = start + 400
        elif phase == "march":
            low = test.idle + hm.MEMTEST_DRAIN + 2000
        elif phase == "hit buffer":
            low = test.idle + hm.MEMTEST_DRAIN + hm.MARCH_CYCLES + hm.HIT_BUFFER_CYCLES // 2
        elif phase == "banks":
            low = (test.end + test.idle + hm.MEMTEST_DRAIN + hm.MARCH_CYCLES
                   + hm.HIT_BUFFER_CYCLES) // 2
        else:
            low = test.result + 3 + size.min_reset // 2
        stim.reset(low, size.min_reset)
        stopped.append(start)
        cycle = low + size.min_reset + 20
        # the defaults hold in window 0 and after the first marker
        for hit in voting(defaults, 30, 520, range(8), rng):
            cycle = stim.place(cycle, 1, hit) + 9
        sync = cycle + 40
        stim.boundary(sync)
        cycle = sync + 30
        for hit in voting(defaults, 22, 380, range(8), rng):
            cycle = stim.place(cycle, 0, hit) + 9

    # a normal test after them
    sync = max(sync + 512, cycle + 60)
    stim.boundary(sync)
    start = stim.put(sync + 60, 1, hm.start_word(0))
    counts.append(during_test(stim, rng, start, 20))
    cycle = resume(latest_test(run))
    for hit in voting(defaults, 40, 250, range(8), rng):
        cycle = stim.place(cycle, 0, hit) + 9
    stim.boundary(cycle + 40)
    stim.boundary(cycle + 552)

    def check(model):
        check_quiet(run, model)
        finished = [test for test in model.memtests if test.words]
        halted = [test for test in model.memtests if test.stopped is not None]
        assert [test.cause for test in halted] == stopped, [test.cause for test in halted]
        assert [test.stopped[1] for test in halted] == STOP_PHASES, [t.stopped for t in halted]
        # the start word of each stopped test drops link 1's word of its cycle
        want = counts[:len(options)] + [1] + counts[len(options):]
        assert [test.dropped for test in finished] == want, [test.dropped for test in finished]
        seen_fail = 0
        seen_lanes = 0
        firsts = []
        for test in finished:
            head, _, tail = (hm.decode_output(word) for word in test.words)
            seen_fail |= head["fail"]
            seen_lanes |= tail["lanes"]
            firsts.append((head["first"], head["phase"]))
            assert head["signature"] == hm.memtest_signature(size.banks)
        assert seen_fail == (1 << macros) - 1 and seen_lanes == 0xFFFFFFFF, (seen_fail, seen_lanes)
        march, buffer, banks = hm.MARCH_PHASE, hm.HIT_BUFFER_PHASE, hm.BANK_PHASE
        named = [(13, march), (12, march)] if macros > 13 else [(0, 0), (0, 0)]
        assert firsts == [(0, march), (6, march), (3, march), (macros - 1, march), (3, buffer),
                          (9, banks), (1, buffer)] + named + [(0, march), (0, 0)], firsts

    return check


def run_memtest():
    stim = Stimulus()
    stim.power_up()
    run = Continued(stim)
    check = memtest_part(run, origin + 330, Random(167))
    return write_run("memtest", stim, check=check)


def run_memoptions():
    stim = Stimulus()
    stim.power_up()
    run = Continued(stim)
    check = memoptions_part(run, origin + 330, Random(173))
    return write_run("memoptions", stim, check=check)


# the respin's runs that a memory test continues, by the part that each one takes
APPENDED = {"adjacent": memtest_part, "tot": memoptions_part}


def repeat_part(run, begin, rng):
    # A reset held past the minimum runs the sequence again, and the high sample drops the repeat
    # after its first sweep words. The first low sample stops a hit in mid-vote, so the vote
    # registers still hold a word of one of its phases when the repeat's pipeline reset ends. The
    # short sweep leaves that word alone, and the hit sent four more times after the reset must
    # cross there with its fourth vote, as everywhere else
    stim = run.stim
    stopped = hit_word(3, 60, 1024, 0x31)
    source = (stim.put(begin, 0, stopped), 0)
    start = run.probe().hit_take_edge[source] + 2
    length = size.min_reset + 40
    stim.reset(start, length)

    cycle = start + length + 100
    for _ in range(4):
        stim.put(cycle, 0, stopped)
        cycle += 40
    stim.boundary(cycle + 100)
    stim.boundary(cycle + 612)

    def check(model):
        causes = {out.cause for out in model.outputs if out.kind == "candidate" and out.cause >= begin}
        assert causes == {cycle - 40}, sorted(causes)

    return check


# the derivative's runs that a part continues, by the suffix of the continuation and the part
DERIVATIVE_APPENDED = {"reset": ("repeat", repeat_part)}


def read_stimulus(path):
    events = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            cycle = int(line[:6], 16)
            if cycle == END_CYCLE:
                break
            flags = int(line[6:8], 16) >> 4
            events.append((cycle, flags >> 3 & 1, flags >> 2 & 1, flags >> 1 & 1,
                           int(line[8:16], 16), flags & 1, int(line[16:24], 16)))
    return events


def read_expected(path):
    words = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            value = int(line, 16)
            if value >> 124 == 0x2:
                words.append(value >> 72 & (1 << 48) - 1)
    return words


def write_appended(name, suffix=APPEND_SUFFIX, part=None):
    part = part or APPENDED[name]
    folder = os.path.join(output_root, BANK_FOLDERS[size.banks], REVISION_FOLDERS[revision])
    before = read_stimulus(os.path.join(folder, f"{name}.stim.hex"))
    released = read_expected(os.path.join(folder, f"{name}.exp.hex"))
    probe = hm.Model(revision=revision, banks=size.banks)
    probe.run(before)
    assert [out.word for out in probe.outputs] == released, name
    last = max([before[-1][0]] + [out.edge for out in probe.outputs])
    begin = (last + APPEND_GAP + 99) // 100 * 100

    stim = Stimulus()
    numbers = [word & 0xFFFF for event in before for word, valid in ((event[4], event[3]),
               (event[6], event[5])) if valid and word >> 30 == hm.EPOCH]
    stim.next_epoch = numbers[-1] + 1
    run = Continued(stim, before, begin)
    check = part(run, begin, Random(179 + len(name)))
    events = run.events()
    models = hm.run_variants(events, revision=revision, banks=size.banks)
    nominal = models[0]
    check(nominal)
    outputs = nominal.outputs
    assert [out.word for out in outputs[:len(released)]] == released, name
    ranges = status_ranges(models)
    added = events[len(before):]

    if revision == "base":
        generator = f"{GENERATOR} --banks {size.banks}"
    elif size.banks == hm.NUM_BANKS:
        generator = f"{GENERATOR} --revision {revision}"
    else:
        generator = f"{GENERATOR} --banks {size.banks} --revision {revision}"
    last_event = added[-1][0]
    last_output = max(o.edge for model in models for o in model.outputs)
    drain = last_output - last_event + 2000
    lines = [f"// generated by {generator}", entry(0x1, (drain & 0xFFFFFF) << 96)]
    for index in range(len(released), len(outputs)):
        out = outputs[index]
        lines.append(entry(0x2, out.word << 72 | (out.cause & 0xFFFFFF) << 48))
        for lsb in STATUS_FIELDS.values():
            rule = ranges.get((index, lsb))
            if rule is not None:
                low, high = rule
                lines.append(entry(0x3, lsb << 66 | low << 58 | high << 50))
    lines.append(entry(0xF, 0))
    expected = lines

    lines = [f"// generated by {generator}"]
    for cycle, level, sync, v0, d0, v1, d1 in added:
        flags = (level << 3 | sync << 2 | v0 << 1 | v1) << 4
        lines.append(f"{cycle:06x}{flags:02x}{d0:08x}{d1:08x}")
    lines.append(f"{END_CYCLE:06x}{0:018x}")
    write(f"{name}.{suffix}.stim.hex", lines)
    write(f"{name}.{suffix}.exp.hex", expected)
    words = len(outputs) - len(released)
    print(f"{name}.{suffix}: from cycle {begin}, {len(added)} events, {words} words, "
          f"{len(nominal.memtests)} memory tests, last edge {last_output}")
    return nominal


# cases that begin with a reset of their own, and so can follow any run

# the last result word is loaded this many edges after the start word's sample, with the block idle
LAST_RESULT = {12: 15834, 8: 18658}
# a hit that votes in one beta bin at every slope, more records than the deadline keeps
LONE_HIT = {12: hit_word(0, 40, 512, 30), 8: hit_word(5, 56, 512, 30)}
LONE_SENT = {12: 11, 8: 11}
SYNC_PERIOD = 517


def fresh(begin):
    # the case's own reset from power-up, at begin
    stim = Stimulus()
    stim.first = begin
    stim.reset(begin, origin + POWER_UP)
    return stim


def restart_high(start):
    # first high sample of the restart after a test whose start word is sampled at start
    return start + LAST_RESULT[size.banks] + 1 + size.min_reset


def exact_test(stim, start, link, options=0):
    stim.put(start, link, hm.start_word(options))
    stim.exact.add((start, -2))
    return start


def check_tests(model, starts):
    tests = [test for test in model.memtests if test.words]
    assert [test.cause for test in tests] == starts, [test.cause for test in tests]
    for test in tests:
        fields = hm.decode_output(test.words[0])
        assert fields["signature"] == hm.memtest_signature(size.banks) and not fields["failed"]
        loads = sorted(out.edge - test.cause for out in model.outputs if out.source == (test.cause, -2))
        last = LAST_RESULT[size.banks]
        assert loads == [last - 2, last - 1, last], (test.cause, loads)


def build_restart(begin=0):
    # a lone hit sampled at the first high sample of the memory test's restart, on each link, with
    # THRESHOLD 1 kept over the restart
    stim = fresh(begin)
    rng = Random(307)
    configure(stim, begin + origin + 330, [(THRESHOLD, 1)])
    sync = begin + origin + 400
    stim.boundary(sync)
    lone = []
    starts = []
    cycle = sync + 100
    for link in (0, 1):
        starts.append(exact_test(stim, cycle, link))
        high = restart_high(cycle)
        lone.append((stim.put(high, link, LONE_HIT[size.banks]), link))
        stim.bounds[lone[-1]] = LATENCY_BOUND
        stim.boundary(high + 60)
        cycle = high + 300
    regs = hm.default_registers()
    regs[THRESHOLD] = 1
    for hit in voting(regs, 30, 480, range(8), rng):
        cycle = stim.place(cycle, 1, hit) + 9
    stim.boundary(cycle + 40)

    def check(model):
        check_tests(model, starts)
        for source in lone:
            assert model.hit_take_edge[source] == source[0] + 2, source
            sent = [out for out in model.outputs if out.source == source]
            assert len(sent) == LONE_SENT[size.banks], (source, len(sent))
            assert max(out.edge for out in sent) == source[0] + LATENCY_BOUND, source
            assert model.deadline_drops[source] > 0, source

    return stim, check


def build_first(begin=0):
    # start words sampled at the first high sample of a reset: after power-up on link 0, after the
    # restart on link 1, after a reset of the minimum length on link 1 and after its test's restart
    # on link 0
    stim = fresh(begin)
    rng = Random(311)
    starts = [exact_test(stim, begin + origin + POWER_UP, 0)]
    starts.append(exact_test(stim, restart_high(starts[-1]), 1))
    low = restart_high(starts[-1]) + 200
    stim.reset(low, size.min_reset, exact=True)
    starts.append(exact_test(stim, low + size.min_reset, 1))
    starts.append(exact_test(stim, restart_high(starts[-1]), 0))
    cycle = restart_high(starts[-1]) + 20
    regs = hm.default_registers()
    for hit in voting(regs, 18, 700, range(8), rng):
        cycle = stim.place(cycle, 0, hit) + 9
    stim.boundary(cycle + 40)

    def check(model):
        check_tests(model, starts)
        assert all(test.dropped == 0 for test in model.memtests)
        assert any(out.kind == "candidate" for out in model.outputs)

    return stim, check


def skip_pulses(stim, rng, regs, number, first, pulses, missed, tracks):
    # sync pulses with an epoch word on link 0 at each and on link 1 at those not missed, and 30
    # slots a link between them. Tracks are given as (pulse, link or None for both, slots of the
    # link skipped, slope, position, layers)
    for pulse in range(pulses):
        sync = first + SYNC_PERIOD * pulse
        stim.sync(sync)
        stim.put(sync + 20, 0, epoch_word(number + pulse))
        if pulse not in missed:
            stim.put(sync + 24, 1, epoch_word(number + pulse))
        slots = [(sync + 30 + 7 * index, index & 1) for index in range(60)]
        words = {slot: silent(rng, 1)[0] for slot in slots}
        for at, link, skipped, slope, position, layers in tracks:
            if at != pulse:
                continue
            chosen = [slot for slot in slots if link is None or slot[1] == link][skipped:]
            for slot, hit in zip(chosen, voting(regs, slope, position, layers, rng)):
                words[slot] = hit
        for (cycle, link), word in words.items():
            stim.put(cycle, link, word)
    stim.next_epoch = number + pulses


def build_skip(begin=0):
    # link 1 sends no epoch word at sync pulses 1 and 2, so link 0's queue fills behind its epoch
    # word N + 1 and takes N + 2 in the entry kept for it, which N + 3 then finds taken
    stim = fresh(begin)
    rng = Random(313)
    regs = hm.default_registers()
    number = 0x2A0
    first = begin + origin + 400
    pulses = 7
    tracks = [(1, 0, 0, 20, 400, range(8)), (3, 0, 0, 34, 640, range(8)), (3, 1, 15, 12, 300, range(8)),
              (5, None, 0, 26, 520, range(8))]
    skip_pulses(stim, rng, regs, number, first, pulses, (1, 2), tracks)

    def check(model):
        kept = first + 2 * SYNC_PERIOD + 20
        assert model.replaced == [(0, kept)], model.replaced
        assert model.skew_dropped and all(link == 0 for link, _ in model.skew_dropped)
        statuses = [hm.decode_output(out.word) for out in model.outputs if out.kind == "status"]
        # markers at N, N + 3 to N + 6
        assert len(statuses) == pulses - 2, len(statuses)
        tags = {hm.decode_output(out.word)["tag"] for out in model.outputs if out.kind == "candidate"}
        assert len(tags) >= 3, tags

    return stim, check


def candidates(events):
    model = hm.Model(guard=False, revision=revision, banks=size.banks)
    model.run(events)
    return [out.word for out in model.outputs if out.kind == "candidate"]


def build_skip_long(begin=0):
    # link 1 sends no epoch word at sync pulses 1 to 3, so the kept entry of link 0's queue takes
    # N + 2 and is replaced twice, by N + 3 and N + 4. The track that link 0 starts behind N + 1
    # has no layer to spare, so its candidate needs the hit in the entry after the head
    stim = fresh(begin)
    rng = Random(337)
    regs = hm.default_registers()
    number = 0x3C0
    first = begin + origin + 400
    pulses = 8
    needed = range(regs[THRESHOLD])
    tracks = [(1, 0, 0, 22, 460, needed), (4, 1, 10, 14, 340, range(8)), (6, None, 0, 30, 580, range(8))]
    skip_pulses(stim, rng, regs, number, first, pulses, (1, 2, 3), tracks)
    behind = (first + SYNC_PERIOD + 30, 0)

    def check(model):
        kept = [first + SYNC_PERIOD * pulse + 20 for pulse in (2, 3)]
        assert model.replaced == [(0, edge) for edge in kept], model.replaced
        assert model.skew_dropped and all(link == 0 for link, _ in model.skew_dropped)
        assert behind not in model.skew_dropped
        statuses = [hm.decode_output(out.word) for out in model.outputs if out.kind == "status"]
        # markers at N, N + 4 to N + 7
        assert len(statuses) == pulses - 3, len(statuses)
        events = stim.events()
        without = [event[:3] + (0, 0) + event[5:] if event[0] == behind[0] else event for event in events]
        assert candidates(without) != candidates(events)

    return stim, check


def build_scan(begin=0):
    # a shift of 200 scan clock cycles with rst_n high, a capture and a second shift, then a reset,
    # traffic and a whole memory test
    stim = fresh(begin)
    rng = Random(317)
    regs = hm.default_registers()
    cycle = begin + origin + POWER_UP + 30
    for hit in voting(regs, 22, 560, range(8), rng):
        cycle = stim.place(cycle, 1, hit) + 9
    sync = cycle + 40
    stim.boundary(sync)
    shift = sync + 100
    stim.scan(shift, 200, rng)
    stim.scan(shift + 201, 60, rng)
    low = shift + 261 + 10
    stim.reset(low, size.min_reset)
    after = low + size.min_reset
    cycle = after
    for hit in voting(regs, 40, 330, range(8), rng):
        cycle = stim.place(cycle, 0, hit) + 9
    stim.boundary(cycle + 40)
    start = exact_test(stim, cycle + 200, 1)
    cycle = restart_high(start) + 20
    for hit in voting(regs, 9, 800, range(8), rng):
        cycle = stim.place(cycle, 1, hit) + 9
    stim.boundary(cycle + 40)

    def check(model):
        check_tests(model, [start])
        quiet = [out.edge for out in model.outputs if shift - 10 <= out.edge < low + hm.RESET_SILENT]
        assert not quiet, quiet
        assert sum(1 for out in model.outputs if out.kind == "candidate" and out.edge > after) >= 2

    return stim, check


def build_scan_test(begin=0):
    # shifts in the March phase of two tests, the first with rst_n high and a reset after it, the
    # second with rst_n low from its first shift edge, and then a whole test
    stim = fresh(begin)
    rng = Random(331)
    regs = hm.default_registers()
    stopped = [exact_test(stim, begin + origin + POWER_UP + 20, 0)]
    shifts = [stopped[-1] + 300]
    stim.scan(shifts[-1], 200, rng)
    low = shifts[-1] + 200 + 20
    stim.reset(low, size.min_reset)
    holds = [(shifts[-1], low)]

    stopped.append(exact_test(stim, low + size.min_reset + 50, 1))
    shifts.append(stopped[-1] + 8000)
    stim.scan(shifts[-1], 200, rng)
    stim.reset(shifts[-1], 200 + size.min_reset)
    holds.append((shifts[-1], shifts[-1] + 200))

    start = exact_test(stim, shifts[-1] + 200 + size.min_reset + 50, 0)
    cycle = restart_high(start) + 20
    for hit in voting(regs, 31, 610, range(8), rng):
        cycle = stim.place(cycle, 0, hit) + 9
    stim.boundary(cycle + 40)

    def check(model):
        check_tests(model, [start])
        halted = [test for test in model.memtests if test.stopped is not None]
        assert [test.cause for test in halted] == stopped, [test.cause for test in halted]
        assert all(test.stopped[1] == "march" for test in halted), [t.stopped for t in halted]
        for shift, low in holds:
            quiet = [out.edge for out in model.outputs if shift - 10 <= out.edge < low + hm.RESET_SILENT]
            assert not quiet, quiet

    return stim, check


# the derivative's cases above, each as a continuation of a run, by the suffix of its files
SEQUELS = {
    "lone_restart": ("latency", build_restart),
    "first_sample": ("config", build_first),
    "epoch_skip": ("links", build_skip),
    # the base's reset run goes on with repeat already, and the respin has no memtest run
    "epoch_skip_long": ({"base": "memtest", "respin": "reset"}, build_skip_long),
    "scan_shift": ("burst", build_scan),
    "scan_test": ("alias", build_scan_test),
}


def host(name):
    return name if isinstance(name, str) else name[revision]


def write_sequel(suffix):
    name, build = SEQUELS[suffix]
    name = host(name)
    folder = os.path.join(output_root, BANK_FOLDERS[size.banks], REVISION_FOLDERS[revision])
    before = read_stimulus(os.path.join(folder, f"{name}.stim.hex"))
    probe = hm.Model(revision=revision, banks=size.banks)
    probe.run(before)
    last = max([before[-1][0]] + [out.edge for out in probe.outputs])
    begin = (last + APPEND_GAP + 99) // 100 * 100
    stim, check = build(begin)
    return write_run(f"{name}.{suffix}", stim, check=check)


RUNS = {
    "latency": run_latency,
    "beyond": run_beyond,
    "peak": run_peak,
    "links": run_links,
    "order": run_order,
    "config": run_config,
    "reset": run_reset,
    "burst": run_burst,
    "alias": run_alias,
    "workload": run_workload,
}

# the respin's own runs, each written with the respin's outputs and, as NAME_base, with the base's
RESPIN_RUNS = {
    "adjacent": run_adjacent,
    "tot": run_tot,
}

# the memory test's runs of the base; the respin takes them as continuations of two of its runs
MEMORY_RUNS = {
    "memtest": run_memtest,
    "memoptions": run_memoptions,
}


def main(arguments):
    global revision, size, origin, output_root
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=hm.REVISIONS, default="base")
    parser.add_argument("--banks", type=int, choices=sorted(hm.SIZES), default=hm.NUM_BANKS)
    parser.add_argument("--out", default=HERE, help="folder that takes the place of tests/cases")
    parser.add_argument("runs", nargs="*")
    options = parser.parse_args(arguments)
    revision = options.revision
    size = hm.SIZES[options.banks]
    origin = size.min_reset - hm.MIN_RESET
    output_root = options.out
    runs = dict(RUNS)
    if revision == "respin":
        runs.update(RESPIN_RUNS)
        for name in APPENDED:
            runs[f"{name}.{APPEND_SUFFIX}"] = lambda name=name: write_appended(name)
    else:
        runs.update(MEMORY_RUNS)
        if size.banks == 8:
            for name, (suffix, _) in DERIVATIVE_APPENDED.items():
                runs[f"{name}.{suffix}"] = lambda name=name: write_appended(name, *DERIVATIVE_APPENDED[name])
    if size.banks == 8:
        for suffix, (name, _) in SEQUELS.items():
            runs[f"{host(name)}.{suffix}"] = lambda suffix=suffix: write_sequel(suffix)
    for name in options.runs or runs:
        if name not in runs:
            parser.error(f"no run {name} in revision {revision}")
        runs[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
