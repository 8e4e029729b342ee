#!/usr/bin/env python3
"""Check the block's hand-off views against its netlist and the flow's settings."""

import argparse
import fnmatch
import re
import sys

from check_floorplan import read_settings

RULES = ("ports", "sides", "supplies", "liberty", "arcs", "corners")
CLOCK_ARCS = {"rising_edge", "falling_edge"}
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def read_netlist_ports(path, top):
    """Port bits of the top module and their directions."""
    text = open(path, encoding="utf-8").read()
    match = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no module {top}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        width = (int(high), int(low)) if high else None
        for name in names.split(","):
            for bit in expand(name.strip(), width):
                ports[bit] = direction
    if not ports:
        raise ValueError(f"module {top} in {path} declares no ports")
    return ports


class Lef:
    def __init__(self, path, top):
        self.size = None
        self.pins = {}
        macro = None
        pin = None
        layer = None
        in_port = False
        for line in open(path, encoding="utf-8"):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif words[0] == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                self.pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif pin is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION":
                self.pins[pin]["direction"] = words[1].lower()
            elif words[0] == "USE":
                self.pins[pin]["use"] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and in_port:
                in_port = False
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port:
                self.pins[pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        if self.size is None:
            raise ValueError(f"{path} has no macro {top} with a size")

    def side(self, shape):
        """The edge that a shape touches, or None for a shape inside."""
        x0, y0, x1, y1 = shape
        width, height = self.size
        touching = [side for side, hit in (("west", x0 <= 0), ("east", x1 >= width),
                                           ("south", y0 <= 0), ("north", y1 >= height)) if hit]
        return touching[0] if len(touching) == 1 else None


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    """Nested groups as {'type', 'args', 'attrs', 'groups'}."""
    tokens = liberty_tokens(open(path, encoding="utf-8").read())
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1]["attrs"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attrs"].setdefault(token, args)
                position = end + 1
        else:
            raise ValueError(f"{path}: cannot read near '{token} {following}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear in one axis, extrapolated from the end segment like a timer does."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Liberty:
    def __init__(self, path, top):
        self.path = path
        library = next((group for group in parse_liberty(path)["groups"] if group["type"] == "library"), None)
        if library is None:
            raise ValueError(f"{path} has no library group")
        self.templates = {group["args"][0]: group for group in library["groups"]
                          if group["type"] == "lu_table_template"}
        cell = next((group for group in library["groups"]
                     if group["type"] == "cell" and group["args"] == [top]), None)
        if cell is None:
            raise ValueError(f"{path} has no cell {top}")
        self.pins = {}
        for group in cell["groups"]:
            if group["type"] == "pin":
                self.add_pin(group, {})
            elif group["type"] == "bus":
                for member in group["groups"]:
                    if member["type"] == "pin":
                        self.add_pin(member, group["attrs"])

    def add_pin(self, group, bus):
        attrs = dict(bus)
        attrs.update(group["attrs"])
        for name in group["args"]:
            self.pins[name] = {"direction": attrs.get("direction"),
                               "timing": [member for member in group["groups"] if member["type"] == "timing"]}

    def table(self, group, point):
        """A table's value at {variable: value}."""
        template = self.templates.get(group["args"][0]) if group["args"] else None
        values = numbers(group["attrs"]["values"])
        if template is None:
            if len(values) != 1:
                raise ValueError(f"{self.path}: table without a template has {len(values)} values")
            return values[0]
        axes = []
        for number in ("1", "2"):
            variable = template["attrs"].get(f"variable_{number}")
            if variable is None:
                continue
            index = group["attrs"].get(f"index_{number}") or template["attrs"].get(f"index_{number}")
            axes.append((variable, numbers(index)))
        if len(axes) == 1:
            return interpolate(axes[0][1], values, point[axes[0][0]])
        (first, first_axis), (second, second_axis) = axes
        columns = len(second_axis)
        rows = [interpolate(second_axis, values[row * columns:(row + 1) * columns], point[second])
                for row in range(len(first_axis))]
        return interpolate(first_axis, rows, point[first])

    def worst(self, pin, kinds, names, point):
        """The largest value of the named tables over the pin's arcs of these kinds, or None."""
        found = [self.table(table, point)
                 for timing in self.pins[pin]["timing"] if timing["attrs"].get("timing_type") in kinds
                 for table in timing["groups"] if table["type"] in names]
        return max(found) if found else None


class Checker:
    def __init__(self, args, settings):
        self.args = args
        self.settings = settings
        self.faults = []
        self.delay_point = {"input_net_transition": args.slew, "related_pin_transition": args.slew,
                            "total_output_net_capacitance": args.load}
        self.check_point = {"related_pin_transition": args.slew, "constrained_pin_transition": args.slew}
        self.netlist = None
        self.lef = None
        self.views = {}

    def fault(self, rule, text):
        self.faults.append(f"{rule}: {text}")

    def setting(self, name):
        if name not in self.settings:
            raise KeyError(f"settings have no {name}")
        return self.settings[name]

    def ports(self):
        netlist = self.netlist_ports()
        lef = self.lef_view()
        signal = {name: pin for name, pin in lef.pins.items() if pin["use"] == "SIGNAL"}
        for name, direction in sorted(netlist.items()):
            if name not in signal:
                self.fault("ports", f"{name} has no signal pin in the LEF")
            elif signal[name]["direction"] != direction:
                self.fault("ports", f"LEF pin {name} is {signal[name]['direction']}, the netlist's port {direction}")
        for name in sorted(set(signal) - set(netlist)):
            self.fault("ports", f"LEF pin {name} is no port of the netlist")
        print(f"ports: {len(netlist)} in the netlist, {len(signal)} signal pins in the LEF")

    def sides(self):
        lef = self.lef_view()
        wanted = {}
        for setting, side in (("west_pins", "west"), ("east_pins", "east"), ("south_pins", "south")):
            patterns = self.setting(setting)
            for pattern in patterns if isinstance(patterns, list) else [patterns]:
                wanted[pattern] = side
        # the floorplan places the clock pin at the middle of the south edge
        wanted[self.setting("clock_port")] = "south"
        layers = {"west": self.setting("pin_layer_horizontal"), "east": self.setting("pin_layer_horizontal"),
                  "south": self.setting("pin_layer_vertical"), "north": self.setting("pin_layer_vertical")}
        counts = {}
        for name, pin in sorted(lef.pins.items()):
            if pin["use"] != "SIGNAL":
                continue
            sides = [side for pattern, side in wanted.items() if fnmatch.fnmatchcase(name, pattern)]
            if not sides:
                self.fault("sides", f"the settings give no side for {name}")
                continue
            if not pin["shapes"]:
                self.fault("sides", f"{name} has no shape")
                continue
            for layer, shape in pin["shapes"]:
                side = lef.side(shape)
                if side != sides[0]:
                    self.fault("sides", f"{name} lies {'on the ' + side + ' edge' if side else 'inside'}, "
                                        f"{sides[0]} wanted")
                elif layer != layers[side]:
                    self.fault("sides", f"{name} is on {layer}, {layers[side]} wanted on the {side} edge")
                counts[side] = counts.get(side, 0) + 1
        print("sides: " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))

    def supplies(self):
        lef = self.lef_view()
        layer = self.setting("strap_layer")
        for net, use in ((self.setting("power_net"), "POWER"), (self.setting("ground_net"), "GROUND")):
            pin = lef.pins.get(net)
            if pin is None or pin["use"] != use:
                self.fault("supplies", f"no {use.lower()} pin {net}")
                continue
            others = sorted({shape_layer for shape_layer, _ in pin["shapes"]} - {layer})
            if not pin["shapes"] or others:
                self.fault("supplies", f"{net} has shapes on {', '.join(others) or 'no layer'}, {layer} wanted")
            print(f"supplies: {net} has {len(pin['shapes'])} shapes")

    def liberty(self):
        netlist = self.netlist_ports()
        for corner, view in self.liberty_views().items():
            for name, direction in sorted(netlist.items()):
                if name not in view.pins:
                    self.fault("liberty", f"{corner}: no pin {name}")
                elif view.pins[name]["direction"] is None:
                    self.fault("liberty", f"{corner}: {name} has no direction")
                elif view.pins[name]["direction"] != direction:
                    self.fault("liberty", f"{corner}: {name} is {view.pins[name]['direction']}, {direction} wanted")
            for name in sorted(set(view.pins) - set(netlist)):
                self.fault("liberty", f"{corner}: pin {name} is no port of the netlist")

    def arcs(self):
        held = self.args.no_arc
        for corner, view in self.liberty_views().items():
            outputs = [name for name, pin in view.pins.items() if pin["direction"] == "output"]
            bare = [name for name in outputs if not view.pins[name]["timing"]
                    and not any(fnmatch.fnmatchcase(name, pattern) for pattern in held)]
            for name in sorted(bare):
                self.fault("arcs", f"{corner}: output {name} has no timing arc")
            timed = sum(1 for name in outputs if view.pins[name]["timing"])
            print(f"arcs {corner}: {timed} of {len(outputs)} outputs have arcs")

    def clock_to_output(self, view, name):
        return view.worst(name, CLOCK_ARCS, DELAY_TABLES, self.delay_point)

    def setup(self, view, name):
        return view.worst(name, {"setup_rising", "setup_falling"}, CONSTRAINT_TABLES, self.check_point)

    def corners(self):
        views = self.liberty_views()
        if len(views) < 2:
            self.fault("corners", "fewer than two corners given")
            return
        order = list(views)
        for name in (self.args.output, self.args.input):
            for corner in order:
                if name not in views[corner].pins:
                    raise ValueError(f"{corner} view has no pin {name}")
        for corner in order:
            delay = self.clock_to_output(views[corner], self.args.output)
            setup = self.setup(views[corner], self.args.input)
            print(f"corners {corner}: {self.args.output} clock-to-output "
                  f"{'none' if delay is None else f'{delay:.3f} ns'}, {self.args.input} setup "
                  f"{'none' if setup is None else f'{setup:.3f} ns'}")
        outputs = [name for name, pin in views[order[0]].pins.items() if pin["direction"] == "output"
                   and all(name in views[corner].pins for corner in order)]
        compared = 0
        for name in sorted(outputs):
            delays = [self.clock_to_output(views[corner], name) for corner in order]
            if all(delay is None for delay in delays):
                continue
            if any(delay is None for delay in delays):
                self.fault("corners", f"{name} has a clock-to-output arc only at some corners")
                continue
            compared += 1
            for (slower, later), (faster, earlier) in zip(zip(order, delays), zip(order[1:], delays[1:])):
                if earlier >= later:
                    self.fault("corners", f"{name} clock-to-output {earlier:.3f} ns at {faster} "
                                          f"is not below {later:.3f} ns at {slower}")
        print(f"corners: clock-to-output of {compared} outputs compared along {', '.join(order)}")

    def netlist_ports(self):
        if self.netlist is None:
            if not self.args.netlist:
                raise ValueError("no netlist given")
            self.netlist = read_netlist_ports(self.args.netlist, self.setting("design"))
        return self.netlist

    def lef_view(self):
        if self.lef is None:
            if not self.args.lef:
                raise ValueError("no LEF given")
            self.lef = Lef(self.args.lef, self.setting("design"))
        return self.lef

    def liberty_views(self):
        if not self.views:
            if not self.args.liberty:
                raise ValueError("no Liberty view given")
            for entry in self.args.liberty:
                corner, _, path = entry.partition("=")
                if not path:
                    raise ValueError(f"--liberty {entry} is not CORNER=FILE")
                self.views[corner] = Liberty(path, self.setting("design"))
        return self.views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings, repeatable, later files over earlier ones")
    parser.add_argument("--netlist")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[],
                        help="CORNER=FILE, repeatable, slowest corner first")
    parser.add_argument("--no-arc", action="append", default=[],
                        help="pattern of outputs that the mode holds constant, repeatable")
    parser.add_argument("--output", default="cand_valid", help="output whose clock-to-output is printed")
    parser.add_argument("--input", default="link0_data[0]", help="input whose setup is printed")
    parser.add_argument("--slew", type=float, default=0.1, help="transition for the printed values, ns")
    parser.add_argument("--load", type=float, default=0.02, help="output load for the printed values, pF")
    parser.add_argument("--rules", default=",".join(RULES), help="rules to run, comma separated")
    args = parser.parse_args()

    rules = args.rules.split(",")
    unknown = [rule for rule in rules if rule not in RULES]
    if unknown:
        parser.error("unknown rules: " + ", ".join(unknown))
    checker = Checker(args, read_settings(args.settings))
    for rule in rules:
        try:
            getattr(checker, rule)()
        except (OSError, KeyError, ValueError, IndexError) as error:
            checker.fault(rule, f"could not run ({error})")
    for fault in checker.faults:
        print(f"FAIL {fault}")
    failed = sorted({fault.split(":")[0] for fault in checker.faults})
    passed = [rule for rule in rules if rule not in failed]
    print(f"{len(passed)} passed, {len(failed)} failed" + (": " + ", ".join(failed) if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
