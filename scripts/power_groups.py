#!/usr/bin/env python3
"""Power of a sign-off run by unit, register group and clock-tree level, with each register's enable duty."""

import argparse
import collections
import json
import os
import re
import sys

INSTANCES = "signoff/{design}/power/instances.tsv"
ACTIVITY = "signoff/{design}/activity/activity.tcl"
REPORT = "signoff/{design}/report.json"
NETLIST = "backend/final.v"
PREFIX = ""

UNITS = ("u_link_rx", "u_hit_buffer", "u_vote_gen", "g_bank", "u_peak_finder", "u_reset_ctrl")
ROWS = UNITS + ("spares", "clock tree", "other")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
STRENGTHS = ("buf_1", "buf_2", "buf_4", "buf_8", "buf_16")
LEVELS = ("trunk and channels", "spines", "delay buffers", "taps", "below the taps", "clock gates",
          "below the gates", "macro branch", "elsewhere")

# registers that take a clock gate per enable
GATING = (
    ("link receiver, skew queues", ("u_link_rx.queue[",)),
    ("link receiver, other enabled registers", ("u_link_rx.queue_number[", "u_link_rx.queue_epoch[",
                                                "u_link_rx.queue_errors[")),
    ("hit buffer, queue", ("u_hit_buffer.queue[",)),
    ("hit buffer, pin registers", ("u_hit_buffer.pin_data[",)),
    ("peak finder, bank-queue slot records", ("u_peak_finder.g_bank_queue[",)),
    ("peak finder, ghost table", ("u_peak_finder.ghost_bins[", "u_peak_finder.ghost_intercept[",
                                  "u_peak_finder.ghost_slope[")),
    ("peak finder, order queue", ("u_peak_finder.g_order[",)),
    ("vote generator, enabled registers", ("u_vote_gen.hit_base[", "u_vote_gen.hit_mask[",
                                           "u_vote_gen.hit_offset[", "u_vote_gen.hit_phase[",
                                           "u_vote_gen.hit_step[", "u_vote_gen.hold_counts[",
                                           "u_vote_gen.marker_counts[", "u_vote_gen.window_number[")),
)

# Size of the cone searched for the hold multiplexer behind a D pin. Buffers
# and inverters are passed without counting a level.
CONE_DEPTH = 4
CONE_LEAVES = 16


def fail(text):
    sys.exit(f"power_groups: FAIL, {text}")


def local(name):
    """An instance or net name without the wrapper's path, as the units name it."""
    return name[len(PREFIX):] if PREFIX and name.startswith(PREFIX) else name


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# inputs

def read_instances(path):
    power = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = tuple(float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                fail(f"{path}:{number}: the total of {fields[0]} is not the sum of its parts")
            name = local(fields[0])
            if name in power:
                fail(f"{path}:{number}: {fields[0]} is given twice")
            power[name] = (fields[1],) + values
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            # the loop that applies the table ends the file
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            try:
                if not match:
                    raise ValueError
                activity[local(match.group(1).replace("\\", ""))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line[:80]!r}")
    if "clk" not in activity:
        fail(f"{path}: no activity for clk")
    return activity


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+)"
CONNECTION = rf"\.(\w+)\(\s*({IDENTIFIER}|\{{\s*{IDENTIFIER}(?:\s*,\s*{IDENTIFIER})*\s*\}})?\s*\)"
PIN_LIST = re.compile(rf"\s*(?:{CONNECTION}(?:\s*,\s*{CONNECTION})*)?\s*")
PIN = re.compile(CONNECTION)
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
DECLARATION = re.compile(r"(?:input|output|wire)\s+(?:\[\d+:\d+\]\s+)?(?:\\\S+|[A-Za-z_][\w$]*)\s*")


def net_name(text):
    return local(re.sub(r"\s+", "", text.strip().lstrip("\\")))


