#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "cases"))
# the case folder is locked, so no byte code may be cached beside the generator imported from it
sys.dont_write_bytecode = True

import gen_cases as gc
import htt_model as hm
from gen_cases import Random, Stimulus, configure, silent, stream, track, write_run
from htt_model import (BETA_TOL, GAIN, OFFSET, THRESHOLD, bad_word, epoch_word, hit_word)

# the helpers of the locked generator write to its folder, so they are pointed at this one
gc.HERE = HERE
gc.output_root = HERE
gc.GENERATOR = "tests/extra/gen_extra.py"

PERIOD = 512
# the word sampled this many edges after the first low sample meets the link receiver's first
# reset cycle, in which the queue flags still hold their values from before the reset
FIRST_READ = 1
SKEW_DEPTH = hm.SKEW_DEPTH


def tracks(stim, regs, rng, cycle, count):
    for _ in range(count):
        found = track(regs, rng.between(4, 43), rng.between(100, 900), rng.below(8), range(8), rng)
        for hit in found:
            cycle = stim.place(cycle, rng.below(2), hit) + 7
    return cycle


def back_up(stim, rng, sync, waiting, full):
    # the waiting link sends its epoch word and 30 more words, which leaves its queue in reserve,
    # and a second epoch word takes the last entry. The other link sends no epoch word, so the
    # head waits until the reset
    other = 1 - waiting
    number = stim.next_epoch
    stim.next_epoch += 2
    stim.sync(sync)
    stim.put(sync + 4, waiting, epoch_word(number))
    for index, word in enumerate(silent(rng, SKEW_DEPTH - 2)):
        stim.put(sync + 5 + index, waiting, word)
    cycle = sync + 5 + SKEW_DEPTH - 2
    if full:
        stim.put(cycle, waiting, epoch_word(number + 1))
        cycle += 1
    # two hits dropped before the reset
    for index in range(2):
        stim.put(cycle + index, waiting, hit_word(index + 1, 40, 1024, 0x30))
    for index, word in enumerate(silent(rng, 20)):
        stim.put(sync + 8 + index, other, word)
    return cycle + 2, number


def reset_burst(stim, low, waiting, number, length, full, pair=2):
    # words on both links from two edges before the first low sample to four after it. A full
    # queue blocks an epoch word, and one in reserve a hit
    other = 1 - waiting
    stim.reset(low, length)
    first = low + FIRST_READ
    stim.put(low - 2, waiting, hit_word(3, 60, 1536, 0x41))
    stim.put(low - 1, waiting, hit_word(5, 70, 2048, 0x42))
    stim.put(low, waiting, hit_word(2, 80, 512, 0x43))
    stim.put(low - 1, other, hit_word(4, 50, 256, 0x44))
    # an unequal epoch word on the other link sets the wait flag for the first reset cycle, in
    # which the two epoch words form a marker, or a discard when pair is not 2
    stim.put(low, other, epoch_word(number + 7))
    stim.put(first, waiting, epoch_word(number + 2) if full else hit_word(4, 30, 2560, 0x48))
    stim.put(first, other, epoch_word(number + pair))
    stim.put(first + 1, waiting, hit_word(6, 90, 3072, 0x45))
    stim.put(first + 1, other, epoch_word(number + 3))
    stim.put(first + 2, waiting, epoch_word(number + 4))
    stim.put(first + 2, other, hit_word(1, 20, 0, 0x46))
    stim.put(first + 3, waiting, hit_word(7, 100, 3584, 0x47))
    stim.put(first + 3, other, bad_word(0x55))
    return low + max(length, hm.MIN_RESET)


def after_reset(stim, regs, rng, start, windows=2):
    # candidates and link error counts after the reset
    cycle = tracks(stim, regs, rng, start, 2)
    stim.put(cycle + 3, 0, bad_word(0x11))
    stim.put(cycle + 4, 1, bad_word(0x22))
    sync = cycle + 40
    for _ in range(windows):
        stim.boundary(sync)
        cycle = tracks(stim, regs, rng, sync + 30, 2)
        stim.put(cycle + 2, 1, bad_word(0x33))
        sync += PERIOD
    stim.boundary(sync)
    return sync + 40


