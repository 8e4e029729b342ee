#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from respin_gates import SPARE, SPARE_TIE, fail, read_design, read_pin_directions, unescape  # noqa: E402
from utilization import read_lefs  # noqa: E402

# pins of the spare logic cells, as flow/spares.tcl makes them
KINDS = {
    "nand": ("sg13g2_nand2_1", ("A", "B"), "Y"),
    "nor": ("sg13g2_nor2_1", ("A", "B"), "Y"),
    "inv": ("sg13g2_inv_1", ("A",), "Y"),
    "mux": ("sg13g2_mux2_1", ("A0", "A1", "S"), "X"),
}
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
LOW = ("low", None)


class Design:
    def __init__(self, path, lefs, prefix=""):
        data = read_design(path)
        self.prefix = prefix
        self.components = data["components"]
        self.pins = data["pins"]
        self.nets = data["nets"]
        self.directions = read_pin_directions(lefs)
        self.sizes, _ = read_lefs(lefs)
        self.buffered = {}

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        return self.directions.get(self.master(instance), {}).get(pin, "INPUT")

    def centre(self, instance):
        master, _, x, y, orient = self.components[instance]
        width, height, _ = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x + width / 2, y + height / 2)

    def register(self, path, width=None):
        """Flip-flops of a register by its RTL name, {bit: instance}; a single bit has key None."""
        pattern = re.compile(rf"^{re.escape(self.prefix + path)}(?:\[(\d+)\])?\$")
        bits = {}
        for name, (master, *_) in self.components.items():
            match = pattern.match(unescape(name))
            if match and {"Q", "CLK"} <= set(self.directions.get(master, {})):
                bit = None if match.group(1) is None else int(match.group(1))
                if bit in bits:
                    fail(f"two flip-flops hold {path} bit {bit}")
                bits[bit] = name
        expected = set(range(width)) if width else {None}
        if not bits:
            fail(f"the base has no flip-flop of register {path}")
        if set(bits) != expected:
            fail(f"register {path} has flip-flops for bits {sorted(bits, key=str) or 'none'}, "
                 f"{sorted(expected, key=str)} expected")
        return bits

    def output(self, instance, pin="Q"):
        net = self.pins.get(instance, {}).get(pin)
        if not net:
            fail(f"{unescape(instance)}/{pin} is on no net")
        return net

    def functional_loads(self, net):
        """Input pins that read a net, leaving out scan data pins, and whether scan reads it.

        A buffer that feeds logic alone moves whole; behind one that also
        feeds scan, only its logic loads move, and buffered keeps the first
        such buffer from the net for each of them.
        """
        loads = []
        scan = False
        for instance, pin in self.nets[net]:
            kind = self.direction(instance, pin)
            if kind in ("OUTPUT", "INOUT"):
                continue
            if kind == "PORT":
                fail(f"net {unescape(net)} reaches a port")
            master = self.master(instance)
            if pin == "SCD" and "SCE" in self.directions.get(master, {}):
                scan = True
            elif BUFFERS.match(master):
                below, below_scan = self.functional_loads(self.output(instance, "X"))
                if below and below_scan:
                    loads += below
                    for load in below:
                        self.buffered[load] = instance
                elif below:
                    loads.append((instance, pin))
                scan = scan or below_scan
            else:
                loads.append((instance, pin))
        return loads, scan


class Patch:
    """Gates of one change, with the loads that move to their outputs."""

    def __init__(self, change, design):
        self.change = change
        self.design = design
        self.gates = {}
        self.moves = []
        self.notes = []

    def gate(self, label, kind, *inputs, at=None):
        self.gates[label] = {"kind": kind, "inputs": dict(zip(KINDS[kind][1], inputs)), "at": at}
        return ("gate", label)

    def repeater(self, label, signal, start, end):
        """Two spare inverters, a third and two thirds of the way from start to end."""
        first = self.gate(f"{label}_n", "inv", signal, at=between(start, end, 1 / 3))
        return self.gate(label, "inv", first, at=between(start, end, 2 / 3))

    def move(self, instance, pin, signal):
        old = self.design.pins.get(instance, {}).get(pin)
        if not old:
            fail(f"{unescape(instance)}/{pin} is on no net")
        self.moves.append((instance, pin, old, signal))


