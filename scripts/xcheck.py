#!/usr/bin/env python3
"""Four-state run from an unknown start through the minimum reset and a little link traffic."""

import argparse
import json
import os
import re
import shlex
import signal
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "xcheck_tb.sv")
BENCH_TOP = "xcheck_tb"


class CannotRun(Exception):
    pass


def design_files():
    design = json.load(open(os.path.join(ROOT, "design.json"), encoding="utf-8"))
    return design["files"]


def patched_copy(files, patch, work):
    """The RTL copied into the work folder with the patch applied there."""
    source = os.path.join(work, "rtl_patched")
    shutil.rmtree(source, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.join(source, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(source, name))
    result = subprocess.run(["patch", "--batch", "--forward", "-p1", "-d", source, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{patch} does not apply to the RTL:\n{result.stdout}{result.stderr}")
    return [os.path.join(source, name) for name in files]


def run(command, log, timeout, work):
    """The simulation in a process group of its own, so that a time-out ends every process it started."""
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work, start_new_session=True)
    except OSError as error:
        raise CannotRun(f"the simulator did not start: {error}")
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CannotRun(f"the simulation ran out of its {timeout} s, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", help="simulate this netlist instead of the RTL of design.json")
    source.add_argument("--patch", help="simulate the RTL with this patch applied to a copy")
    parser.add_argument("--model", action="append", default=[], help="cell or SRAM model")
    parser.add_argument("--simulator", required=True, help="simulation command, with {files}, {top} and {seed} filled in")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "dft", "xcheck"), help="folder for generated files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulation may take")
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "simulation.log")
    try:
        if args.netlist:
            sources = [os.path.abspath(args.netlist)]
            what = args.netlist
        elif args.patch:
            sources = patched_copy(design_files(), args.patch, work)
            what = f"RTL with {args.patch}"
        else:
            sources = [os.path.join(ROOT, name) for name in design_files()]
            what = "RTL"
        for path in [BENCH] + sources + args.model:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")

        files = os.path.join(work, "files.f")
        with open(files, "w") as handle:
            for path in [BENCH] + sources + [os.path.abspath(model) for model in args.model]:
                handle.write(path + "\n")
        command = [word.format(files=files, top=BENCH_TOP, seed=args.seed) for word in shlex.split(args.simulator)]
        started = time.time()
        returncode = run(command, log, args.timeout, work)
        seconds = time.time() - started
    except CannotRun as error:
        print(f"xcheck: cannot run: {error}")
        return 2

    lines = open(log, errors="replace").read().splitlines()
    verdicts = [line for line in lines if re.match(r"XCHECK (PASS|FAIL)", line)]
    findings = [line for line in lines if line.startswith("XCHECK ERROR")]
    print(f"xcheck: {what}, simulated in {seconds:.1f} s ({log})")
    for line in findings + verdicts:
        print(f"  {line}")
    if not verdicts:
        print(f"xcheck: cannot run: the simulation exited with {returncode} and gave no verdict, see {log}")
        for line in lines[-5:]:
            print(f"  {line}")
        return 2
    if verdicts[-1].startswith("XCHECK FAIL"):
        print("xcheck: FAILED")
        return 1

    # an assertion of the design that fires fails the run too
    if returncode != 0:
        raised = [line.strip() for line in lines if re.search(r"\berror\b", line, re.I)]
        print(f"xcheck: FAILED, the simulation raised {len(raised)} errors and exited with {returncode}, see {log}")
        for line in raised[:5]:
            print(f"  {line}")
        return 1
    print("xcheck: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
