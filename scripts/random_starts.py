#!/usr/bin/env python3
"""Run the bench's reset run with the design started from random, all-ones and all-zeros states."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TEST = "reset"
START_NAMES = {"1": "all ones", "0": "all zeros"}


class CannotRun(Exception):
    pass


class Source:
    def __init__(self, name, revision, netlist=None, change=None):
        self.name = name
        self.revision = revision
        self.netlist = netlist
        self.change = change
        self.label = f"{revision} {name}"


def parse_source(text, kind):
    fields = text.split(":", 2)
    if kind == "netlist" and len(fields) != 3:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME:REVISION:NETLIST")
    if kind == "rtl" and len(fields) not in (2, 3):
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME:REVISION or NAME:REVISION:CHANGE")
    name, revision = fields[0], fields[1]
    if revision not in ("base", "respin"):
        raise argparse.ArgumentTypeError(f"'{text}': the revision is base or respin")
    if kind == "netlist":
        return Source(name, revision, netlist=fields[2])
    return Source(name, revision, change=fields[2] if len(fields) == 3 else None)


def design(path):
    return json.load(open(os.path.join(ROOT, path), encoding="utf-8"))


def patched_copy(files, patch, folder):
    shutil.rmtree(folder, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.join(folder, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(folder, name))
    result = subprocess.run(["patch", "--batch", "--forward", "--fuzz=0", "-p1", "-d", folder, "-i",
                             os.path.abspath(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{patch} does not apply to the RTL:\n{result.stdout}{result.stderr}")
    return [os.path.join(folder, name) for name in files]


def modules(path):
    text = open(path, encoding="utf-8", errors="replace").read()
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.M))


def replaced(files, source):
    """The design files with the one that declares the source's module swapped for it."""
    if not os.path.isfile(source):
        raise CannotRun(f"{source} is missing")
    wanted = modules(source)
    paths = [os.path.join(ROOT, name) for name in files]
    matches = [path for path in paths if os.path.isfile(path) and modules(path) & wanted]
    if len(matches) != 1:
        raise CannotRun(f"{source} declares {', '.join(sorted(wanted)) or 'no module'}, "
                        f"which {len(matches)} design files declare, 1 expected")
    return [os.path.abspath(source) if path == matches[0] else path for path in paths]


def file_list(source, setup, models, work):
    """Write the file list of one source and return its path."""
    folder = os.path.join(work, source.label.replace(" ", "_"))
    os.makedirs(folder, exist_ok=True)
    if source.netlist:
        design_files = [os.path.abspath(source.netlist)]
    elif source.change and source.change.endswith((".sv", ".v")):
        design_files = replaced(setup["files"], source.change)
    elif source.change:
        design_files = patched_copy(setup["files"], source.change, os.path.join(folder, "rtl_patched"))
    else:
        design_files = [os.path.join(ROOT, name) for name in setup["files"]]
    bench = [os.path.join(ROOT, name) for name in setup["bench"]["files"]]
    paths = bench + design_files + [os.path.abspath(model) for model in models]
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        handle.write("".join(path + "\n" for path in paths))
    return files


def seed_of(start):
    match = re.fullmatch(r"random:(\d+)", start)
    return int(match.group(1)) if match else 1


def start_name(start):
    return START_NAMES.get(start, start)


# one run

class Run:
    def __init__(self, source, start):
        self.source = source
        self.start = start
        self.seconds = 0.0
        self.verdict = "CANNOT RUN"
        self.reason = ""
        self.log = ""


def judge(run, returncode, lines):
    """Pass only on BENCH PASS as the last line, with no failure printed and exit code 0."""
    printed = [line.rstrip() for line in lines if line.strip()]
    failures = [line for line in printed
                if line.startswith("BENCH FAIL") or re.match(r"(ERROR|FATAL)\b", line)
                or re.search(r"assertion\b.*\bfail", line, re.I)]
    bench_words = [line for line in printed if re.match(r"BENCH (PASS|FAIL)", line)]
    if not failures and not bench_words:
        run.verdict = "CANNOT RUN"
        last = printed[-1] if printed else "nothing printed"
        run.reason = f"exit code {returncode}, no verdict of the bench ({last})"
    elif failures:
        run.verdict = "FAIL"
        run.reason = failures[0]
    elif printed[-1] != "BENCH PASS":
        run.verdict = "FAIL"
        run.reason = f"last line is '{printed[-1]}'"
    elif returncode != 0:
        run.verdict = "FAIL"
        run.reason = f"exit code {returncode}"
    else:
        run.verdict = "PASS"


