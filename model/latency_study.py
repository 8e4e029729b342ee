#!/usr/bin/env python3
import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import htt_model as hm

# edges of a lone hit, taken by the vote generator at edge 2
QUEUE_EDGE = 7
LAST_EDGE = 20
SPACING = 40
LAYERS = range(8)
size = hm.SIZES[hm.NUM_BANKS]


def track_hits(slope, position, layers, beta=0):
    # a muon of slope bin k crosses layer L at 8 S = position + 4 (k - 24) L
    hits = []
    for layer in layers:
        strip = (position + 4 * (slope - 24) * layer + 4) // 8
        if 0 <= strip <= 127:
            hits.append((layer, strip, 512 * beta))
    return hits


def two_track_hits(position_a, slope_a, position_b, slope_b, layers):
    # on each layer the hit of track A comes first
    layers = list(layers)
    hits = track_hits(slope_a, position_a, layers) + track_hits(slope_b, position_b, layers)
    return sorted(hits, key=lambda hit: layers.index(hit[0]))


def counts_before(hits):
    # every in-range vote of every hit, with the count of its word before the vote; the hits of one
    # window share one beta bin, so one counter a word is enough
    counts = {}
    votes = []
    for layer, strip, _ in hits:
        base = 8 * strip
        step = 4 * layer
        row = []
        for phase in range(size.phases):
            for bank in range(size.banks):
                slope = size.phases * bank + phase
                position = base - (slope - 24) * step
                if 0 <= position <= 1023:
                    key = (bank, phase, position >> 4)
                    count = counts.get(key, 0)
                    counts[key] = count + 1
                    row.append((phase, bank, slope, position >> 4, count))
        votes.append(row)
    return votes


def serve(records, ghost, deadline):
    # one lone hit through the peak finder: records arrive by phase at edge 7 + p. At 12 banks they
    # leave one a cycle from edge 8, and a record of rank r is kept when r < 11 - p - W, with W
    # counted after the edge's pop. At 8 banks the first leaves straight at edge 7, and a record is
    # kept when r < 13 - p - W, with W counted before it
    by_phase = [[r for r in records if r[0] == phase] for phase in range(size.phases)]
    queue = []
    served = []
    dropped = 0
    edge = QUEUE_EDGE
    phase = 0
    while phase < size.phases or queue:
        if not size.straight and edge > QUEUE_EDGE and queue:
            served.append((edge, queue.pop(0)))
        if phase < size.phases:
            slots = max(0, size.slots - phase - len(queue)) if deadline else len(by_phase[phase])
            queue += by_phase[phase][:slots]
            dropped += len(by_phase[phase][slots:])
            phase += 1
        if size.straight and queue:
            served.append((edge, queue.pop(0)))
        edge += 1

    # a crossing that the ghost table has no room for is dropped
    sent = []
    for edge, (_, _, slope, icpt, _) in served:
        if any(abs(k - slope) <= 1 and abs(i - icpt) <= 1 for k, i in ghost):
            continue
        if len(ghost) < hm.GHOST_ENTRIES:
            ghost.append((slope, icpt))
            sent.append((edge + size.output_delay, slope, icpt))
    return sent, dropped


def window_figures(votes_by_hit, threshold):
    # per hit: records raised, candidates sent without the deadline, and under the deadline the
    # records dropped, the candidates sent and the candidates lost, each hit alone in the window
    ghost = []
    rows = []
    for votes in votes_by_hit:
        records = [v for v in votes if v[4] == threshold - 1]
        if not records:
            rows.append((0, 0, 0, 0, 0, 0))
            continue
        free, _ = serve(records, list(ghost), deadline=False)
        sent, dropped = serve(records, ghost, deadline=True)
        late = sum(1 for edge, _, _ in free if edge > LAST_EDGE)
        rows.append((len(records), len(free), late, dropped, len(sent), len(free) - len(sent)))
    return rows


FIELDS = ("records", "sent", "sent late", "dropped", "sent kept", "lost")


def merge(best, rows, case, first=0):
    for number, row in enumerate(rows, first):
        for index, value in enumerate(row):
            if value > best[index][0]:
                best[index] = (value, case + (number,))


def empty():
    return {t: [(0, None)] * len(FIELDS) for t in range(1, 8)}


def ordered(order):
    return list(LAYERS) if order == "ascending" else list(reversed(LAYERS))


def one_track(task):
    slope, order = task
    best = empty()
    for position in range(1024):
        votes = counts_before(track_hits(slope, position, ordered(order)))
        for threshold in range(1, 8):
            merge(best[threshold], window_figures(votes, threshold), (slope, position))
    return {"": best}


def two_tracks(task):
    slope_a, order = task
    best = {"apart": empty(), "shared": empty()}
    layers = ordered(order)
    for slope_b in range(48):
        for offset in range(-63, 64):
            first = max(0, -offset) + (63 - abs(offset)) // 2
            case = (16 * first + 8, slope_a, 16 * (first + offset) + 8, slope_b)
            hits = two_track_hits(*case, layers)
            # tracks that cross on a strip put two hits on it, as repeated hits do
            kind = "shared" if len(set(hits)) < len(hits) else "apart"
            votes = counts_before(hits)
            for threshold in range(1, 8):
                merge(best[kind][threshold], window_figures(votes, threshold), case)
    return best


def repeated(task):
    layer, = task
    best = empty()
    for strip in range(128):
        votes = counts_before([(layer, strip, 0)] * 7)
        for threshold in range(1, 8):
            rows = window_figures(votes[:threshold], threshold)
            merge(best[threshold], rows[-1:], (layer, strip), threshold - 1)
    return {"": best}