def run_reset_full():
    stim = Stimulus()
    stim.power_up()
    rng = Random(211)
    regs = hm.default_registers()

    tracks(stim, regs, rng, gc.POWER_UP + 20, 2)
    stim.boundary(1000)
    tracks(stim, regs, rng, 1030, 2)

    # link 0 full, reset of the minimum length
    sync = 1000 + PERIOD
    cycle, number = back_up(stim, rng, sync, 0, full=True)
    end = reset_burst(stim, cycle + 6, 0, number, hm.MIN_RESET, True)
    cycle = after_reset(stim, regs, rng, end + 1)

    # link 1 in reserve, reset of one cycle
    cycle, number = back_up(stim, rng, cycle + 20, 1, full=False)
    end = reset_burst(stim, cycle + 6, 1, number, 1, False)
    cycle = after_reset(stim, regs, rng, end + 1)

    # link 1 full, reset of 100 cycles
    cycle, number = back_up(stim, rng, cycle + 20, 1, full=True)
    end = reset_burst(stim, cycle + 6, 1, number, 100, True, pair=9)
    cycle = after_reset(stim, regs, rng, end + 1)

    # link 0 in reserve, reset of two cycles
    cycle, number = back_up(stim, rng, cycle + 20, 0, full=False)
    end = reset_burst(stim, cycle + 6, 0, number, 2, False)
    after_reset(stim, regs, rng, end + 1, windows=1)

    def check(model):
        dropped = sorted(link for link, _ in model.skew_dropped)
        assert dropped == [0] * 6 + [1] * 6, dropped

    return write_run("reset_full", stim, check=check)


def edge_hits(rng, count):
    # high layers at the strips of either end, so that each hit leaves some banks in range for
    # only some of its four phases
    hits = []
    for _ in range(count):
        layer = rng.between(1, 7)
        strip = rng.between(0, 12) if rng.below(2) else rng.between(115, 127)
        hits.append(hit_word(layer, strip, (512 * rng.below(8) + rng.between(-40, 40)) % 4096,
                             rng.below(256)))
    return hits


def run_bank_gaps():
    stim = Stimulus()
    stim.power_up()
    rng = Random(223)
    regs = hm.default_registers()
    settings = [
        [(THRESHOLD, 1)],
        [(GAIN, 15), (THRESHOLD, 2)],
        [(OFFSET, 4096 - 300), (BETA_TOL, 600)],
        [(THRESHOLD, 0)],
        [(THRESHOLD, 7), (GAIN, 9), (OFFSET, 200)],
        [(THRESHOLD, 3), (BETA_TOL, 64), (GAIN, 4), (OFFSET, 0)],
    ]

    syncs = [1000 + PERIOD * j for j in range(len(settings) + 2)]
    cycle = gc.POWER_UP + 10
    for window, sync in enumerate(syncs):
        # a burst on both links at one word a cycle, with a track and four copies of one hit in it
        words = edge_hits(rng, 60)
        found = track(regs, rng.between(4, 43), rng.between(100, 900), rng.below(8), range(8), rng)
        for index, hit in enumerate(found):
            words.insert(8 * index + 3, hit)
        repeat = hit_word(6, 3, 1024, 0x5A)
        words[20:20] = [repeat] * 4
        _, cycle = stream(stim, cycle, words)

        # single hits that leave idle cycles between their slots
        for hit in edge_hits(rng, 12):
            cycle = stim.place(cycle + rng.between(3, 9), rng.below(2), hit)

        # hits still in the vote generator at the window change
        for index, hit in enumerate(edge_hits(rng, 6)):
            stim.put(sync - 3 + index, index & 1, hit)

        if window < len(settings):
            configure(stim, sync - 60, settings[window])
            for address, data in settings[window]:
                regs[address] = data
        stim.boundary(sync)
        cycle = sync + 8

    def check(model):
        assert len([o for o in model.outputs if o.kind == "candidate"]) > 20

    return write_run("bank_gaps", stim, check=check)


RUNS = {
    "reset_full": run_reset_full,
    "bank_gaps": run_bank_gaps,
}


def run_alone(name, build):
    stim, check = build()
    return write_run(name, stim, check=check)


# the cases that the derivative's bench takes as continuations run here alone
for name, (_, build) in gc.SEQUELS.items():
    RUNS[name] = lambda name=name, build=build: run_alone(name, build)


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=hm.REVISIONS, default="base")
    parser.add_argument("runs", nargs="*")
    options = parser.parse_args(arguments)
    gc.revision = options.revision
    for name in options.runs or RUNS:
        if name not in RUNS:
            parser.error(f"no run {name}")
        RUNS[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
