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
RESET_CONTROL = "u_reset_ctrl"

# bank depth by bank count, as the design sizes its macros; the reset
# sequence sweeps every word and adds 16 steps
ADDRESS_BITS = {12: 8, 8: 9}


class CannotRun(Exception):
    pass


def design_files(path):
    design = json.load(open(os.path.join(ROOT, path), encoding="utf-8"))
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


def sequence_flops(netlist, control, step_bits):
    """Instances of the reset control's sequence registers, found by name among the netlist's flip-flops."""
    text = open(netlist, encoding="utf-8", errors="replace").read()
    instance = re.compile(r"^\s*\w+\s+\\?(" + re.escape(control) + r"\.\S+)\s*\(", re.M)
    register = re.compile(re.escape(control) + r"\.(rst_low_last|rst_low|ended|swept|step)(?:_reg)?(\[\d+\])?(?=$|[^\w\[])")
    names = ["rst_low", "rst_low_last", "ended", "swept"] + [f"step[{bit}]" for bit in range(step_bits)]
    found = {name: [] for name in names}
    for match in instance.finditer(text):
        name = register.match(match.group(1))
        key = name.group(1) + (name.group(2) or "") if name else None
        if key not in found:
            continue
        # a flip-flop has a clock and a data pin, which a tie cell named after it has not
        pins = text[match.end():text.find(";", match.end())]
        if re.search(r"\.CLK\s*\(", pins) and re.search(r"\.D\s*\(", pins):
            found[key].append(match.group(1))
    missing = [control + "." + name for name, instances in found.items() if not instances]
    if missing:
        raise CannotRun(f"{netlist} has no flip-flop for {', '.join(missing)}")
    return [name for instances in found.values() for name in instances]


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
    source.add_argument("--netlist", help="simulate this netlist instead of the RTL of the design file")
    source.add_argument("--patch", help="simulate the RTL with this patch applied to a copy")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    parser.add_argument("--top", default="htt", help="the design's top module")
    parser.add_argument("--block", default="",
                        help="hierarchical name of the block below the top, where a wrapper holds it")
    parser.add_argument("--banks", type=int, default=12, choices=sorted(ADDRESS_BITS),
                        help="the design's bank count, which sets the minimum reset")
    parser.add_argument("--model", action="append", default=[], help="cell or SRAM model")
    parser.add_argument("--simulator", required=True, help="simulation command, with {files}, {top} and {seed} filled in")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "dft", "xcheck"), help="folder for generated files")
    parser.add_argument("--sequence-start", metavar="OPTIONS",
                        help="simulator options that start the reset control's sequence registers from random binary "
                             "values, with {seed} filled in")
    parser.add_argument("--sequence-scope", metavar="OPTION",
                        help="simulator option naming one of those registers, or the reset control in the RTL, "
                             "with {scope} filled in")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulation may take")
    args = parser.parse_args()
    if bool(args.sequence_start) != bool(args.sequence_scope):
        parser.error("--sequence-start and --sequence-scope go together")

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "simulation.log")
    try:
        if args.netlist:
            sources = [os.path.abspath(args.netlist)]
            what = args.netlist
        elif args.patch:
            sources = patched_copy(design_files(args.design), args.patch, work)
            what = f"RTL with {args.patch}"
        else:
            sources = [os.path.join(ROOT, name) for name in design_files(args.design)]
            what = "RTL"
        for path in [BENCH] + sources + args.model:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")

        # the minimum reset runs the whole sequence, 272 cycles with 12 banks
        address_bits = ADDRESS_BITS[args.banks]
        reset_cycles = (1 << address_bits) + 16
        defines = os.path.join(work, "defines.sv")
        with open(defines, "w") as handle:
            handle.write(f"`define DESIGN_TOP {args.top}\n`define RESET_CYCLES {reset_cycles}\n")
        files = os.path.join(work, "files.f")
        with open(files, "w") as handle:
            for path in [defines, BENCH] + sources + [os.path.abspath(model) for model in args.model]:
                handle.write(path + "\n")
        command = [word.format(files=files, top=BENCH_TOP, seed=args.seed) for word in shlex.split(args.simulator)]

        # With rst_n low from the first edge, the reset control's counters
        # never become known from an unknown start, because their only input
        # is constant. Those registers alone start from random binary values.
        if args.sequence_start:
            control = f"{args.block}.{RESET_CONTROL}" if args.block else RESET_CONTROL
            scopes = sequence_flops(args.netlist, control, address_bits + 1) if args.netlist else [control]
            command += [word.format(seed=args.seed) for word in shlex.split(args.sequence_start)]
            for scope in scopes:
                command += [word.format(scope=f"{BENCH_TOP}.dut.{scope}") for word in shlex.split(args.sequence_scope)]
            held = f"{len(scopes)} sequence flip-flops" if args.netlist else "the reset control"
            what += f", {held} from a random binary start (seed {args.seed})"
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
