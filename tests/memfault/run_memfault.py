#!/usr/bin/env python3
"""Run the memory test of both products with one faulty macro model at a time."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
MODEL = os.path.join(HERE, "memfault_sram.sv")
COLUMNS = ["level", "case", "macro", "fault", "expect"]

# top, design description, defines and bank count of each level
LEVELS = {
    "model": ("memfault_sram_tb", None, [], None),
    "htt": ("memfault_tb", "design.json", [], 12),
    "htt8": ("memfault_tb", "design8.json", ["`define MEMFAULT_EIGHT_BANKS"], 8),
}
BENCHES = {"memfault_sram_tb": "memfault_sram_tb.sv", "memfault_tb": "memfault_tb.sv"}
PASSES = {"memfault_sram_tb": "MODEL PASS", "memfault_tb": "MEMFAULT PASS"}
REFERENCE = "free"


class CannotRun(Exception):
    pass


class Case:
    def __init__(self, fields, line):
        self.level, self.name, self.macro, self.fault, self.expect = fields
        self.label = f"{self.level} {self.name}"
        if self.level not in LEVELS:
            raise CannotRun(f"line {line}: unknown level {self.level}")
        self.plusargs = []
        if self.macro != "-":
            self.plusargs.append(f"+memfault_path={self.macro}")
        if self.fault != "-":
            kind, *settings = self.fault.split(",")
            self.plusargs.append(f"+memfault={kind}")
            self.plusargs += [f"+memfault_{setting}" for setting in settings]
        if self.expect != "-":
            for setting in self.expect.split(","):
                name = setting.split("=")[0]
                self.plusargs.append(f"+{setting}" if name in ("options", "burst") else f"+expect_{setting}")
        self.verdict = None
        self.reason = ""
        self.summary = ""
        self.signature = None
        self.reference = None
        self.seconds = 0.0


def operations(banks):
    """Operation words of the memory test in the order the sequencer issues them."""
    elements = [(False, "w0"), (False, "r0 w1"), (False, "r1 w0"), (True, "r0 w1"), (True, "r1 w0"), (False, "r0")]
    for checkerboard in (1, 0):
        for descending, steps in elements:
            for address in (range(511, -1, -1) if descending else range(512)):
                for step in steps.split():
                    yield 0x8000 | (step[0] == "w") << 13 | int(step[1]) << 12 | checkerboard << 11 | address

    # hit buffer loads: one word alone, then two words and one word a cycle in turn
    for first in (0, 1024):
        yield 0x4000 | (first - 1) % 2048
        word, two = first, True
        while word < first + 1024:
            pair = two and word + 1 < first + 1024
            yield 0x4000 | pair << 13 | word
            word += 2 if pair else 1
            two = not two

    words = 256 if banks == 12 else 512
    for _ in range(8):
        yield from (0xE000 | address for address in range(words))
    if banks == 8:
        yield from (0xD000 | address for address in range(256))
        yield from (0xE000 | address for address in range(512))


def signature(banks):
    value = 0xFFFF
    for word in operations(banks):
        value = ((value << 1) & 0xFFFF) ^ (0x1021 if value & 0x8000 else 0) ^ word
    return f"{value:04x}"


def read_cases(path):
    cases = []
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != COLUMNS:
        raise CannotRun(f"{path}: the first line must name the columns {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(COLUMNS):
            raise CannotRun(f"{path}, line {number}: {len(fields)} columns, {len(COLUMNS)} expected")
        cases.append(Case(fields, number))
    labels = [case.label for case in cases]
    if len(set(labels)) != len(labels):
        raise CannotRun(f"{path}: a case is listed twice")
    return cases


def file_list(level, work, source, models):
    top, description, defines, _ = LEVELS[level]
    folder = os.path.join(work, level)
    os.makedirs(folder, exist_ok=True)
    files = []
    if defines:
        files.append(os.path.join(folder, "defines.sv"))
        with open(files[-1], "w") as handle:
            handle.write("".join(line + "\n" for line in defines))
    files.append(MODEL)
    if description:
        files += models
        path = os.path.join(source, description)
        try:
            rtl = json.load(open(path, encoding="utf-8"))["files"]
        except (OSError, ValueError, KeyError) as error:
            raise CannotRun(f"{path}: {error}")
        files += [os.path.join(source, name) for name in rtl]
    files.append(os.path.join(HERE, BENCHES[top]))
    for name in files:
        if not os.path.isfile(name):
            raise CannotRun(f"{name} is missing")
    listing = os.path.join(folder, "files.f")
    with open(listing, "w") as handle:
        handle.write("".join(name + "\n" for name in files))
    return listing


def simulate(case, template, listing, work, timeout):
    top = LEVELS[case.level][0]
    command = [word.format(files=listing, top=top, seed=1) for word in shlex.split(template)] + case.plusargs
    if case.reference:
        command.append(f"+expect_signature={case.reference}")
    log = os.path.join(work, case.level, case.name + ".log")
    with open(log + ".command", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    started = time.time()
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                       start_new_session=True)
    except OSError as error:
        case.verdict, case.reason = "FAIL", f"the simulator did not start: {error}"
        return
    try:
        returncode = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        returncode = None
    case.seconds = time.time() - started

    text = open(log, errors="replace").read()
    results = re.findall(r"^result: (.*)$", text, re.M)
    match = re.search(r"signature ([0-9a-f]{4})", text)
    if match and case.level != "model":
        case.signature = match.group(1)
    found = re.search(r"^memfault: .*(?:March|functional phase).*$", text, re.M)
    case.summary = "; ".join(results[:1] + ([found.group(0).split(", ", 1)[-1]] if found else []))
    errors = re.findall(r"^ERROR .*$", text, re.M) or text.strip().splitlines()[-1:]
    if returncode is None:
        case.verdict, case.reason = "FAIL", f"no end within {timeout} s"
    elif returncode != 0 or PASSES[top] not in text:
        case.verdict = "FAIL"
        case.reason = f"exit code {returncode}, " + (errors[0] if errors else "no output")
    else:
        case.verdict = "PASS"
    if case.verdict == "FAIL":
        case.reason += f" ({log})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(HERE, "cases.txt"), help="table of cases")
    parser.add_argument("--simulator", required=True,
                        help="simulation command, with {files}, {top} and {seed} filled in")
    parser.add_argument("--model", action="append", default=[], help="the kit's cell models that the RTL needs")
    parser.add_argument("--source", default=ROOT, help="folder with the design descriptions and the RTL")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "memfault"))
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a simulation may take")
    args = parser.parse_args()

    started = time.time()
    work = os.path.abspath(args.work)
    try:
        cases = read_cases(args.cases)
        listings = {level: file_list(level, work, os.path.abspath(args.source), args.model)
                    for level in sorted({case.level for case in cases})}
    except CannotRun as error:
        print(f"memfault: cannot run: {error}")
        return 2

    # The fault-free run of each level goes first, because every other case
    # of the level compares its signature with that run's.
    references = {case.level: case for case in cases if case.name == REFERENCE and case.level != "model"}
    for level, reference in references.items():
        reference.reference = signature(LEVELS[level][3])
    first = [case for case in cases if case.level == "model" or case in references.values()]
    later = [case for case in cases if case not in first]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        def run(case):
            simulate(case, args.simulator, listings[case.level], work, args.timeout)

        list(pool.map(run, first))
        for case in later:
            reference = references.get(case.level)
            if reference and reference.verdict == "PASS" and reference.signature:
                case.reference = reference.signature
            else:
                case.verdict = "FAIL"
                case.reason = f"no signature from a passing {case.level} {REFERENCE} run"
        list(pool.map(run, [case for case in later if case.reference]))

    failed = 0
    for case in cases:
        failed += case.verdict != "PASS"
        line = f"{case.verdict} {case.label} ({case.seconds:.0f} s)"
        if case.summary:
            line += f": {case.summary}"
        print(line)
        if case.reason:
            print(f"  {case.reason}")
    print(f"memfault: {len(cases) - failed} of {len(cases)} cases pass, {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
