#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by unit, with and without buffers."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;", re.M)
UNIT = re.compile(r"^(u_\w+|g_\w+)(\[\d+\])?\.")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = open(path, encoding="utf-8", errors="replace").read()
        cells = list(CELL.finditer(text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            area = AREA.search(text, match.end(), end)
            if area:
                areas.setdefault(match.group(1), float(area.group(1)))
    return areas


def unit_of(name, prefix=""):
    name = name.lstrip("\\")
    if prefix and name.startswith(prefix):
        name = name[len(prefix):]
    match = UNIT.match(name)
    if not match:
        return "htt"
    return match.group(1) + ("[*]" if match.group(2) else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeatable")
    parser.add_argument("--buffers", default=r"^sg13g2_buf_\d+$", help="masters counted as buffers")
    parser.add_argument("--prefix", default="", help="instance path of the block inside a wrapper, such as u_htt.")
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    buffer = re.compile(args.buffers)
    text = open(args.netlist, encoding="utf-8").read()
    body = text[text.index(";", text.index("module")) + 1:]
    rows = collections.OrderedDict()
    unknown = set()
    for master, name in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if master not in areas:
            unknown.add(master)
            continue
        row = rows.setdefault(unit_of(name, args.prefix), collections.Counter())
        is_macro = master.startswith("RM_")
        row["cells"] += 1
        row["area"] += areas[master]
        if is_macro:
            row["macros"] += 1
            row["macro_area"] += areas[master]
        elif buffer.match(master):
            row["buffers"] += 1
            row["buffer_area"] += areas[master]
        elif master.startswith("sg13g2_tie"):
            row["ties"] += 1
        if master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df"):
            row["registers"] += 1
    if unknown:
        print("no Liberty area for: " + ", ".join(sorted(unknown)), file=sys.stderr)
        return 1

    header = ("unit", "cells", "buffers", "ties", "without buffers", "registers",
              "logic area um2", "without buffers um2", "macro area um2")
    table = []
    total = collections.Counter()
    for unit in sorted(rows):
        row = rows[unit]
        total.update(row)
        table.append((unit, row))
    table.append(("total", total))
    print(" | ".join(header))
    for unit, row in table:
        logic = row["area"] - row["macro_area"]
        print(" | ".join([
            unit,
            str(row["cells"] - row["macros"]),
            str(row["buffers"]),
            str(row["ties"]),
            str(row["cells"] - row["macros"] - row["buffers"]),
            str(row["registers"]),
            f"{logic:.0f}",
            f"{logic - row['buffer_area']:.0f}",
            f"{row['macro_area']:.0f}",
        ]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