def adjacent_beta(design):
    """Each crossing bin also goes when a neighbouring bin is in the profile."""
    patch = Patch("adjacent", design)
    cross = design.register("u_peak_finder.granted_cross", 8)
    profile = design.register("u_peak_finder.granted_profile", 8)
    for bit in range(8):
        crossing = ("net", design.output(cross[bit]))
        loads, _ = design.functional_loads(crossing[1])
        if not loads:
            fail(f"{unescape(crossing[1])} has no load but scan")

        # Loads that the base reaches only through a repair buffer, which
        # stays for scan, lie a long wire away from the registers. The gates
        # then stand at that buffer, where the registers' wires ended in the
        # base, and two spare inverters carry the result down the long wire.
        head = None
        buffers = [design.buffered.get(load) for load in loads]
        if None not in buffers:
            head = centroid([design.centre(buffer) for buffer in buffers])
            patch.notes.append(f"bit {bit} loads behind {', '.join(sorted({unescape(b) for b in buffers}))}: "
                               f"gates at ({head[0]:.1f}, {head[1]:.1f}) um, repeated to the loads")

        neighbours = [("net", design.output(profile[other])) for other in (bit - 1, bit + 1) if 0 <= other < 8]
        if len(neighbours) == 2:
            clear = patch.gate(f"adjacent_b{bit}_clear", "nor", *neighbours)
            kept = patch.gate(f"adjacent_b{bit}_kept_n", "nand", crossing, clear)
            result = patch.gate(f"adjacent_b{bit}_kept", "inv", kept, at=head)
        else:
            inverted = patch.gate(f"adjacent_b{bit}_cross_n", "inv", crossing)
            result = patch.gate(f"adjacent_b{bit}_kept", "nor", inverted, neighbours[0], at=head)
        if head:
            end = centroid([design.centre(instance) for instance, _ in loads])
            result = patch.repeater(f"adjacent_b{bit}_repeat", result, head, end)
        for instance, pin in loads:
            patch.move(instance, pin, result)
    return patch


def tot_cut(design):
    """vote_valid is loaded only for a hit whose TOT is 2 or more, so any of bits 7 to 1.

    The memory test's vote slots stay ungated: below the cut the register takes the test slot
    alone, held off by the pipeline reset as the whole term is.
    """
    patch = Patch("tot", design)
    tot = design.register("u_vote_gen.hit_tot", 8)
    vote = design.register("u_vote_gen.vb_vote")[None]
    slot = design.register("u_mem_test.slot_valid")[None]
    slot_vote = design.register("u_mem_test.slot_vote")[None]
    pipe_reset = design.register("u_reset_ctrl.rst_pipe")[None]
    bits = {bit: ("net", design.output(tot[bit])) for bit in range(1, 8)}
    low_12 = patch.gate("tot_low_12", "nor", bits[1], bits[2])
    low_34 = patch.gate("tot_low_34", "nor", bits[3], bits[4])
    low_56 = patch.gate("tot_low_56", "nor", bits[5], bits[6])
    low_7 = patch.gate("tot_low_7", "inv", bits[7])
    high_14 = patch.gate("tot_high_1to4", "nand", low_12, low_34)
    high_57 = patch.gate("tot_high_5to7", "nand", low_56, low_7)
    below = patch.gate("tot_below_two", "nor", high_14, high_57)
    test_n = patch.gate("tot_test_n", "nand", ("net", design.output(slot)), ("net", design.output(slot_vote)))
    test = patch.gate("tot_test", "nor", test_n, ("net", design.output(pipe_reset)))
    data = ("net", design.output(vote, "D"))
    result = patch.gate("tot_vote", "mux", data, test, below)
    patch.move(vote, "D", result)
    return patch


def free_spares(design):
    """Logic spares whose inputs are all on the spare tie cells and whose output is open."""
    free = {kind: [] for kind in KINDS}
    for name, (master, *_) in design.components.items():
        match = SPARE.match(unescape(name))
        if not match or match.group(2) not in KINDS:
            continue
        expected, inputs, output = KINDS[match.group(2)]
        if master != expected:
            fail(f"spare {unescape(name)} is a {master}, {expected} expected")
        pins = design.pins.get(name, {})
        tied = all(pins.get(pin) and tie_net(design, pins[pin]) for pin in inputs)
        open_output = not pins.get(output) or len(design.nets[pins[output]]) == 1
        if tied and open_output:
            free[match.group(2)].append(name)
    return free


