#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan rules in the flow's settings."""

import argparse
import fnmatch
import re
import sys

RULES = ("utilization", "halos", "mouths", "pins", "pairs", "chains", "layers")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
MIRRORED = {"N": False, "FS": True}


def read_settings(paths):
    """The plain 'set NAME VALUE' and 'unset NAME' lines, later files over earlier
    ones; values with substitutions are left out."""
    settings = {}
    for line in (line for path in paths for line in open(path, encoding="utf-8")):
        match = re.match(r"^unset\s+(\w+)\s*$", line)
        if match:
            settings.pop(match.group(1), None)
            continue
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if not match or "$" in match.group(2) or "[" in match.group(2).replace("\\[", ""):
            continue
        value = match.group(2)
        if value.startswith("{"):
            settings[match.group(1)] = value.strip("{}").split()
            continue
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        text = open(path, encoding="utf-8").read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.rows = [
            (int(x), int(y), int(count) * int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        ]
        self.components = {}
        for entry in self.section(text, "COMPONENTS").split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if place:
                self.components[words[1]] = (words[2], int(place.group(1)) / self.scale,
                                             int(place.group(2)) / self.scale, place.group(3))
            else:
                self.components[words[1]] = (words[2], None, None, None)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", entry)
            if not name:
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            self.pins[name.group(1)] = {
                "special": "+ SPECIAL" in entry,
                "layers": set(re.findall(r"\+ LAYER (\S+)", entry)),
                "place": (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale) if place else None,
                "first": tuple(int(value) / self.scale for value in layer.groups()[1:]) if layer else None,
            }
        self.blockages = [
            (bool(soft), tuple(int(value) / self.scale for value in box))
            for soft, *box in re.findall(
                r"- PLACEMENT( \+ SOFT)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.section(text, "BLOCKAGES"))
        ]
        self.nets = {}
        for entry in self.section(text, "NETS").split(";"):
            name = re.match(r"\s*- (\S+)", entry)
            if name:
                self.nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
        self.special_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", self.section(text, "SPECIALNETS")))
        self.net_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", self.section(text, "NETS")))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def core(self):
        """The box of the rows, the top row counted with its height."""
        if len(self.rows) < 2:
            return None
        heights = sorted({y for _, y, _ in self.rows})
        height = min(b - a for a, b in zip(heights, heights[1:]))
        return (min(x for x, _, _ in self.rows) / self.scale, heights[0] / self.scale,
                max(x + width for x, _, width in self.rows) / self.scale, (heights[-1] + height) / self.scale)


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self, settings, sizes, placed, floorplan, tolerance):
        self.settings = settings
        self.sizes = sizes
        self.placed = placed
        self.floorplan = floorplan
        self.tolerance = tolerance
        self.faults = []

    def fault(self, rule, text):
        self.faults.append(f"{rule}: {text}")

    def setting(self, name):
        if name not in self.settings:
            raise KeyError(f"settings have no {name}")
        return self.settings[name]

    def macros(self, layout):
        blocks = set(self.setting("macro_masters")) if "macro_masters" in self.settings else None
        names = [self.setting("bank_master"), self.setting("ring_master")] if blocks is None else blocks
        return {name: component for name, component in layout.components.items() if component[0] in names}

    def utilization(self):
        if self.floorplan is None:
            self.fault("utilization", "no floorplan DEF given")
            return
        core = self.floorplan.core()
        if core is None:
            self.fault("utilization", "the floorplan DEF has no rows")
            return
        area = 0.0
        for master, *_ in self.floorplan.components.values():
            if master not in self.sizes:
                self.fault("utilization", f"no LEF size for {master}")
                return
            width, height = self.sizes[master]
            area += width * height
        width, height = core[2] - core[0], core[3] - core[1]
        target = 100 * self.setting("utilization")
        value = 100 * area / (width * height)
        print(f"utilization: {value:.1f}% of a {width:.2f} x {height:.2f} um core")
        # A frozen outline must be the floorplan's core exactly. The target sized
        # it, so a netlist that changed since fills it above or below the
        # target, which is reported; the routed layout's utilization check
        # bounds it.
        frozen = [float(size) for size in self.setting("core_size")]
        if abs(width - frozen[0]) > 0.005 or abs(height - frozen[1]) > 0.005:
            self.fault("utilization", f"core {width:.2f} x {height:.2f} um, the frozen outline is "
                       f"{frozen[0]:.2f} x {frozen[1]:.2f} um")
        elif value > target + self.tolerance:
            print(f"utilization: {value:.1f}% is above the {target:.0f}% that sized the frozen outline")
        elif value < target - self.tolerance:
            print(f"utilization: {value:.1f}% is below the {target:.0f}% that sized the frozen outline")

    def halos(self):
        halo = self.setting("macro_halo")
        hard = [box for soft, box in self.placed.blockages if not soft]
        rings = []
        for name, component in sorted(self.macros(self.placed).items()):
            box = box_of(component, self.sizes)
            ring = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            rings.append((name, ring))
            if not any(all(abs(a - b) < 0.01 for a, b in zip(ring, blockage)) for blockage in hard):
                self.fault("halos", f"{name} has no hard blockage of its {halo:g} um halo")
        for name, component in self.placed.components.items():
            master = component[0]
            if component[1] is not None and master in self.sizes and not master.startswith("RM_"):
                box = box_of(component, self.sizes)
                for macro, ring in rings:
                    if overlaps(box, ring):
                        self.fault("halos", f"{name} lies in the halo of {macro}")

    def mouths(self):
        soft = [box for is_soft, box in self.placed.blockages if is_soft]
        wanted = 2 * (2 * int(self.setting("bank_pairs")) + int(self.setting("ring_pairs")))
        if len(soft) != wanted:
            self.fault("mouths", f"{len(soft)} soft blockages, {wanted} wanted (two a channel)")

    def pins(self):
        die = self.placed.die
        sides = {}
        for name, pin in self.placed.pins.items():
            if pin["special"]:
                continue
            if pin["place"] is None:
                self.fault("pins", f"{name} is not placed")
                continue
            x, y = pin["place"]
            side = {die[0]: "west", die[2]: "east"}.get(x) or {die[1]: "south", die[3]: "north"}.get(y)
            if side is None:
                distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
                side = min(distances, key=distances.get) if min(distances.values()) < 1.0 else "inside"
            sides[name] = side
        groups = [("west_pins", "west"), ("east_pins", "east"), ("south_pins", "south")]
        for setting, side in groups:
            patterns = self.setting(setting)
            patterns = patterns if isinstance(patterns, list) else [patterns]
            for pattern in patterns:
                matched = [name for name in sides if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
                if not matched:
                    self.fault("pins", f"{pattern} matches no pin")
                for name in matched:
                    if sides[name] != side:
                        self.fault("pins", f"{name} is on the {sides[name]} edge, {side} wanted")
        clock = self.setting("clock_port")
        if clock not in sides:
            self.fault("pins", f"no pin {clock}")
        else:
            middle = (die[0] + die[2]) / 2
            offset = abs(self.placed.pins[clock]["place"][0] - middle)
            if sides[clock] != "south" or offset > 0.05 * (die[2] - die[0]):
                self.fault("pins", f"{clock} is {offset:.0f} um from the south centre, on the {sides[clock]} edge")

    def pairs(self):
        tolerance = 2 * 3.78
        columns = {}
        for name, component in self.macros(self.placed).items():
            box = box_of(component, self.sizes)
            columns.setdefault(round(box[0], 1), []).append((box, component[3], name, component[0]))
        # the hit buffer's column is the west one
        if len(columns) != 3:
            self.fault("pairs", f"macros stand in {len(columns)} columns, 3 wanted")
        for column, (x, members) in enumerate(sorted(columns.items())):
            want = self.setting("ring_channel" if column == 0 else "bank_channel")
            members.sort()
            if len(members) % 2:
                self.fault("pairs", f"column at x {x} holds {len(members)} macros")
                continue
            for lower, upper in zip(members[0::2], members[1::2]):
                if lower[1] != "FS" or upper[1] != "N":
                    self.fault("pairs", f"{lower[2]} ({lower[1]}) and {upper[2]} ({upper[1]}) do not face each other")
                gap = upper[0][1] - lower[0][3]
                if abs(gap - want) > tolerance:
                    self.fault("pairs", f"channel of {gap:.1f} um between {lower[2]} and {upper[2]}, {want:g} wanted")

    def chains(self):
        # spare flip-flops stand apart from the chains until a metal-only change uses them
        flops = {name for name, component in self.placed.components.items()
                 if component[0] in self.setting("scan_swap")[1::2] and not name.startswith("spare_")}
        plain = [name for name, component in self.placed.components.items() if component[0] in self.setting("scan_swap")[0::2]]
        if plain:
            self.fault("chains", f"{len(plain)} flip-flops without scan, such as {plain[0]}")
        pin_net = {}
        loads = {}
        for net, connections in self.placed.nets.items():
            for instance, pin in connections:
                pin_net[(instance, pin)] = net
                loads.setdefault(net, []).append((instance, pin))
        macros = set(self.macros(self.placed))
        passing = {name for name, component in self.placed.components.items()
                   if re.match(r"sg13g2_(buf|inv)_\d+$", component[0])}
        # the gate that holds a scan output at 0 outside shift mode passes the chain on pin A
        passing |= {name for name, component in self.placed.components.items()
                    if component[0] == self.setting("scan_out_gate")}

        def reach(net):
            """Scan inputs, ports and macro pins behind a net, through buffers."""
            found, seen, todo = [], set(), [net]
            while todo:
                current = todo.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in loads.get(current, []):
                    if instance in passing and pin == "A":
                        output = pin_net.get((instance, "X")) or pin_net.get((instance, "Y"))
                        if output:
                            todo.append(output)
                    elif instance == "PIN" or instance in macros or (instance in flops and pin == "SCD"):
                        found.append((instance, pin))
            return found

        count = int(self.setting("scan_chains"))
        chained = set()
        lengths = []
        for chain in range(count):
            start = pin_net.get(("PIN", f"{self.setting('scan_in')}[{chain}]"))
            end = f"{self.setting('scan_out')}[{chain}]"
            if start is None:
                self.fault("chains", f"scan input {chain} drives nothing")
                continue
            net, length, last = start, 0, None
            while True:
                following = [hit for hit in reach(net) if hit[1] == "SCD"]
                if len(following) != 1:
                    break
                flop = following[0][0]
                if flop in chained:
                    self.fault("chains", f"{flop} stands in two chains")
                    break
                chained.add(flop)
                length += 1
                last = flop
                net = pin_net.get((flop, "Q"))
                if net is None:
                    break
            ends = reach(net) if net else []
            if ("PIN", end) not in ends:
                self.fault("chains", f"chain {chain} does not reach {end} after {length} registers")
            if last and any(instance in macros for instance, _ in ends):
                self.fault("chains", f"chain {chain} ends on {last}, which drives a macro")
            lengths.append(length)
        print(f"chains: {len(lengths)} of {lengths}")
        if len(chained) != len(flops):
            self.fault("chains", f"{len(flops) - len(chained)} of {len(flops)} scan flip-flops are in no chain")
        if lengths and max(lengths) - min(lengths) > max(lengths) * 0.05 + 1:
            self.fault("chains", f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")

    def layers(self):
        top = self.setting("max_routing_layer")
        allowed = LAYERS[:LAYERS.index(top) + 1]
        supply = self.setting("strap_layer")
        for name, pin in self.placed.pins.items():
            bad = pin["layers"] - (set(allowed) | ({supply} if pin["special"] else set()))
            if bad:
                self.fault("layers", f"pin {name} on {', '.join(sorted(bad))}")
        above = [layer for layer in self.placed.net_layers if layer not in allowed]
        if above:
            self.fault("layers", f"signal wires on {', '.join(sorted(above))}")
        beyond = LAYERS[LAYERS.index(supply) + 1:]
        for layer in beyond:
            if layer in self.placed.special_layers:
                self.fault("layers", f"supply wires on {layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="the placed DEF")
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings, repeatable, later files over earlier ones")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell and macro sizes, repeatable")
    parser.add_argument("--floorplan", help="the floorplan DEF, for utilization")
    parser.add_argument("--rules", default=",".join(RULES), help="rules to run, comma separated")
    parser.add_argument("--tolerance", type=float, default=1.0, help="utilization points allowed")
    args = parser.parse_args()

    rules = args.rules.split(",")
    unknown = [rule for rule in rules if rule not in RULES]
    if unknown:
        parser.error("unknown rules: " + ", ".join(unknown))
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    placed = Def(args.placed)
    floorplan = Def(args.floorplan) if args.floorplan else None
    checker = Checker(settings, sizes, placed, floorplan, args.tolerance)
    for rule in rules:
        try:
            getattr(checker, rule)()
        except (KeyError, ValueError, TypeError) as error:
            checker.fault(rule, f"could not run ({error})")
    for fault in checker.faults:
        print(fault)
    failed = sorted({fault.split(":")[0] for fault in checker.faults})
    passed = [rule for rule in rules if rule not in failed]
    print(f"{len(passed)} passed, {len(failed)} failed: " + (", ".join(failed) or "none"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