def use_banks(banks):
    global size
    size = hm.SIZES[banks]


def gather(function, tasks, workers):
    # workers may start from a fresh import, so each is given the bank count
    with Pool(workers, initializer=use_banks, initargs=(size.banks,)) as pool:
        results = pool.map(function, tasks)
    best = {}
    for result in results:
        for kind, part in result.items():
            total = best.setdefault(kind, empty())
            for threshold, row in part.items():
                for index, item in enumerate(row):
                    if item[0] > total[threshold][index][0]:
                        total[threshold][index] = item
    return best


# check against the model

def model_figures(hits, threshold):
    late = size.min_reset - hm.MIN_RESET
    events = [(0, 1, 0, 0, 0, 0, 0), (2, 0, 0, 0, 0, 0, 0), (late + 300, 1, 0, 0, 0, 0, 0),
              (late + 320, 1, 0, 0, 0, 1, hm.config_word(hm.THRESHOLD, threshold)),
              (late + 400, 1, 1, 1, hm.epoch_word(1), 1, hm.epoch_word(1))]
    cycle = late + 420
    sources = []
    for layer, strip, fine in hits:
        events.append((cycle, 1, 0, 1, hm.hit_word(layer, strip, fine), 0, 0))
        sources.append((cycle, 0))
        cycle += SPACING
    model = hm.Model(banks=size.banks)
    model.run(events)
    expected = hm.default_registers()
    expected[hm.THRESHOLD] = threshold
    assert model.window_configs[-1] == expected
    rows = []
    for source in sources:
        take = model.hit_take_edge[source]
        assert take == source[0] + 2, "hit not lone"
        mine = [out for out in model.outputs if out.source == source and out.kind == "candidate"]
        assert all(out.edge - source[0] <= LAST_EDGE for out in mine)
        rows.append((model.records_by_hit[source], model.deadline_drops.get(source, 0), len(mine),
                     sorted((out.word >> 32 & 0x3F, out.word >> 26 & 0x3F) for out in mine)))
    return rows


def fast_figures(hits, threshold):
    ghost = []
    rows = []
    for votes in counts_before(hits):
        records = [v for v in votes if v[4] == threshold - 1]
        sent, dropped = serve(records, ghost, deadline=True)
        rows.append((len(records), dropped, len(sent), sorted((k, i) for _, k, i in sent)))
    return rows


def check_sample(count):
    rng = xorshift(7)
    windows = []
    for _ in range(count):
        kind = rng() % 3
        threshold = 1 + rng() % 7
        beta = rng() % 8
        if kind == 0:
            layers = list(LAYERS) if rng() & 1 else list(reversed(LAYERS))
            hits = track_hits(rng() % 48, rng() % 1024, layers, beta)
        elif kind == 1:
            hits = (track_hits(rng() % 48, rng() % 1024, LAYERS, beta)
                    + track_hits(rng() % 48, rng() % 1024, LAYERS, beta))
            hits.sort(key=lambda h: h[0])
        else:
            hits = [(rng() % 8, rng() % 128, 512 * beta)] * threshold
        windows.append((hits, threshold))
    mismatches = 0
    for hits, threshold in windows:
        if model_figures(hits, threshold) != fast_figures(hits, threshold):
            mismatches += 1
    return len(windows), mismatches


def xorshift(seed):
    state = [seed]

    def draw():
        # own generator, so that the sample does not depend on the Python version
        x = state[0] or 1
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        state[0] = x
        return x
    return draw


def table(title, best, thresholds):
    print(title)
    print("  threshold  " + "  ".join(f"{name:>9}" for name in FIELDS)
          + "  most records          most sent")
    for threshold in thresholds:
        row = best[threshold]
        print(f"  {threshold:>9}  " + "  ".join(f"{value:>9}" for value, _ in row)
              + f"  {str(row[0][1]):20}  {row[1][1]}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banks", type=int, choices=sorted(hm.SIZES), default=hm.NUM_BANKS)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--sample", type=int, default=300)
    parser.add_argument("--skip-two", action="store_true")
    args = parser.parse_args()
    use_banks(args.banks)

    checked, mismatches = check_sample(args.sample)
    print(f"fast figures against the model: {checked} windows, {mismatches} mismatches")
    if mismatches:
        sys.exit(1)
    print()

    print("Each hit is alone in the peak finder. Cases give (slope bin, intercept position, hit)")
    print("for one track, (position, slope, position, slope, hit) for two tracks, and (layer,")
    print("strip, hit) for repeated hits, where hit counts the window's hits from 0.")
    print()
    for order in ("ascending", "descending"):
        best = gather(one_track, [(slope, order) for slope in range(48)], args.workers)
        table(f"one track, layers {order}, every slope bin and intercept position",
              best[""], range(1, 8))
    if not args.skip_two:
        for order in ("ascending", "descending"):
            best = gather(two_tracks, [(slope, order) for slope in range(48)], args.workers)
            for kind, words in (("apart", "on different strips"), ("shared", "sharing a strip")):
                table(f"two tracks in one beta bin {words}, layers {order}, every pair of slope "
                      "and intercept bins", best[kind], range(1, 8))
    best = gather(repeated, [(layer,) for layer in LAYERS], args.workers)
    table("repeated hits on one layer and strip, the hit that reaches the threshold",
          best[""], range(1, 8))


if __name__ == "__main__":
    main()
