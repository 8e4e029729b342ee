#!/usr/bin/env python3
"""Run the reset control alone from every start state of its sequence registers through a minimum reset."""

import argparse
import collections
import os
import re
import shlex
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "reset_ctrl", "reset_starts_tb.sv")
BENCH_TOP = "reset_starts_tb"
REGISTERS = ["rst_low", "rst_low_last", "ended", "swept", "step"]
COPIES = ["rst_link", "rst_ring", "rst_vote", "rst_peak"]
TEST_COPIES = ["rst_config", "rst_test"]
HEX = set("0123456789abcdef")

# bank depth by bank count, as the design sizes its macros
ADDRESS_BITS = {12: 8, 8: 9}

# a slot on the vote bus in cycle v enters the read stage at edge v + 1,
# the update stage at v + 2 and is written to the macro at v + 3
BUS_TO_WRITE = 3


class Sequence:
    """The reset sequence and the record's layout at one bank count."""

    def __init__(self, banks, copies):
        self.banks = banks
        self.copies = copies
        self.address_bits = ADDRESS_BITS[banks]
        self.words = 1 << self.address_bits
        self.step_bits = self.address_bits + 1
        # rst_bank and sweep_addr each fill whole hex digits of the recorded word
        self.address_digits = (self.address_bits + 3) // 4
        self.bank_shift = 4 * self.address_digits

        # cycle n is the clock period after edge n; edges 1 to low_samples
        # sample rst_n low, 272 of them with 12 banks
        self.low_samples = self.words + 16
        self.held_from = 2
        self.leave = self.low_samples + 2

        # rec_ready is high at the edge at which rst_vote clears, so the record
        # taken at the first high sample enters the vote generator at edge
        # leave + 1, its first vote is loaded into the vote bus at edge
        # leave + 2 and reads its word at the edge after
        self.first_read = self.leave + 3
        # Twelve banks forward a slot written at the edge at which a vote
        # reads its word, so a clear slot may be written up to the first
        # read. Eight banks have no forwarding, so it must be written before.
        self.last_write = self.first_read if banks == 12 else self.first_read - 1


class CannotRun(Exception):
    pass


def unknown_field(word, sequence):
    """Name of the first output with an unknown bit in a recorded word."""
    bits = []
    for digit in reversed(word):
        known = digit in HEX
        bits += [known] * 4
    fields = [(name, [31 - k]) for k, name in enumerate(sequence.copies)]
    fields += [("rst_pipe", [25]), ("sweep_valid", [24]),
               ("rst_bank", range(sequence.bank_shift, sequence.bank_shift + sequence.banks)),
               ("sweep_addr", range(sequence.address_bits))]
    for name, positions in fields:
        if not all(bits[position] for position in positions):
            return name
    return "an unused bit"


def start_state(index, registers, sequence):
    state = {"step": index & ((1 << sequence.step_bits) - 1)}
    flags = [name for name in reversed(registers) if name != "step"]
    for k, name in enumerate(flags):
        state[name] = (index >> (sequence.step_bits + k)) & 1
    return " ".join(f"{name}={state[name]}" for name in registers)