def read_netlist(path):
    with open(need(path)) as handle:
        text = handle.read()
    cells = {}
    pins = {}
    line = 1
    for statement in text.split(";"):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        if not body or body == "endmodule" or DECLARATION.fullmatch(body):
            continue
        if body.startswith("module ") and not cells:
            continue
        match = INSTANCE.fullmatch(body)
        if not match or not PIN_LIST.fullmatch(match.group(3)):
            fail(f"{path}:{start}: cannot parse {body[:80]!r}")
        cell, name, connections = match.groups()
        name = local(name.lstrip("\\"))
        if name in cells:
            fail(f"{path}:{start}: instance {name} is given twice")
        cells[name] = cell
        pins[name] = {}
        for pin, expression in PIN.findall(connections):
            if expression:
                parts = expression.strip("{} \n").split(",") if expression.startswith("{") else [expression]
                pins[name][pin] = [net_name(part) for part in parts]
    if not cells:
        fail(f"{path}: no instances")
    return cells, pins


class Design:
    def __init__(self, cells, pins):
        self.cells = cells
        self.pins = pins
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, connections in pins.items():
            for pin, nets in connections.items():
                for net in nets:
                    if pin in OUTPUTS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def kind(self, name):
        return re.sub(r"_\d+$", "", self.cells[name].replace("sg13g2_", ""))

    def inputs(self, name):
        return [nets[0] for pin, nets in self.pins[name].items() if pin not in OUTPUTS]

    def input_net(self, name):
        for pin in ("A", "CLK"):
            if pin in self.pins[name]:
                return self.pins[name][pin][0]
        return None

    def output_net(self, name):
        for pin, nets in self.pins[name].items():
            if pin in OUTPUTS:
                return nets[0]
        return None


def strength(cell):
    return cell.replace("sg13g2_", "")


def is_macro(cell):
    return cell.startswith("RM_")


