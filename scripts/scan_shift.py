#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and shift patterns through every one at gate level."""

import argparse
import math
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
BENCH_TOP = "scan_shift_tb"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"


class CannotRun(Exception):
    pass


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


# cell models

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.repeats = None
        self.constant = None
        self.conjunction = None


def read_models(paths):
    masters = {}
    for path in paths:
        text = strip_comments(open(path, encoding="utf-8", errors="replace").read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            master = Master(match.group(1))
            body = match.group(3)
            for direction, names in re.findall(r"\b(input|output|inout)\b\s*(?:\[[^\]]*\]\s*)?([^;]*);", body):
                for name in re.split(r"[\s,]+", names.strip()):
                    if re.fullmatch(r"[A-Za-z_]\w*", name):
                        (master.outputs if direction == "output" else master.inputs).add(name)
            gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|ihp_\w+)\b\s*(?:#\s*\S+\s*)?\(([^;]*)\)\s*;", body, re.M)
            if len(gates) == 1 and gates[0][0] in ("buf", "not"):
                terms = [term.strip() for term in gates[0][1].split(",")]
                if len(master.outputs) == 1 and terms[0] in master.outputs:
                    if len(master.inputs) == 1 and terms[1:] == list(master.inputs):
                        master.repeats = (terms[1], terms[0], gates[0][0] == "not")
                    elif not master.inputs and terms[1] in ("1'b0", "1'b1"):
                        master.constant = (terms[0], int(terms[1][-1]) ^ (gates[0][0] == "not"))
            if len(gates) == 1 and gates[0][0] == "and":
                terms = [term.strip() for term in gates[0][1].split(",")]
                if len(terms) == 3 and terms[0] in master.outputs and set(terms[1:]) == master.inputs:
                    master.conjunction = (terms[1], terms[2], terms[0])
            masters[master.name] = master
    return masters


# netlist

class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;", re.S)
    INSTANCE = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\((.*)\)\s*;\s*$", re.S)
    PIN = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")

    def __init__(self, path):
        self.text = open(path, encoding="utf-8", errors="replace").read()
        modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", self.text, re.M)
        if len(modules) != 1:
            raise CannotRun(f"{path} holds {len(modules)} modules, a flat netlist with one module is needed")
        self.module = plain(modules[0])
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        start = re.search(r"^\s*module\b[^;]*;", self.text, re.M | re.S).end()
        end = self.text.rfind("endmodule")
        for match in self.STATEMENT.finditer(self.text, start, end):
            statement = match.group(0)
            if "//" in statement or "/*" in statement:
                statement = strip_comments(statement)
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self.read_ports(words[0], statement)
            elif words[0] in ("wire", "reg", "supply0", "supply1", "tri", "parameter", "localparam"):
                continue
            elif words[0] == "assign":
                left, _, right = words[1].rstrip(" \n;").partition("=")
                self.aliases[plain(left)] = plain(right)
            else:
                self.read_instance(statement, match.span())

    def read_ports(self, direction, statement):
        body = statement.strip().rstrip(";")[len(direction):]
        width = re.match(r"\s*(?:wire\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]", body)
        if width:
            body = body[width.end():]
        for name in re.split(r"\s*,\s*", body.strip()):
            name = plain(name)
            if not name:
                continue
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def read_instance(self, statement, span):
        match = self.INSTANCE.match(statement)
        if not match:
            raise CannotRun(f"cannot read the statement '{' '.join(statement.split())[:80]}'")
        pins = {pin: net for pin, net in self.PIN.findall(match.group(3))}
        if not pins and match.group(3).strip():
            raise CannotRun(f"instance {plain(match.group(2))} is connected by position, which this script cannot read")
        self.instances[plain(match.group(2))] = Instance(plain(match.group(1)), plain(match.group(2)), pins, span)


class Graph:
    """Nets with their drivers and loads, and the repeaters between them."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.loads = {}
        self.driver = {}
        self.ports = {}
        unknown = sorted({inst.master for inst in netlist.instances.values() if inst.master not in masters})
        if unknown:
            raise CannotRun(f"no model for {', '.join(unknown[:5])}" + (" and more" if len(unknown) > 5 else ""))
        for inst in netlist.instances.values():
            master = masters[inst.master]
            for pin, net in inst.pins.items():
                net = self.net(net)
                if net is None:
                    continue
                if pin in master.outputs:
                    self.driver[net] = (inst, pin)
                elif pin in master.inputs:
                    self.loads.setdefault(net, []).append((inst, pin))
        for port, direction in netlist.ports.items():
            self.ports.setdefault(self.net(port), []).append((port, direction))

    def net(self, text):
        text = text.strip()
        if not text or text.startswith("{") or "'" in text:
            return None
        name = plain(text)
        seen = set()
        while name in self.netlist.aliases and name not in seen:
            seen.add(name)
            name = self.netlist.aliases[name]
        return name

    def pin_net(self, inst, pin):
        return self.net(inst.pins.get(pin, ""))

    def repeater(self, inst):
        return self.masters[inst.master].repeats

    def forward(self, net):
        """Loads reached from a net through buffers and inverters, each with its inversion."""
        reached = []
        stack = [(net, False)]
        seen = {net}
        while stack:
            here, inverted = stack.pop()
            for port, direction in self.ports.get(here, []):
                if direction == "output":
                    reached.append((None, port, inverted))
            for inst, pin in self.loads.get(here, []):
                repeats = self.repeater(inst)
                conjunction = self.masters[inst.master].conjunction
                if repeats and pin == repeats[0]:
                    out = self.pin_net(inst, repeats[1])
                    if out is not None and out not in seen:
                        seen.add(out)
                        stack.append((out, inverted ^ repeats[2]))
                elif conjunction and pin in conjunction[:2] and self.enabled_by_shift(inst, pin, conjunction):
                    # an AND gate whose other input is scan_en passes the chain in shift mode
                    out = self.pin_net(inst, conjunction[2])
                    if out is not None and out not in seen:
                        seen.add(out)
                        stack.append((out, inverted))
                else:
                    reached.append((inst, pin, inverted))
        return reached

    def enabled_by_shift(self, inst, pin, conjunction):
        other = conjunction[1] if pin == conjunction[0] else conjunction[0]
        kind, name, inverted = self.source(self.pin_net(inst, other))
        return kind == "port" and name == "scan_en" and not inverted

    def source(self, net):
        """The driver behind buffers and inverters: a constant, a port or a cell pin."""
        inverted = False
        for _ in range(64):
            if net is None:
                return ("open", None, inverted)
            for port, direction in self.ports.get(net, []):
                if direction == "input":
                    return ("port", port, inverted)
            if net not in self.driver:
                return ("open", net, inverted)
            inst, pin = self.driver[net]
            master = self.masters[inst.master]
            if master.constant:
                return ("constant", master.constant[1] ^ inverted, inverted)
            if master.repeats:
                inverted ^= master.repeats[2]
                net = self.pin_net(inst, master.repeats[0])
                continue
            return ("cell", f"{inst.name}/{pin}", inverted)
        return ("loop", net, inverted)


# chains

class Chain:
    def __init__(self, index):
        self.index = index
        self.registers = []
        self.end = None
        self.error = None


def trace(graph, chain_count):
    chains = []
    owner = {}
    for index in range(chain_count):
        chain = Chain(index)
        chains.append(chain)
        net = graph.net(f"{SCAN_IN}[{index}]")
        inverted = False
        where = f"{SCAN_IN}[{index}]"
        while True:
            reached = graph.forward(net)
            data = [(inst, flips) for inst, pin, flips in reached if inst is not None and pin == "SCD"]
            ends = [(port, flips) for inst, port, flips in reached if inst is None and port.startswith(f"{SCAN_OUT}[")]
            if len(data) + len(ends) > 1:
                names = [inst.name for inst, _ in data] + [port for port, _ in ends]
                chain.error = f"{where} feeds {len(names)} scan data inputs or outputs ({', '.join(names[:3])})"
                break
            if ends:
                port, flips = ends[0]
                chain.end = (port, inverted ^ flips)
                if port != f"{SCAN_OUT}[{index}]":
                    chain.error = f"the chain from {SCAN_IN}[{index}] ends at {port}"
                break
            if not data:
                chain.error = f"{where} feeds no scan data input and no {SCAN_OUT} port"
                break
            inst, flips = data[0]
            if inst.name in owner:
                chain.error = f"{inst.name} is reached a second time, from {where}"
                break
            owner[inst.name] = index
            inverted ^= flips
            chain.registers.append(inst.name)
            net = graph.pin_net(inst, "Q")
            where = inst.name
            if net is None:
                chain.error = f"{inst.name} has no Q net"
                break
    return chains, owner


def scan_registers(graph):
    registers = []
    for inst in graph.netlist.instances.values():
        master = graph.masters[inst.master]
        if {"SCD", "SCE"} <= master.inputs and "Q" in master.outputs:
            registers.append(inst)
    return registers


def structure(graph, chains, owner, scan_enable, chain_count):
    errors = []
    notes = []
    registers = scan_registers(graph)
    used = [inst for inst in registers if graph.pin_net(inst, "Q") is not None]
    spares = len(registers) - len(used)

    ports_in = sum(1 for port in graph.netlist.ports if re.fullmatch(rf"{SCAN_IN}\[\d+\]", port))
    ports_out = sum(1 for port in graph.netlist.ports if re.fullmatch(rf"{SCAN_OUT}\[\d+\]", port))
    if ports_in != chain_count or ports_out != chain_count:
        errors.append(f"the netlist has {ports_in} {SCAN_IN} and {ports_out} {SCAN_OUT} bits, {chain_count} chains wanted")

    complete = sum(1 for chain in chains if chain.error is None)
    if complete != chain_count:
        errors.append(f"{complete} of {chain_count} chains run from {SCAN_IN} to {SCAN_OUT}")
    for chain in chains:
        if chain.error:
            errors.append(f"chain {chain.index}: {chain.error}, after {len(chain.registers)} registers")

    left = [inst.name for inst in used if inst.name not in owner]
    if left:
        errors.append(f"{count(len(left), 'register')} on no chain, such as {left[0]}")

    share = math.ceil(len(used) / chain_count) if used else 0
    for chain in chains:
        if len(chain.registers) > share:
            errors.append(f"chain {chain.index} holds {len(chain.registers)} registers, more than an even share of {share}")

    # scan enable at every register and clock gate
    enabled = {graph.net(scan_enable)}
    for inst, pin, inverted in graph.forward(graph.net(scan_enable)):
        if inst is not None and not inverted:
            enabled.add(graph.pin_net(inst, pin))
    stuck = [inst.name for inst in used if graph.pin_net(inst, "SCE") not in enabled]
    if stuck:
        errors.append(f"{count(len(stuck), 'register')} with SCE off {scan_enable}, such as {stuck[0]}")
    gates = [inst for inst in graph.netlist.instances.values()
             if "SCE" in graph.masters[inst.master].inputs and "SCD" not in graph.masters[inst.master].inputs]
    closed = [inst.name for inst in gates if graph.pin_net(inst, "SCE") not in enabled]
    if closed:
        errors.append(f"{count(len(closed), 'clock gate')} with the test enable off {scan_enable}, such as {closed[0]}")

    # asynchronous resets of the chain registers
    kinds = {}
    for inst in used:
        kind, what, inverted = graph.source(graph.pin_net(inst, "RESET_B"))
        if kind == "constant":
            kind = "tied high" if what == 1 else "tied low"
        elif kind == "port":
            kind = f"from {'inverted ' if inverted else ''}{what}"
        elif kind == "cell":
            kind = "driven by logic"
        else:
            kind = "unconnected"
        kinds.setdefault(kind, []).append(inst.name)
    for kind, names in sorted(kinds.items()):
        notes.append(f"RESET_B {kind}: {count(len(names), 'register')}" + ("" if kind == "tied high" else f", such as {names[0]}"))
    for kind in ("tied low", "unconnected"):
        if kind in kinds:
            errors.append(f"RESET_B {kind} at {count(len(kinds[kind]), 'chain register')}, such as {kinds[kind][0]}")

    notes.insert(0, f"{len(used)} scan registers, {spares} without a load left out, {len(gates)} clock gates")
    return errors, notes, share


# bad copies

def mutate(netlist, chains, description, output):
    text = netlist.text
    edits = []

    def register(chain, position):
        chain, position = int(chain), int(position)
        if not 0 <= chain < len(chains) or not 1 <= position <= len(chains[chain].registers):
            raise CannotRun(f"{description}: chain {chain} has no register {position}")
        return netlist.instances[chains[chain].registers[position - 1]]

    def scan_data(inst):
        start, end = inst.span
        match = re.search(r"\.SCD\s*\((\\\S+\s|[^()]*)\)", text[start:end])
        return start + match.start(1), start + match.end(1), match.group(1)

    for line in open(description, encoding="utf-8"):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "cut" and len(words) == 3:
            start, end, _ = scan_data(register(*words[1:]))
            edits.append((start, end, ""))
        elif words[0] == "swap" and len(words) == 5:
            first = scan_data(register(*words[1:3]))
            second = scan_data(register(*words[3:5]))
            edits.append((first[0], first[1], second[2]))
            edits.append((second[0], second[1], first[2]))
        else:
            raise CannotRun(f"{description}: cannot read '{line.strip()}'")
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w", encoding="utf-8") as handle:
        handle.write(text)


# simulation

def patterns(chain_count, segment, seed):
    """Random bits, all zeros, all ones and random bits again, each segment longer than any chain."""
    generator = random.Random(seed)
    streams = []
    for _ in range(chain_count):
        bits = [generator.getrandbits(1) for _ in range(segment)]
        bits += [0] * segment + [1] * segment
        bits += [generator.getrandbits(1) for _ in range(2 * segment)]
        streams.append("".join(map(str, bits)))
    return streams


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


def simulate(args, netlist_path, streams, work):
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    stimulus = os.path.join(work, "stimulus.hex")
    response = os.path.join(work, "response.txt")
    files = os.path.join(work, "files.f")
    log = os.path.join(work, "simulation.log")
    if os.path.exists(response):
        os.remove(response)
    with open(stimulus, "w") as handle:
        for cycle in range(len(streams[0])):
            word = sum(int(stream[cycle]) << chain for chain, stream in enumerate(streams))
            handle.write(f"{word:02x}\n")
    defines = os.path.join(work, "defines.sv")
    with open(defines, "w") as handle:
        handle.write(f"`define DESIGN_TOP {args.top}\n")
    with open(files, "w") as handle:
        for path in [defines, BENCH, os.path.abspath(netlist_path)] + [os.path.abspath(model) for model in args.model]:
            handle.write(path + "\n")
    command = [word.format(files=files, top=BENCH_TOP, seed=args.seed) for word in shlex.split(args.simulator)]
    command += [f"+stimulus={stimulus}", f"+response={response}"]
    started = time.time()
    returncode = run(command, log, args.timeout, work)
    seconds = time.time() - started
    if returncode != 0:
        tail = open(log, errors="replace").read().splitlines()[-5:]
        raise CannotRun(f"the simulator exited with {returncode}, see {log}:\n  " + "\n  ".join(tail))
    if not os.path.exists(response):
        raise CannotRun(f"the simulation wrote no {response}, see {log}")
    words = [line.strip().lower() for line in open(response) if line.strip()]
    if len(words) != len(streams[0]) or any(len(word) != len(streams) for word in words):
        raise CannotRun(f"{response} holds {len(words)} words of {SCAN_OUT}, {len(streams[0])} wanted")
    outputs = ["".join(word[len(streams) - 1 - chain] for word in words) for chain in range(len(streams))]
    return outputs, seconds, log


def delays(output, stream, least):
    """Delays at which the output repeats the stream over at least the given number of cycles."""
    return [delay for delay in range(1, len(stream) - least + 1) if output.startswith(stream[:len(stream) - delay], delay)]


def compare(chains, streams, outputs, segment):
    errors = []
    results = []
    for chain in chains:
        output = outputs[chain.index]
        stream = streams[chain.index]
        length = len(chain.registers)
        flip = chain.end[1] if chain.end else False
        expected = "".join("10"[int(bit)] for bit in stream) if flip else stream
        flushed = output[length:] if chain.error is None else output[segment:]
        unknown = sum(1 for bit in flushed if bit not in "01")
        if chain.error is None:
            wrong = [cycle for cycle in range(length, len(output)) if output[cycle] != expected[cycle - length]]
        else:
            wrong = None
        if wrong == [] and unknown == 0:
            results.append((chain.index, length, length, "passed"))
            continue

        # what the output does repeat, on this chain's input or another's
        found = []
        for other, other_stream in enumerate(streams):
            for flipped in (False, True):
                candidate = "".join("10"[int(bit)] for bit in other_stream) if flipped else other_stream
                found += [(other, delay, flipped) for delay in delays(output, candidate, 2 * segment)]
        name = f"{SCAN_OUT}[{chain.index}]"
        if unknown:
            first = len(output) - len(flushed) + next(cycle for cycle, bit in enumerate(flushed) if bit not in "01")
            errors.append(f"{name} is unknown in {unknown} of {len(flushed)} cycles after the chain is flushed, first in cycle {first}")
        if wrong:
            errors.append(f"{name} differs from {SCAN_IN}[{chain.index}] delayed by {length} cycles "
                          f"in {len(wrong)} cycles, first in cycle {wrong[0]}")
        for other, delay, flipped in found:
            if other == chain.index and delay != length:
                errors.append(f"{name} repeats {SCAN_IN}[{other}] after {delay} cycles, "
                              f"but the netlist traces {length} registers from {SCAN_IN}[{other}]")
            elif other != chain.index:
                errors.append(f"{name} repeats {'inverted ' if flipped else ''}{SCAN_IN}[{other}] after {delay} cycles")
        if not found and not unknown:
            errors.append(f"{name} repeats no {SCAN_IN} pattern at any delay")
        measured = ",".join(str(delay) for other, delay, _ in found if other == chain.index) or "-"
        results.append((chain.index, length, measured, "failed"))
    return errors, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist after scan stitching")
    parser.add_argument("--model", action="append", default=[], help="cell or SRAM model, read for pin directions and simulated")
    parser.add_argument("--simulator", help="simulation command, with {files}, {top} and {seed} filled in")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "dft", "scan_shift"), help="folder for generated files")
    parser.add_argument("--top", default="htt", help="the netlist's top module")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulation may take")
    parser.add_argument("--mutate", metavar="CASE", help="write a copy of the netlist broken as CASE says, and stop")
    parser.add_argument("--output", help="the broken copy, with --mutate")
    args = parser.parse_args()

    try:
        if not args.model:
            raise CannotRun("no cell models given (--model)")
        for path in [args.netlist, BENCH] + args.model:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        started = time.time()
        masters = read_models(args.model)
        netlist = Netlist(args.netlist)
        if netlist.module != args.top:
            raise CannotRun(f"{args.netlist} holds the module {netlist.module}, not {args.top}")
        graph = Graph(netlist, masters)
        chains, owner = trace(graph, args.chains)

        if args.mutate:
            if not args.output:
                raise CannotRun("--mutate needs --output")
            broken = [chain.index for chain in chains if chain.error]
            if broken:
                raise CannotRun(f"{args.netlist} already has broken chains: {broken}")
            mutate(netlist, chains, args.mutate, args.output)
            print(f"scan_shift: wrote {args.output}, broken as {args.mutate} says")
            return 0

        if not args.simulator:
            raise CannotRun("no simulation command given (--simulator)")
        errors, notes, share = structure(graph, chains, owner, args.scan_enable, args.chains)
        print(f"scan_shift: {args.netlist}, read in {time.time() - started:.1f} s")
        for note in notes:
            print(f"  {note}")

        segment = max([share] + [len(chain.registers) for chain in chains]) + 16
        streams = patterns(args.chains, segment, args.seed)
        outputs, seconds, log = simulate(args, args.netlist, streams, args.work)
        print(f"  {len(streams[0])} shift cycles simulated in {seconds:.1f} s ({log})")
        found, results = compare(chains, streams, outputs, segment)
        errors += found
    except CannotRun as error:
        print(f"scan_shift: cannot run: {error}")
        return 2

    print()
    print("  chain  registers  delay  first register / last register")
    for (index, length, measured, verdict), chain in zip(results, chains):
        ends = f"{chain.registers[0]} / {chain.registers[-1]}" if chain.registers else "-"
        print(f"  {index:5}  {length:9}  {str(measured):>5}  {ends}  {verdict}")
    print()
    for error in errors:
        print(f"scan_shift: ERROR {error}")
    if errors:
        print(f"scan_shift: FAILED, {count(len(errors), 'error')}")
        return 1
    print(f"scan_shift: PASSED, {args.chains} chains of {', '.join(str(len(chain.registers)) for chain in chains)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
