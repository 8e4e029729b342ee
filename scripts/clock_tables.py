#!/usr/bin/env python3
"""Tables of register clock arrival by tree level, from clock_tree_table.tcl."""

import argparse
import collections
import re
import statistics
import sys

DELAYS = ("clock_delay_", "clock_balance_")
PREFIX = ""


def plain(name):
    name = name.replace("\\", "")
    return name[len(PREFIX):] if PREFIX and name.startswith(PREFIX) else name


def kind_of(name):
    return re.sub(r"\[\d+\]", "[]", plain(name))


def read_table(path):
    registers = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["pin", "arrival_ns", "path"]:
            sys.exit(f"clock tables: {path} has no pin, arrival and path columns")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"clock tables: {path}:{number} is not a pin, an arrival and a path")
            pin, time, path = fields
            items = [item.rsplit(":", 1) for item in path.split()]
            if any(len(item) != 2 for item in items):
                sys.exit(f"clock tables: {path}:{number} has a path item without its cell")
            names = [plain(name) for name, _ in items]
            if names and names[0].startswith("clock_macro_"):
                continue
            gate = next((plain(name) for name, master in items if "lgcp" in master), None)
            channel = next((name[len("clock_"):] for name in names if name in ("clock_vote", "clock_peak")), None)
            if channel is None:
                sys.exit(f"clock tables: {path}:{number} reaches neither channel buffer")
            top = next(index for index, name in enumerate(names)
                       if "_spine_" in name or name in ("clock_vote", "clock_peak"))
            below = [name for name in names[:top] if not name.startswith(DELAYS)]
            root = below[-1] if below else "?"
            if root.startswith("clock_tap_"):
                kind = "tap"
            elif root.startswith("clock_gates_"):
                kind = "gate group"
            elif gate and "_spine_" in " ".join(names):
                kind = "gate on a spine"
            elif gate:
                kind = "gate on a channel buffer"
            else:
                kind = "other"
            start = names.index(gate) if gate else names.index(root) if root in names else len(names)
            registers.append({
                "pin": plain(pin), "time": float(time), "gate": gate, "root": root, "kind": kind,
                "channel": channel, "levels": start,
                "delays": sum(1 for name in names[:top] if name.startswith(DELAYS)),
            })
    if not registers:
        sys.exit(f"clock tables: {path} holds no register")
    return registers


def table(title, rows, columns):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def spread_rows(registers, key, order=None, limit=None):
    groups = collections.defaultdict(list)
    for register in registers:
        groups[key(register)].append(register["time"])
    items = [(name, times) for name, times in groups.items()]
    if order == "spread":
        items.sort(key=lambda item: max(item[1]) - min(item[1]), reverse=True)
    else:
        items.sort(key=lambda item: str(item[0]))
    if limit:
        items = items[:limit]
    return [[f"``{name}``" if isinstance(name, str) and "." in name else str(name), str(len(times)),
             f"{min(times):.3f}", f"{statistics.mean(times):.3f}", f"{max(times):.3f}",
             f"{max(times) - min(times):.3f}"] for name, times in items]


def unit(name):
    first = plain(name).split(".")[0]
    bank = re.match(r"g_bank\[(\d+)\]", first)
    return f"bank {bank.group(1)}" if bank else first.removeprefix("u_").replace("_", " ")


def worst_paths(report):
    text = open(report).read()
    rows = []
    for chunk in text.split("Startpoint: ")[1:]:
        start = chunk.split()[0]
        end = re.search(r"Endpoint: (\S+)", chunk).group(1)
        slack = re.search(r"([-0-9.]+)\s+slack \((MET|VIOLATED)\)", chunk)
        edges = re.findall(r"([-0-9.]+)\s+([-0-9.]+)\s+clock \S+ \(rise edge\)", chunk)
        clocks = re.findall(r"([-0-9.]+) \^ (\S+/(?:CLK|A_CLK|B_CLK|A_BIST_CLK|B_BIST_CLK)) \(", chunk)
        if not slack or len(edges) != 2 or len(clocks) < 2:
            sys.exit(f"clock tables: a path in {report} has no slack, clock edges or launch and capture clock pins")
        period = float(edges[1][1])
        launch = float(clocks[0][0])
        capture = float(clocks[-1][0]) - period
        rows.append([str(len(rows) + 1), f"``{plain(start)}``", f"``{plain(end)}``",
                     f"{unit(start)} to {unit(end)}", slack.group(1), f"{launch:.3f}", f"{capture:.3f}",
                     f"{launch - capture:.3f}"])
    if not rows:
        sys.exit(f"clock tables: {report} holds no path")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--paths", help="setup report of clock_tree_table.tcl")
    parser.add_argument("--title", default="Clock arrival at the slow corner")
    parser.add_argument("--run", required=True, help="run that made the table")
    parser.add_argument("--prefix", default="", help="instance path of the block inside a wrapper, such as u_htt.")
    args = parser.parse_args()
    global PREFIX
    PREFIX = args.prefix

    registers = read_table(args.table)
    times = [register["time"] for register in registers]
    heads = ["group", "flip-flops", "earliest (ns)", "mean (ns)", "latest (ns)", "spread (ns)"]
    out = [f".. generated by scripts/clock_tables.py from the clock table of run {args.run}; do not edit",
           "", args.title, "=" * len(args.title), "",
           f"Register clock arrival at the slow corner in func mode, extracted as the layout check reads it, "
           f"over {len(registers)} flip-flops: earliest {min(times):.3f} ns, mean {statistics.mean(times):.3f} ns, "
           f"latest {max(times):.3f} ns, skew {max(times) - min(times):.3f} ns (run {args.run}).", ""]
    out.append(table("By channel and root", spread_rows(registers, lambda r: f"{r['channel']}, {r['kind']}"), heads))
    out.append(table("By tree levels between the root or gate and the flip-flop",
                     spread_rows(registers, lambda r: r["levels"]), heads))
    out.append(table("By gate kind", spread_rows(registers, lambda r: kind_of(r["gate"]) if r["gate"] else "ungated"),
                     heads))
    out.append(table("Ten roots with the widest spread", spread_rows(
        registers, lambda r: f"{r['kind']} {r['root']}", order="spread", limit=10), heads))
    if args.paths:
        out.append(table("Worst setup paths, with the clock arrival at launch (late) and capture (early)",
                         worst_paths(args.paths),
                         ["path", "start", "end", "units", "slack (ns)", "launch clock (ns)",
                          "capture clock (ns)", "cost of the difference (ns)"]))
    print("\n".join(out))


if __name__ == "__main__":
    main()