def judge(words, sequence):
    """Return what the outputs miss, or None when they meet the reset sequence's requirement.

    words[n] is the recorded word of cycle n; cycle 0, the power-up state, is not recorded."""
    banks = sequence.banks
    held_from, leave, first_read = sequence.held_from, sequence.leave, sequence.first_read
    last = len(words) - 1
    for cycle in range(1, last + 1):
        if not HEX.issuperset(words[cycle]):
            name = unknown_field(words[cycle], sequence)
            # the address is read only with sweep_valid
            if name == "sweep_addr" and (int(words[cycle][1], 16) & 1) == 0:
                words[cycle] = words[cycle][:-sequence.address_digits] + "0" * sequence.address_digits
            else:
                return "unknown", f"{name} is unknown in cycle {cycle}"
    values = [None] + [int(word, 16) for word in words[1:]]
    count = len(sequence.copies)
    all_set = (1 << count) - 1
    copies = [None] + [value >> (32 - count) for value in values[1:]]
    rst_vote = [None] + [(value >> 29) & 1 for value in values[1:]]
    rst_pipe = [None] + [(value >> 25) & 1 for value in values[1:]]
    sweep_valid = [None] + [(value >> 24) & 1 for value in values[1:]]
    rst_bank = [None] + [(value >> sequence.bank_shift) & ((1 << banks) - 1) for value in values[1:]]
    sweep_addr = [None] + [value & (sequence.words - 1) for value in values[1:]]

    # units held through the reset and released at its end
    for cycle in range(held_from, last + 1):
        wanted = all_set if cycle < leave else 0
        if copies[cycle] != wanted:
            name = next(name for k, name in enumerate(sequence.copies)
                        if (copies[cycle] >> (count - 1 - k)) & 1 != (wanted & 1))
            state = "clear" if wanted else "set"
            return "held", f"{name} is {state} in cycle {cycle}, held from {held_from} to {leave - 1} expected"

    # neither clear slots nor pipeline resets while the vote generator runs
    for cycle in range(1, last + 1):
        if rst_vote[cycle] == 0 and (rst_pipe[cycle] or sweep_valid[cycle] or rst_bank[cycle]):
            return "quiet", f"clear slot or pipeline reset in cycle {cycle} with rst_vote clear"

    # Every clear slot, a repeat's that only rewrites a clear word included,
    # is written by the last edge that the first vote's read allows, so that
    # no slot in flight meets that vote's word without forwarding.
    for cycle in range(1, last + 1):
        edge = cycle + 1 + BUS_TO_WRITE
        if sweep_valid[cycle] and edge > sequence.last_write:
            forwarded = ", and a write at that edge is not forwarded" if sequence.last_write < first_read else ""
            return "late", (f"the slot sent in cycle {cycle} is written at edge {edge}, votes read from edge "
                            f"{first_read}{forwarded}")

    # Votes that the vote generator may put on the bus until rst_vote has
    # reset it. Cycle 0 is the power-up state, so the bus and the read and
    # update stages may hold a vote there (bus cycles 0, -1 and -2).
    voting = [0, -1, -2]
    for cycle in range(0, last):
        if rst_pipe[cycle] != 1 and sweep_valid[cycle] != 1:
            voting.append(cycle + 1)
        if rst_vote[cycle] == 1:
            break

    slots = collections.defaultdict(list)
    for cycle in range(1, last + 1):
        if sweep_valid[cycle]:
            slots[sweep_addr[cycle]].append(cycle)

    # the vote bus takes its reset from rst_pipe, each bank pipeline from its own bit of rst_bank
    columns = collections.defaultdict(list)
    for bank in range(banks):
        column = tuple([None] + [(value >> bank) & 1 for value in rst_bank[1:]] + [None, None])
        columns[column].append(bank)

    def fault(cycle, column, stale):
        dropped = [c for c, reset in ((cycle, rst_pipe[cycle]), (cycle + 1, column[cycle + 1]),
                                      (cycle + 2, column[cycle + 2])) if reset != 0]
        edge = cycle + 1 + BUS_TO_WRITE
        if dropped:
            return f"the slot sent in cycle {cycle} is dropped by the pipeline reset of cycle {dropped[0]}"
        if cycle + 1 <= stale:
            return f"the slot sent in cycle {cycle} is ahead of a stale vote on the bus in cycle {stale}"
        if edge > sequence.last_write:
            forwarded = " and a write at that edge is not forwarded" if sequence.last_write < first_read else ""
            return (f"the slot sent in cycle {cycle} is written at edge {edge}, votes read from edge {first_read}"
                    f"{forwarded}")
        return None

    for column, members in columns.items():
        stale = max(bus for bus in voting if bus < 0 or (column[bus] != 1 and column[bus + 1] != 1))
        for word in range(sequence.words):
            faults = []
            for cycle in slots.get(word, []):
                found = fault(cycle, column, stale)
                if found is None:
                    break
                faults.append(found)
            else:
                where = f"word {word} of bank {members[0]}"
                if len(members) > 1:
                    where += f" and {len(members) - 1} more banks"
                if not faults:
                    return "no slot", f"{where} gets no clear slot"
                return "slot lost", f"{where} is not cleared: " + "; ".join(faults)
    return None


def read_record(path, count, sequence):
    try:
        handle = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise CannotRun(f"no record: {error}")
    with handle:
        header = handle.readline().split()
        if len(header) != 8 or header[0::2] != ["starts", "cycles", "banks", "words"]:
            raise CannotRun(f"{path}: the first line is not the bench's header")
        starts, length, width, depth = (int(number) for number in header[1::2])
        if starts != count or width != sequence.banks or depth != sequence.words:
            raise CannotRun(f"{path}: {starts} starts of {width} banks of {depth} words recorded, "
                            f"{count} of {sequence.banks} banks of {sequence.words} words expected")
        if length < sequence.first_read:
            raise CannotRun(f"{path}: {length} cycles recorded, at least {sequence.first_read} needed")
        ended = False
        expected = 0
        for expected, line in enumerate(handle):
            words = line.split()
            if words == ["end"]:
                ended = True
                break
            if not words or words[0] != str(expected) or len(words) != length + 1:
                raise CannotRun(f"{path}: line of start {expected} is cut short or out of order")
            yield expected, [None] + words[1:]
        if not ended or expected != count:
            raise CannotRun(f"{path}: the record ends before its last start")