def tie_net(design, net):
    return any(SPARE_TIE.match(unescape(instance)) and pin == "L_LO" for instance, pin in design.nets[net])


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def between(start, end, share):
    return (start[0] + share * (end[0] - start[0]), start[1] + share * (end[1] - start[1]))


def assign(design, patch, free):
    """Takes the nearest free spare for each gate, from the loads back to the inputs.

    Each gate goes to the place that its change set, or else next to what it
    drives, so that the gates of a change stand together and a long wire is
    driven by a register, a buffer of the base or a spare inverter, not by a
    spare nand or nor, whose rising edge is the slowest.
    """
    readers = {label: [] for label in patch.gates}
    for label, gate in patch.gates.items():
        for signal in gate["inputs"].values():
            if signal[0] == "gate":
                readers[signal[1]].append(label)
    loads = {label: [] for label in patch.gates}
    for instance, _, _, signal in patch.moves:
        loads[signal[1]].append(instance)

    order = []
    while len(order) < len(patch.gates):
        ready = [label for label in patch.gates
                 if label not in order and all(reader in order for reader in readers[label])]
        if not ready:
            fail(f"the gates of {patch.change} form a loop")
        order += ready

    chosen = {}
    rows = []
    for label in order:
        points = [design.centre(instance) for instance in loads[label]]
        points += [design.centre(chosen[reader]) for reader in readers[label]]
        if not points:
            fail(f"gate {label} of {patch.change} drives nothing")
        target = patch.gates[label]["at"] or centroid(points)
        kind = patch.gates[label]["kind"]
        if not free[kind]:
            fail(f"no free {kind} spare is left for {label}")
        spare = min(free[kind], key=lambda name: (distance(design.centre(name), target), name))
        free[kind].remove(spare)
        chosen[label] = spare
        rows.append((label, kind, spare, target, distance(design.centre(spare), target)))
    return chosen, rows


def edits(design, patch, chosen):
    lines = []
    net_of = {label: f"respin_{label}" for label in patch.gates}
    for label in patch.gates:
        if net_of[label] in design.nets:
            fail(f"net {net_of[label]} is already in the base")
        lines.append(f"net {net_of[label]}")
    for label, gate in patch.gates.items():
        spare = chosen[label]
        _, _, output = KINDS[gate["kind"]]
        pins = design.pins.get(spare, {})
        for pin, signal in gate["inputs"].items():
            if signal == LOW:
                continue
            target = signal[1] if signal[0] == "net" else net_of[signal[1]]
            lines.append(f"move {spare} {pin} {pins[pin]} {target}")
        lines.append(f"move {spare} {output} {pins.get(output, '-')} {net_of[label]}")
    for instance, pin, old, signal in patch.moves:
        lines.append(f"move {instance} {pin} {old} {net_of[signal[1]]}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed base layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--prefix", default="", help="instance path of the block inside a wrapper, such as u_htt.")
    args = parser.parse_args()

    design = Design(args.def_file, args.lef, args.prefix)
    free = free_spares(design)
    print("respin_plan: free spares " + ", ".join(f"{len(names)} {kind}" for kind, names in free.items()))

    lines = []
    for build in (adjacent_beta, tot_cut):
        patch = build(design)
        chosen, rows = assign(design, patch, free)
        for label, kind, spare, target, away in rows:
            print(f"respin_plan: {patch.change} {label:<22} {kind:<4} {unescape(spare):<20} "
                  f"target ({target[0]:.1f}, {target[1]:.1f}) um, {away:.1f} um away")
        for note in patch.notes:
            print(f"respin_plan: {patch.change} {note}")
        for instance, pin, old, signal in patch.moves:
            print(f"respin_plan: {patch.change} load {unescape(instance)}/{pin} from {unescape(old)} "
                  f"to respin_{signal[1]}")
        print(f"respin_plan: {patch.change} takes {len(chosen)} spare gates in "
              f"{len({SPARE.match(unescape(name)).group(1) for name in chosen.values()})} groups")
        lines += edits(design, patch, chosen)

    with open(args.edits, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"respin_plan: {len(lines)} edits in {args.edits}")


if __name__ == "__main__":
    main()
