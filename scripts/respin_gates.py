#!/usr/bin/env python3
import argparse
import os
import re
import sys

SPARE = re.compile(r"^spare_(\w+?)_(flop|nand|nor|mux|inv|tielo|tiehi|tie)\d+$")
SPARE_TIE = re.compile(r"^spare_\w+?_tie\d+$")

# Each change is told by the unit whose cells its spares join.
CHANGES = {
    "u_peak_finder": "adjacent-beta suppression",
    "u_vote_gen": "TOT cut",
}
LIMIT = 30


def fail(text):
    print(f"{os.path.splitext(os.path.basename(sys.argv[0]))[0]}: FAIL, {text}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_pin_directions(paths):
    """{master: {pin: direction}} from LEF files."""
    directions = {}
    for path in paths:
        try:
            lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        master = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master, pin = words[1], None
                directions[master] = {}
            elif master and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                directions[master][pin] = "INPUT"
            elif master and pin and words[0] == "DIRECTION" and len(words) > 1:
                directions[master][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return directions


def read_design(path):
    """Components and connections of a DEF, names kept as the DEF writes them.

    Returns scale, die, components {name: (master, status, x, y, orient)} in
    microns, pins {instance: {pin: net}} and nets {net: [(instance, pin)]};
    ports appear as instance PIN.
    """
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets_body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not die or not body or not nets_body:
        fail(f"{path} has no units, die area, components or nets")
    scale = float(units.group(1))

    components = {}
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       re.S)
    for entry in body.group(1).split(";"):
        if not entry.strip():
            continue
        match = place.match(entry)
        if not match:
            fail(f"component without a place in {path}: {entry.split()[1] if len(entry.split()) > 1 else entry}")
        name, master, _, status, x, y, orient = match.groups()
        components[name] = (master, status, int(x) / scale, int(y) / scale, orient)

    pins = {}
    nets = {}
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for entry in re.split(r"^\s*-\s+", nets_body.group(1), flags=re.M)[1:]:
        name, _, rest = entry.partition(" ")
        head = rest.split("+", 1)[0].split(";", 1)[0]
        members = pair.findall(head)
        nets[name] = members
        for instance, pin in members:
            if instance != "PIN":
                pins.setdefault(instance, {})[pin] = name
    return {"scale": scale, "die": tuple(int(value) / scale for value in die.groups()),
            "components": components, "pins": pins, "nets": nets}


def unit_of(name, prefix=""):
    name = unescape(name)
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    return name.split(".", 1)[0] if "." in name else ""


def place(component):
    _, status, x, y, orient = component
    return f"{status} ({x:.3f}, {y:.3f}) {orient}"


def compare(base, respin):
    """Changed spares, changed other cells and reconnected pins of kept cells."""
    faults = []
    spares = {}
    reconnected = []
    before, after = base["components"], respin["components"]
    for name in sorted(set(before) | set(after)):
        if name not in after:
            faults.append(f"{unescape(name)} ({before[name][0]}) was removed")
            continue
        if name not in before:
            faults.append(f"{unescape(name)} ({after[name][0]}) was added")
            continue
        if before[name][0] != after[name][0]:
            faults.append(f"{unescape(name)} was resized from {before[name][0]} to {after[name][0]}")
        if before[name][1:] != after[name][1:]:
            faults.append(f"{unescape(name)} was moved from {place(before[name])} to {place(after[name])}")
        old = base["pins"].get(name, {})
        new = respin["pins"].get(name, {})
        changed = {pin: (old.get(pin), new.get(pin)) for pin in set(old) | set(new) if old.get(pin) != new.get(pin)}
        if not changed:
            continue
        if SPARE.match(unescape(name)):
            spares[name] = changed
        else:
            for pin, (was, now) in sorted(changed.items()):
                reconnected.append((name, pin, was, now))
    return faults, spares, reconnected


def attribute(spares, respin, prefix=""):
    """Splits the changed spares into connected sets and names each set's change."""
    nets_of = {name: {net for _, net in changed.values() if net} for name, changed in spares.items()}
    parent = {name: name for name in spares}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    by_net = {}
    for name, nets in nets_of.items():
        for net in nets:
            by_net.setdefault(net, []).append(name)
    for members in by_net.values():
        for other in members[1:]:
            parent[root(other)] = root(members[0])

    sets = {}
    for name in spares:
        sets.setdefault(root(name), []).append(name)

    changes = {}
    unknown = []
    for members in sets.values():
        units = set()
        # A scan flip-flop's scan data input follows the chain, which crosses
        # units, so it names no unit of a change.
        for name in members:
            for net in nets_of[name]:
                for instance, pin in respin["nets"].get(net, []):
                    if instance != "PIN" and pin != "SCD" and not SPARE.match(unescape(instance)):
                        units.add(unit_of(instance, prefix))
        found = sorted(unit for unit in units if unit in CHANGES)
        if len(found) != 1:
            unknown.append((sorted(members), sorted(units)))
            continue
        changes.setdefault(CHANGES[found[0]], []).extend(members)
    return changes, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("respin_def")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most spare gates for one change")
    parser.add_argument("--prefix", default="", help="instance path of the block inside a wrapper, such as u_htt.")
    args = parser.parse_args()

    base = read_design(args.base_def)
    respin = read_design(args.respin_def)
    faults, spares, reconnected = compare(base, respin)
    changes, unknown = attribute(spares, respin, args.prefix)

    rows = []
    for change in CHANGES.values():
        members = changes.get(change, [])
        kinds = {}
        for name in members:
            kind = SPARE.match(unescape(name)).group(2)
            kinds[kind] = kinds.get(kind, 0) + 1
        groups = sorted({SPARE.match(unescape(name)).group(1) for name in members})
        rows.append((change, len(members), ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())),
                     ", ".join(groups)))

    width = max(len(row[0]) for row in rows)
    print(f"respin_gates: {'change':<{width}}  gates  kinds / groups")
    for change, count, kinds, groups in rows:
        print(f"respin_gates: {change:<{width}}  {count:>5}  {kinds or '-'} / {groups or '-'}")
    for name, pin, was, now in reconnected:
        print(f"respin_gates: reconnected {unescape(name)}/{pin} from {unescape(was or '-')} to {unescape(now or '-')}")

    for members, units in unknown:
        faults.append(f"spares {', '.join(unescape(name) for name in members[:4])} join no single change "
                      f"(units {', '.join(units) or 'none'})")
    for change, count, _, _ in rows:
        if count > args.limit:
            faults.append(f"{change} uses {count} spare gates, over {args.limit}")
        if count == 0:
            faults.append(f"{change} uses no spare gate")
    if faults:
        fail("; ".join(faults[:10]) + (f"; and {len(faults) - 10} more" if len(faults) > 10 else ""))
    print("respin_gates: pass")


if __name__ == "__main__":
    main()