def simulate(run, command, timeout, live):
    folder = os.path.join(os.path.dirname(command.files), run.start.replace(":", "_"))
    os.makedirs(folder, exist_ok=True)
    run.log = os.path.join(folder, "simulation.log")
    with open(os.path.join(folder, "command.txt"), "w") as handle:
        handle.write(shlex.join(command.words) + "\n")
    started = time.time()
    try:
        with open(run.log, "w") as handle:
            process = subprocess.Popen(command.words, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                       start_new_session=True)
    except OSError as error:
        run.reason = f"the simulator did not start: {error}"
        return run
    live.add(process)

    # the process group goes as a whole, so that a time-out leaves nothing running
    try:
        returncode = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        run.reason = f"no end within {timeout} s"
        return run
    finally:
        live.discard(process)
        run.seconds = time.time() - started
    if returncode < 0:
        run.reason = f"the simulator died of signal {-returncode}"
        return run
    judge(run, returncode, open(run.log, errors="replace").read().splitlines())
    return run


class Command:
    def __init__(self, files, words):
        self.files = files
        self.words = words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", action="append", default=[], type=lambda text: parse_source(text, "rtl"),
                        metavar="NAME:REVISION[:CHANGE]",
                        help="the RTL of the design file, changed by a patch on a copy or by a source (.sv) "
                             "that stands in for the design file of its module")
    parser.add_argument("--netlist", action="append", default=[], type=lambda text: parse_source(text, "netlist"),
                        metavar="NAME:REVISION:NETLIST")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL, the top and the bench")
    parser.add_argument("--model", action="append", default=[], help="cell or SRAM model")
    parser.add_argument("--rtl-simulator", required=True,
                        help="simulation command for the RTL, with {files}, {top}, {design}, {start} and {seed} filled in")
    parser.add_argument("--gate-simulator", required=True, help="the same for a netlist")
    parser.add_argument("--start", action="append", required=True,
                        help="start state of the design: random:SEED, 1 or 0")
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation may take")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "dft", "random_starts"))
    args = parser.parse_args()

    sources = args.rtl + args.netlist
    if not sources:
        parser.error("no source given")
    for start in args.start:
        if not re.fullmatch(r"random:\d+|0|1", start):
            parser.error(f"start '{start}' is not random:SEED, 1 or 0")
    labels = [source.label for source in sources]
    if len(set(labels)) != len(labels):
        parser.error("two sources have the same name and revision")

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    setup = design(args.design)
    runs = []
    commands = {}
    missing = []
    for source in sources:
        try:
            files = file_list(source, setup, args.model, work)
        except CannotRun as error:
            missing.append(f"{source.label}: {error}")
            print(f"random_starts: cannot run {missing[-1]}", flush=True)
            continue
        template = args.gate_simulator if source.netlist else args.rtl_simulator
        for start in args.start:
            words = [word.format(files=files, top=setup["bench"]["top"], design=setup["top"], start=start,
                                 seed=seed_of(start)) for word in shlex.split(template)]
            words += [f"+test={TEST}", f"+revision={source.revision}"]
            run = Run(source, start)
            commands[run] = Command(files, words)
            runs.append(run)

    # netlists first, since they take the longest
    runs.sort(key=lambda run: run.source.netlist is None)
    print(f"random_starts: {len(runs)} runs of +test={TEST} on {len(sources) - len(missing)} sources, "
          f"{args.jobs} side by side ({work})", flush=True)
    print(f"{'source':<16} {'start':<10} {'seconds':>8}  verdict", flush=True)
    live = set()
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs))
    futures = [pool.submit(simulate, run, commands[run], args.timeout, live) for run in runs]
    try:
        for future in concurrent.futures.as_completed(futures):
            run = future.result()
            reason = f"  {run.reason}" if run.reason else ""
            print(f"{run.source.label:<16} {start_name(run.start):<10} {run.seconds:8.1f}  {run.verdict}{reason}",
                  flush=True)
    except KeyboardInterrupt:
        pool.shutdown(wait=False, cancel_futures=True)
        for process in list(live):
            os.killpg(process.pid, signal.SIGKILL)
        raise
    pool.shutdown()

    # summary
    failed = [run for run in runs if run.verdict == "FAIL"]
    broken = [run for run in runs if run.verdict == "CANNOT RUN"]
    passed = len(runs) - len(failed) - len(broken)
    print(f"random_starts: {passed} of {len(runs)} runs passed, {len(failed)} failed, {len(broken)} could not run")
    for line in missing:
        print(f"random_starts: cannot run {line}")
    for run in failed + broken:
        print(f"random_starts: {run.verdict} {run.source.label} from {start_name(run.start)}: {run.reason} ({run.log})")
    if missing or broken:
        return 2
    if failed:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