def is_register(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def is_gate(cell):
    return "lgcp" in cell


def is_repeater(cell):
    return re.match(r"sg13g2_(buf|inv|dlygate)", cell) is not None


def home(name):
    """Unit of a named instance, with the bank for those of a bank."""
    if name.startswith("spare_"):
        return "spares"
    bank = re.match(r"g_bank\[\d+\]", name)
    if bank:
        return bank.group(0)
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def bank_of(name):
    match = re.match(r"g_bank\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def register_group(name):
    match = re.match(r"(.*?)\$_(\w+?)_", name)
    if not match:
        return "spare flip-flops", ""
    group = re.sub(r"\[\d+\]", "", match.group(1))
    if group.startswith("g_bank."):
        group = "g_bank[*]" + group[len("g_bank"):]
    return group, match.group(2)


# clock tree

def clock_network(design):
    """Each clock-tree cell with the cell that drives it, and the registers and macros below each cell."""
    parent = {}
    sinks = collections.defaultdict(list)
    stray = []
    waiting = collections.deque([("clk", None)])
    seen = {"clk"}
    while waiting:
        net, driver = waiting.popleft()
        for name, pin in design.loads.get(net, ()):
            cell = design.cells[name]
            if is_repeater(cell) or (is_gate(cell) and pin == "CLK"):
                parent[name] = driver
                output = design.output_net(name)
                if output and output not in seen:
                    seen.add(output)
                    waiting.append((output, name))
            elif (is_register(cell) and pin == "CLK") or (is_macro(cell) and pin.endswith("_CLK")):
                sinks[driver].append(name)
            else:
                stray.append((name, pin))
    return parent, sinks, stray


def clock_level(name, design, parent):
    for level, pattern in (("trunk and channels", r"clock_(root|vote|peak)"),
                           ("spines", r"clock_(vote|peak)_spine_\d+"),
                           ("delay buffers", r"clock_delay_\d+"),
                           ("taps", r"clock_tap_\d+"),
                           ("macro branch", r"clock_(macro_\d+|vote_macros|peak_macros)")):
        if re.fullmatch(pattern, name):
            return level, 0
    if is_gate(design.cells[name]):
        return "clock gates", 0
    depth = 1
    above = parent[name]
    while above is not None:
        if re.fullmatch(r"clock_tap_\d+", above):
            return "below the taps", depth
        if is_gate(design.cells[above]):
            return "below the gates", depth
        depth += 1
        above = parent[above]
    return "elsewhere", depth


def clock_root(name, design, parent):
    while name is not None:
        if re.fullmatch(r"clock_tap_\d+", name) or is_gate(design.cells[name]):
            return name
        name = parent[name]
    return None


# hold multiplexers

def evaluate(kind, value, full):
    def bit(pin):
        return value[pin]

    if kind in ("buf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3"):
        return bit("A")
    if kind == "inv":
        return full ^ bit("A")
    if kind == "mux2":
        return (bit("A0") & (full ^ bit("S"))) | (bit("A1") & bit("S"))
    if kind == "xor2":
        return bit("A") ^ bit("B")
    if kind == "xnor2":
        return full ^ bit("A") ^ bit("B")
    if kind == "a21o":
        return (bit("A1") & bit("A2")) | bit("B1")
    if kind == "a21oi":
        return full ^ ((bit("A1") & bit("A2")) | bit("B1"))
    if kind == "a22oi":
        return full ^ ((bit("A1") & bit("A2")) | (bit("B1") & bit("B2")))
    if kind == "a221oi":
        return full ^ ((bit("A1") & bit("A2")) | (bit("B1") & bit("B2")) | bit("C1"))
    if kind == "o21ai":
        return full ^ ((bit("A1") | bit("A2")) & bit("B1"))
    if kind == "nand2b":
        return full ^ ((full ^ bit("A_N")) & bit("B"))
    if kind == "nand3b":
        return full ^ ((full ^ bit("A_N")) & bit("B") & bit("C"))
    if kind == "nor2b":
        return full ^ (bit("A") | (full ^ bit("B_N")))
    match = re.fullmatch(r"(n?)(and|or)(\d)", kind)
    if match:
        result = full if match.group(2) == "and" else 0
        for pin in "ABCD"[:int(match.group(3))]:
            result = result & bit(pin) if match.group(2) == "and" else result | bit(pin)
        return full ^ result if match.group(1) else result
    return None


def known(kind):
    return evaluate(kind, collections.defaultdict(int), 1) is not None


class Cone:
    """The logic in front of a net, grown breadth first while it has few enough inputs."""

    def __init__(self, design, root):
        self.design = design
        self.gates = {}
        self.leaves = []
        self.constants = {}
        waiting = collections.deque([(root, CONE_DEPTH)])
        queued = {root}
        while waiting:
            net, depth = waiting.popleft()
            driver = design.driver.get(net)
            kind = design.kind(driver[0]) if driver else None
            if kind in ("tiehi", "tielo"):
                self.constants[net] = kind == "tiehi"
                continue
            repeater = kind is not None and re.match(r"(buf|inv|dlygate)", kind) is not None
            inputs = design.inputs(driver[0]) if driver else []
            fresh = {item for item in inputs if item not in queued}
            frontier = len(self.leaves) + len(waiting)
            if kind is None or not known(kind) or (not repeater and (depth == 0
                                                                     or frontier + len(fresh) > CONE_LEAVES)):
                self.leaves.append(net)
                continue
            self.gates[net] = driver[0]
            for item in inputs:
                if item not in queued:
                    queued.add(item)
                    waiting.append((item, depth if repeater else depth - 1))

    def values(self):
        """Truth table of every net in the cone, one bit for each state of the leaves."""
        full = (1 << (1 << len(self.leaves))) - 1
        values = {}
        for index, leaf in enumerate(self.leaves):
            period = 1 << index
            values[leaf] = (((1 << period) - 1) << period) * (full // ((1 << 2 * period) - 1))
        for net, high in self.constants.items():
            values[net] = full if high else 0

        def solve(net):
            if net not in values:
                name = self.gates[net]
                inputs = {pin: solve(nets[0]) for pin, nets in self.design.pins[name].items() if pin not in OUTPUTS}
                values[net] = evaluate(self.design.kind(name), inputs, full)
            return values[net]

        for net in self.gates:
            solve(net)
        return values, full


def hold_enable(design, register, probability):
    """Nets and levels under which D equals Q, chosen to hold the register most often.

    One net is looked for first. A register whose synchronous reset comes
    ahead of its enable needs two, and the chance that both stand is then
    taken at its lower bound, P1 + P2 - 1.
    """
    connections = design.pins[register]
    if "D" not in connections or "Q" not in connections:
        return None
    d_net = connections["D"][0]
    q_net = connections["Q"][0]
    cone = Cone(design, d_net)
    if q_net not in cone.leaves:
        return None
    values, full = cone.values()
    differs = values[d_net] ^ values[q_net]

    # a net that reads the register itself selects no data
    reads_q = {q_net}
    grown = True
    while grown:
        grown = False
        for net, name in cone.gates.items():
            if net not in reads_q and any(item in reads_q for item in design.inputs(name)):
                reads_q.add(net)
                grown = True

    conditions = []
    for net in list(cone.gates) + cone.leaves:
        chance = probability(net)
        if net in reads_q or chance is None:
            continue
        conditions.append((net, 1, values[net], chance))
        conditions.append((net, 0, full ^ values[net], 1 - chance))

    # Equal chances are common where a net never toggles. The net that holds
    # the register in the most input states is then the select itself.
    best = None
    rank = None
    for net, level, mask, chance in conditions:
        if not differs & mask and differs & ~mask & full:
            score = (round(chance, 6), bin(mask).count("1"))
            if rank is None or score > rank:
                best, rank = ((net,), (level,), chance), score
    if best:
        return best
    for first, (net, level, mask, chance) in enumerate(conditions):
        for other, other_level, other_mask, other_chance in conditions[first + 1:]:
            both = mask & other_mask
            if other == net or not both or differs & both:
                continue
            bound = chance + other_chance - 1
            if bound > 0 and (best is None or bound > best[2]):
                best = ((net, other), (level, other_level), bound)
    return best


def source(design, net, level):
    """Follow an enable back through buffers and inverters."""
    while True:
        driver = design.driver.get(net)
        if driver is None or not re.match(r"(buf|inv|dlygate)", design.kind(driver[0])):
            return net, level
        if design.kind(driver[0]) == "inv":
            level = 1 - level
        net = design.input_net(driver[0])


def signature(design, net, level):
    """A hold condition as a truth table over its own cone, so that the copies
    of one select that synthesis built for fanout fall together."""
    cone = Cone(design, net)
    cone.leaves.sort()
    values, full = cone.values()
    return tuple(cone.leaves), values[net] if level else full ^ values[net]


# units

def attribute(design, power, clock):
    """Unit of every instance, by its name or else by the units that drive it.

    The repair steps name their cells without the hierarchy. Such a cell goes
    to the unit that drives most of its inputs, through other cells of the
    kind, and a cell fed only from ports goes to other.
    """
    owner = {}
    traced = {}
    for name in power:
        if name.startswith("FILLER_"):
            continue
        unit = home(name)
        if unit is None and name not in clock and name in design.cells:
            unit = trace_unit(design, name, traced)
        owner[name] = unit or "other"
    return owner


def trace_unit(design, name, traced):
    waiting = [name]
    while waiting:
        current = waiting[-1]
        if current in traced:
            waiting.pop()
            continue
        votes = collections.Counter()
        pending = []
        for net in design.inputs(current):
            driver = design.driver.get(net)
            if driver is None:
                continue
            unit = home(driver[0])
            if unit is not None:
                votes[unit] += 1
            elif driver[0] in traced:
                if traced[driver[0]]:
                    votes[traced[driver[0]]] += 1
            elif driver[0] not in waiting:
                pending.append(driver[0])
        if pending:
            waiting.extend(pending)
            continue
        traced[current] = votes.most_common(1)[0][0] if votes else None
        waiting.pop()
    return traced[name]


def category(name, cell, clock):
    if is_macro(cell):
        return "macros"
    if name in clock:
        return "clock tree"
    if is_register(cell):
        return "flip-flops"
    return "logic"


# output

def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [str(value) for value in row]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {value}" if value != "" else "     -" for value in cells[1:])
    return "\n".join(lines) + "\n"


def mw(value, places=2):
    return f"{value * 1e3:,.{places}f}"


def uw(value):
    return f"{value * 1e6:,.2f}"


def percent(value):
    return f"{value * 100:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder of a sign-off run")
    parser.add_argument("--run", default="W10", help="run id for the text")
    parser.add_argument("--file", default="runs/power_release_1_1.rst", help="the file that the output goes to, for the text")
    parser.add_argument("--tolerance", type=float, default=0.005, help="mW allowed between a sum and the report")
    parser.add_argument("--design", default="htt", help="sign-off name of the level, such as htt8")
    parser.add_argument("--prefix", default="", help="instance path of the block inside a wrapper, such as u_htt.")
    args = parser.parse_args()
    global PREFIX
    PREFIX = args.prefix

    power = read_instances(os.path.join(args.build, INSTANCES.format(design=args.design)))
    activity = read_activity(os.path.join(args.build, ACTIVITY.format(design=args.design)))
    cells, pins = read_netlist(os.path.join(args.build, NETLIST))
    report = need(os.path.join(args.build, REPORT.format(design=args.design)))
    with open(report) as handle:
        try:
            recorded = json.load(handle)["figures"]
        except (ValueError, KeyError):
            fail(f"{report}: no figures")
    design = Design(cells, pins)

    # inputs agree
    total = sum(entry[4] for entry in power.values())
    for name, cell in cells.items():
        if name not in power:
            fail(f"{name} of the netlist has no power")
        if power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist and {power[name][0]} in the power table")
    for name, entry in power.items():
        if name not in cells and entry[4] != 0.0:
            fail(f"{name} has power but is not in the netlist")
    if abs(total * 1e3 - recorded["power_mw"]) > args.tolerance:
        fail(f"the instances add up to {total * 1e3:.3f} mW and the report gives {recorded['power_mw']:.3f} mW")

    def probability(net):
        for name, pin in ([design.driver[net]] if net in design.driver else []) + design.loads.get(net, []):
            entry = activity.get(f"{name}.{pin}")
            if entry is not None:
                return entry[1]
        entry = activity.get(net)
        return entry[1] if entry else None

    def toggles(name, pin):
        entry = activity.get(f"{name}.{pin}")
        return entry[0] if entry else 0.0

    clock_rate = activity["clk"][0]
    parent, sinks, stray = clock_network(design)
    if stray:
        fail(f"the clock reaches {len(stray)} pins that are no clock pin, first {stray[0][0]}/{stray[0][1]}")
    roots = {name: clock_root(name, design, parent) for name in parent}
    owner = attribute(design, power, parent)

    # by unit
    # The taps' trees serve every unit and stay in the clock tree row. A
    # clock gate and the tree below it go to the gate's unit.
    columns = ("flip-flops", "clock tree", "logic", "macros")
    by_unit = collections.defaultdict(collections.Counter)
    by_bank = collections.defaultdict(collections.Counter)
    for name, place in owner.items():
        cell, _, _, _, watts = power[name]
        group = category(name, cell, parent)
        if group == "clock tree":
            place = home(roots[name]) if roots[name] and is_gate(cells[roots[name]]) else "clock tree"
        unit = re.sub(r"\[\d+\]$", "", place)
        if unit not in ROWS:
            fail(f"{name} belongs to no row of the unit table")
        for row in (by_unit[unit], by_bank[bank_of(place)] if unit == "g_bank" else collections.Counter()):
            row[group] += watts
            row["registers"] += group == "flip-flops"

    def unit_row(label, row):
        return ([label, f"{row['registers']:,}"] + [mw(row[column]) for column in columns]
                + [mw(sum(row[column] for column in columns))])

    counted = collections.Counter()
    for row in by_unit.values():
        counted.update(row)
    if abs(sum(counted[column] for column in columns) - total) > 1e-9:
        fail("the unit table does not add up to the instances")
    rows = [unit_row(unit.replace("g_bank", "g_bank[*]"), by_unit[unit]) for unit in ROWS]
    rows.append(unit_row("total", counted))

    title = f"Power of {args.design}, run {args.run}"
    level = "" if args.design == "htt" else f" --design {args.design}"
    level += f" --prefix {args.prefix}" if args.prefix else ""
    output = [f"Generated by scripts/power_groups.py from the reports of run {args.run} with", "", "::", "",
              "    python3 scripts/power_groups.py BUILD"
              + ("" if args.run == "W10" else f" --run {args.run}") + level + f" > {args.file}", "",
              f"where BUILD is the build folder of run {args.run}.", "",
              title, "=" * len(title), "",
              f"Typical corner, func mode, the workload's activity (clk at {clock_rate / 2e6:.2f} MHz) and "
              f"routed parasitics give {total * 1e3:.2f} mW in {len(owner):,} instances. Power is in mW "
              "unless a column says otherwise.", ""]
    output.append(table("By unit", ["unit", "flip-flops", "flip-flops (mW)", "clock tree", "logic", "macros",
                                    "total"], rows))

    rows = []
    for figure, column in (("sequential_power_mw", "flip-flops"), ("clock_power_mw", "clock tree"),
                           ("combinational_power_mw", "logic"), ("macro_power_mw", "macros"),
                           ("power_mw", "total")):
        ours = (counted[column] if column != "total" else total) * 1e3
        if abs(ours - recorded[figure]) > args.tolerance:
            fail(f"{column} adds up to {ours:.3f} mW and the report gives {recorded[figure]:.3f} mW")
        rows.append([figure.replace("_power_mw", "").replace("power_mw", "total"), column,
                     f"{recorded[figure]:.2f}", f"{ours:.2f}"])
    output.append(table("Against the report's groups", ["report group", "column here", "report", "here"], rows))

    rows = [unit_row(f"g_bank[{bank}]", by_bank[bank]) for bank in sorted(by_bank)]
    output.append(table("Banks, each with its pipeline gate and the gate's tree",
                        ["bank", "flip-flops", "flip-flops (mW)", "clock tree", "logic", "macros", "total"], rows))

    # register groups
    registers = [name for name, cell in cells.items() if is_register(cell)]
    gated = set()
    leaf_share = {}
    for driver, names in sinks.items():
        loaded = [name for name in names if is_register(cells[name])]
        for name in loaded:
            leaf_share[name] = power[driver][4] / len(loaded)
            if driver and is_gate(cells[roots[driver]]):
                gated.add(name)

    enables = {}
    for name in registers:
        found = hold_enable(design, name, probability)
        if found:
            nets, levels, chance = found
            enables[name] = (tuple(sorted(signature(design, *source(design, net, level))
                                          for net, level in zip(nets, levels))), 1 - chance)

    groups = collections.defaultdict(lambda: {"names": [], "kinds": set()})
    for name in registers:
        group, kind = register_group(name)
        groups[group]["names"].append(name)
        groups[group]["kinds"].add(kind)
    rows = []
    for group, entry in sorted(groups.items(), key=lambda item: (-sum(power[name][4] for name in item[1]["names"]),
                                                                 item[0])):
        names = entry["names"]
        watts = sum(power[name][4] for name in names)
        enabled = any(kind.endswith("E") for kind in entry["kinds"])
        duties = [enables[name][1] for name in names if name in enables]
        if duties:
            duty = percent(sum(duties) / len(duties))
            if len(duties) < len(names):
                duty += f" ({len(duties)} of {len(names)})"
        else:
            duty = "none found" if enabled else ""
        rows.append([group, len(names), mw(watts), uw(watts / len(names)), "yes" if enabled else "no", duty,
                     "gated" if all(name in gated for name in names) else ""])
    output.append("The enable duty is the share of cycles in which the register may load, from the static "
                  "probability of the net that selects its own Q at the D pin, averaged over the registers "
                  "where such a net was found (their count is given where it is not every one).\n")
    output.append(table("Flip-flops by register group",
                        ["register group", "flip-flops", "mW", "uW each", "load enable", "enable duty (%)",
                         "clock"], rows))

    # clock tree by level
    levels = collections.defaultdict(lambda: {"cells": collections.Counter(), "watts": 0.0, "leaves": 0,
                                              "registers": 0})
    for name in parent:
        entry = levels[clock_level(name, design, parent)]
        entry["cells"][strength(cells[name])] += 1
        entry["watts"] += power[name][4]
        loaded = [sink for sink in sinks.get(name, []) if is_register(cells[sink])]
        entry["leaves"] += bool(loaded)
        entry["registers"] += len(loaded)
    rows = []
    for level in sorted(levels, key=lambda item: (LEVELS.index(item[0]), item[1])):
        entry = levels[level]
        others = sum(count for size, count in entry["cells"].items() if size not in STRENGTHS)
        rows.append([f"{level[0]}, level {level[1]}" if level[1] else level[0], sum(entry["cells"].values())]
                    + [entry["cells"].get(size, "") for size in STRENGTHS]
                    + [others or "", entry["leaves"] or "", entry["registers"] or "", mw(entry["watts"])])
    rows.append(["total", len(parent)] + [""] * (len(STRENGTHS) + 3) + [mw(sum(power[name][4] for name in parent))])
    output.append(table("Clock tree by level, counted down from each tap or gate",
                        ["level", "cells"] + list(STRENGTHS) + ["gates", "leaves", "flip-flops", "mW"], rows))

    full_rate = collections.defaultdict(list)
    for name in parent:
        if not is_gate(cells[name]) and abs(toggles(name, "X") - clock_rate) < 1e-6 * clock_rate:
            full_rate[strength(cells[name])].append(name)
    rows = []
    buffer_power = {}
    for size in STRENGTHS:
        names = full_rate.get(size)
        if names:
            internal, switching, leakage = (sum(power[name][index] for name in names) / len(names)
                                            for index in (1, 2, 3))
            buffer_power[size] = (internal, leakage)
            rows.append([size, len(names), uw(internal), uw(switching), uw(internal + switching + leakage)])
    output.append(table("Clock buffers at the full clock rate, mean of each",
                        ["cell", "buffers", "internal (uW)", "switching (uW)", "total (uW)"], rows))

    # clock gates
    rows = []
    points = []
    for name in sorted((name for name in parent if is_gate(cells[name])),
                       key=lambda item: (bank_of(item) is None, bank_of(item) or 0, item)):
        below = [item for item in parent if roots[item] == name and item != name]
        loaded = [sink for item in below + [name] for sink in sinks.get(item, []) if is_register(cells[sink])]
        duty = toggles(name, "GCLK") / clock_rate
        points.append((duty, power[name][4]))
        rows.append([name.replace(".u_cell", ""), f"{duty:.3f}", len(below), len(loaded), uw(power[name][4]),
                     mw(sum(power[item][4] for item in below)), mw(sum(power[item][4] for item in loaded))])
    output.append(table("Clock gates, GCLK duty in pulses a clock cycle",
                        ["gate", "GCLK duty", "buffers below", "flip-flops", "gate (uW)", "buffers (mW)",
                         "flip-flops (mW)"], rows))

    mean_duty = sum(duty for duty, _ in points) / len(points)
    mean_power = sum(watts for _, watts in points) / len(points)
    spread = sum((duty - mean_duty) ** 2 for duty, _ in points)
    slope = sum((duty - mean_duty) * (watts - mean_power) for duty, watts in points) / spread if spread else 0.0
    offset = mean_power - slope * mean_duty

    def gate_cost(duty):
        return offset + slope * duty

    output.append(f"A gate costs {uw(offset)} uW plus {uw(slope)} uW times its GCLK duty, by a straight line "
                  f"through the {len(points)} gates above (mean {uw(mean_power)} uW).\n")

    # gate per enable
    # One gate is placed for each distinct hold condition and only where it
    # saves more than it costs.
    rows = []
    totals = collections.Counter()
    idle = {}
    for label, prefixes in GATING:
        names = [name for name in registers if name.startswith(prefixes)]
        free = [name for name in names if name in enables and name not in gated]
        clusters = collections.defaultdict(list)
        for name in free:
            clusters[enables[name][0]].append(name)
        saved = collections.Counter()
        for members in clusters.values():
            duty = sum(enables[name][1] for name in members) / len(members)
            flops = sum(power[name][4] for name in members) * (1 - duty)
            leaves = sum(leaf_share[name] for name in members) * (1 - duty)
            if flops + leaves > gate_cost(duty):
                saved.update({"flops": flops, "leaves": leaves, "cost": gate_cost(duty), "gates": 1})
                idle.update((name, 1 - duty) for name in members)
        totals.update(saved)
        totals["registers"] += len(free)
        duty = sum(enables[name][1] for name in free) / len(free) if free else 0.0
        rows.append([label, len(names), len(free), len(clusters), saved["gates"], percent(duty),
                     mw(sum(power[name][4] for name in free)), mw(sum(leaf_share[name] for name in free)),
                     mw(saved["flops"]), mw(saved["leaves"]), mw(saved["cost"], 3),
                     mw(saved["flops"] + saved["leaves"] - saved["cost"])])
    rows.append(["total", "", totals["registers"], "", totals["gates"], "", "", "", mw(totals["flops"]),
                 mw(totals["leaves"]), mw(totals["cost"], 3),
                 mw(totals["flops"] + totals["leaves"] - totals["cost"])])
    output.append("The leaf share of a register is the power of the buffer that clocks it, divided among the "
                  "registers on that buffer.\n")
    output.append(table("Clock gate per hold condition, saving at the workload",
                        ["registers", "flip-flops", "with a hold", "conditions", "gates", "enable duty (%)",
                         "flip-flops (mW)", "leaf share (mW)", "flip-flops saved", "leaves saved", "gates cost",
                         "saving"], rows))

    # leaves sized to their load
    rows = []
    for region in ("below the taps", "below the gates"):
        leaves = [name for name in parent if clock_level(name, design, parent)[0] == region
                  and any(is_register(cells[sink]) for sink in sinks.get(name, []))]
        sizes = collections.Counter(strength(cells[name]) for name in leaves)
        for size in ("buf_4", "buf_2"):
            internal, leakage = buffer_power[size]
            today = sized = after_gating = 0.0
            resized = 0
            for name in leaves:
                watts = power[name][4]
                today += watts
                if STRENGTHS.index(strength(cells[name])) <= STRENGTHS.index(size):
                    sized += watts
                    continue
                smaller = power[name][2] + internal * toggles(name, "X") / clock_rate + leakage
                loaded = [sink for sink in sinks[name] if is_register(cells[sink])]
                kept = 1 - sum(idle.get(sink, 0.0) for sink in loaded) / len(loaded)
                sized += smaller
                after_gating += (watts - smaller) * kept
                resized += 1
            rows.append([region.replace("below the ", ""),
                         ", ".join(f"{sizes[item]} {item}" for item in STRENGTHS if sizes[item]),
                         size, resized, mw(today), mw(sized), mw(today - sized), mw(after_gating)])
    output.append("A smaller leaf keeps its switching power, which is its load, and takes the internal power "
                  "of the smaller cell above at its own clock rate. The last column leaves out what the gates "
                  "above already save.\n")
    output.append(table("Leaves sized down", ["leaves below", "leaves today", "sized to", "resized", "today (mW)",
                                              "sized (mW)", "saving", "saving after gating"], rows))

    print("\n".join(output))


if __name__ == "__main__":
    main()