def simulate(command, log, timeout):
    """Run the bench and return its exit code."""
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                       start_new_session=True)
    except OSError as error:
        raise CannotRun(f"the simulator did not start: {error}")
    try:
        returncode = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CannotRun(f"no end within {timeout} s, see {log}")
    if returncode < 0:
        raise CannotRun(f"the simulator died of signal {-returncode}, see {log}")
    return returncode


def first_error(log):
    """The first error or failed assertion in the log, and the start under way then."""
    start = None
    for line in open(log, errors="replace"):
        line = line.rstrip()
        match = re.fullmatch(r"start (\d+)", line)
        if match:
            start = int(match.group(1))
        elif re.match(r"(ERROR|FATAL)\b", line) or re.search(r"assertion\b.*\bfail", line, re.I):
            return start, line
    return start, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default=os.path.join(ROOT, "rtl", "htt_reset_ctrl.sv"),
                        help="the reset control's RTL")
    parser.add_argument("--registers", default=",".join(REGISTERS),
                        help="its sequence registers, of " + ", ".join(REGISTERS) + " (swept may be left out)")
    parser.add_argument("--banks", type=int, default=12, choices=sorted(ADDRESS_BITS),
                        help="the design's bank count, which sets the sweep and the minimum reset")
    parser.add_argument("--simulator", required=True,
                        help="simulation command, with {files}, {top} and {seed} filled in")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "dft", "reset_starts"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds the simulation may take")
    args = parser.parse_args()

    registers = args.registers.split(",")
    if sorted(registers) not in (sorted(REGISTERS), sorted(name for name in REGISTERS if name != "swept")):
        parser.error(f"--registers must name {', '.join(REGISTERS)}, with or without swept")
    registers = [name for name in REGISTERS if name in registers]
    source = open(args.source, errors="replace").read() if os.path.isfile(args.source) else ""
    memory_test = re.search(r"\btest_restart\b", source) is not None
    sequence = Sequence(args.banks, COPIES + TEST_COPIES if memory_test else COPIES)
    count = 1 << (sequence.step_bits + len(registers) - 1)

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    record = os.path.join(work, "record.txt")
    log = os.path.join(work, "simulation.log")
    started = time.time()
    try:
        for path in (BENCH, args.source):
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        if os.path.exists(record):
            os.remove(record)

        # the bench leaves swept and the memory test's ports alone where the control has none
        defines = os.path.join(work, "registers.sv")
        with open(defines, "w") as handle:
            handle.write(f"`define RESET_BANKS {args.banks}\n")
            handle.write("" if "swept" in registers else "`define WITHOUT_SWEPT\n")
            handle.write("`define WITH_MEMORY_TEST\n" if memory_test else "")
        files = os.path.join(work, "files.f")
        with open(files, "w") as handle:
            handle.write("".join(path + "\n" for path in (defines, BENCH, os.path.abspath(args.source))))
        command = [word.format(files=files, top=BENCH_TOP, seed=1) for word in shlex.split(args.simulator)]
        command.append(f"+record={record}")
        with open(os.path.join(work, "command.txt"), "w") as handle:
            handle.write(shlex.join(command) + "\n")
        print(f"reset_starts: {count} start states of {', '.join(registers)} in {args.source}, {args.banks} banks of "
              f"{sequence.words} words, rst_n low for {sequence.low_samples} samples", flush=True)
        returncode = simulate(command, log, args.timeout)
        simulated = time.time() - started

        # a complete record is judged even when an assertion failed
        failures = []
        kinds = collections.Counter()
        try:
            for index, words in read_record(record, count, sequence):
                verdict = judge(words, sequence)
                if verdict:
                    kinds[verdict[0]] += 1
                    failures.append((index, verdict[1]))
        except CannotRun:
            if returncode != 0:
                raise CannotRun(f"the simulator exited with {returncode} before the record was complete, see {log}")
            raise
    except CannotRun as error:
        print(f"reset_starts: cannot run: {error}")
        return 2

    seconds = time.time() - started
    print(f"reset_starts: {count - len(failures)} of {count} start states pass, {len(failures)} fail "
          f"({simulated:.1f} s simulation, {seconds:.1f} s in all)")
    for kind, number in kinds.most_common():
        print(f"reset_starts: {number} fail on {kind}")
    if failures:
        index, reason = failures[0]
        print(f"FAIL start {start_state(index, registers, sequence)}: {reason}")
    if returncode != 0:
        index, line = first_error(log)
        where = f"start {start_state(index, registers, sequence)}" if index is not None else "simulation"
        print(f"FAIL {where}: exit code {returncode}, {line or 'no error printed'} ({log})")
    if failures or returncode != 0:
        return 1
    print("reset_starts: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
