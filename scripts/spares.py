#!/usr/bin/env python3
import argparse
import math
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import read_def, read_lefs  # noqa: E402

SPARE = re.compile(r"^spare_(\w+?)_(flop|nand|nor|mux|inv|tielo|tiehi|tie)\d+$")
BANK = re.compile(r"^g_bank\[(\d+)\]\.u_bank[./]")


def fail(text):
    print(f"spares: FAIL, {text}")
    sys.exit(1)


def centre(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def write_png(path, width, height, pixels):
    """pixels: rows of (r, g, b) tuples, top row first."""
    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, die, macros, cells, banks, groups, nearest, width=900):
    x0, y0, x1, y1 = die
    scale = width / (x1 - x0)
    height = int(math.ceil((y1 - y0) * scale))
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(box, colour):
        left, bottom, right, top = box
        for row in range(max(0, int((y1 - top) * scale)), min(height, int(math.ceil((y1 - bottom) * scale)))):
            for column in range(max(0, int((left - x0) * scale)), min(width, int(math.ceil((right - x0) * scale)))):
                pixels[row][column] = colour

    def dot(point, radius, colour):
        x, y = point
        fill((x - radius / scale, y - radius / scale, x + radius / scale, y + radius / scale), colour)

    def line(start, end, colour):
        steps = int(max(abs(end[0] - start[0]), abs(end[1] - start[1])) * scale) + 1
        for step in range(steps + 1):
            share = step / steps
            dot((start[0] + (end[0] - start[0]) * share, start[1] + (end[1] - start[1]) * share), 0.5, colour)

    fill(die, (235, 235, 235))
    for box in macros:
        fill(box, (170, 170, 170))
    for point in cells:
        dot(point, 0.5, (200, 215, 235))
    for bank, point in banks.items():
        line(point, groups[nearest[bank][0]], (40, 90, 200))
    for point in banks.values():
        dot(point, 4, (40, 90, 200))
    for point in groups.values():
        dot(point, 3, (210, 40, 40))
    write_png(path, width, height, pixels)


def write_table(path, picture, banks, groups, group_area, nearest, share, title="Spare cells", comment=None):
    farthest = max(distance for _, distance in nearest.values())
    lines = [f".. {comment}", ""] if comment else []
    lines += [
        title,
        "=" * len(title),
        "",
        f"The {len(groups)} spare groups take {share:.2f}% of the standard-cell area. The nearest",
        f"group lies at most {farthest:.1f} um from the centre of each bank's pipeline cells.",
    ]
    if picture:
        lines += [
            "In the map the macros are grey, the cells pale blue, the spare groups red and",
            "the bank pipelines blue, each joined to its nearest group.",
            "",
            f".. image:: {os.path.relpath(picture, os.path.dirname(os.path.abspath(path)))}",
        ]
    lines += [
        "",
        ".. list-table:: Banks",
        "   :header-rows: 1",
        "",
        "   * - bank",
        "     - x (um)",
        "     - y (um)",
        "     - nearest group",
        "     - distance (um)",
    ]
    for bank in sorted(banks, key=lambda name: int(name[4:])):
        group, distance = nearest[bank]
        lines += [f"   * - {bank}", f"     - {banks[bank][0]:.1f}", f"     - {banks[bank][1]:.1f}",
                  f"     - {group}", f"     - {distance:.1f}"]
    lines += [
        "",
        ".. list-table:: Spare groups",
        "   :header-rows: 1",
        "",
        "   * - group",
        "     - x (um)",
        "     - y (um)",
        "     - area (um2)",
    ]
    for group in sorted(groups, key=lambda name: (re.sub(r"\d+$", "", name), int(re.search(r"\d*$", name).group() or 0))):
        lines += [f"   * - {group}", f"     - {groups[group][0]:.1f}", f"     - {groups[group][1]:.1f}",
                  f"     - {group_area[group]:.1f}"]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--min-share", type=float, default=2.5, help="least spare area, percent of the cell area")
    parser.add_argument("--max-distance", type=float, default=40.0, help="um from a bank's pipeline to a group")
    parser.add_argument("--table", help="reStructuredText map of banks and groups")
    parser.add_argument("--picture", help="PNG map of banks and groups")
    parser.add_argument("--prefix", default="", help="instance path of the block inside a wrapper, such as u_htt.")
    parser.add_argument("--title", default="Spare cells", help="title of the table")
    parser.add_argument("--comment", help="comment line at the head of the table, such as its generator")
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    layout = read_def(args.def_file)

    cell_area = spare_area = 0.0
    group_points = {}
    group_area = {}
    bank_points = {}
    macros = []
    cells = []
    for name, (master, x, y) in layout["components"].items():
        if master not in masters:
            fail(f"master {master} of {name} is in no LEF")
        width, height, klass = masters[master]
        if klass.startswith("BLOCK"):
            macros.append((x, y, x + width, y + height))
            continue
        if not klass.startswith("CORE") or "SPACER" in klass:
            continue
        point = (x + width / 2, y + height / 2)
        cell_area += width * height
        cells.append(point)
        spare = SPARE.match(name)
        if spare:
            spare_area += width * height
            group_points.setdefault(spare.group(1), []).append(point)
            group_area[spare.group(1)] = group_area.get(spare.group(1), 0.0) + width * height
        bank = BANK.match(name[len(args.prefix):] if args.prefix and name.startswith(args.prefix) else name)
        if bank:
            bank_points.setdefault(f"bank{bank.group(1)}", []).append(point)

    if not group_points:
        fail(f"no spare cell (spare_GROUP_KIND<n>) in {args.def_file}")
    if not bank_points:
        fail(f"no cell of g_bank[*].u_bank in {args.def_file}")
    groups = {group: centre(points) for group, points in group_points.items()}
    banks = {bank: centre(points) for bank, points in bank_points.items()}
    nearest = {}
    for bank, (x, y) in banks.items():
        distance, group = min((math.hypot(gx - x, gy - y), group) for group, (gx, gy) in groups.items())
        nearest[bank] = (group, distance)

    share = 100.0 * spare_area / cell_area
    print(f"spares: {len(groups)} groups, {spare_area:.0f} um2, {share:.2f}% of {cell_area:.0f} um2 of cells")
    for bank in sorted(banks, key=lambda name: int(name[4:])):
        print(f"spares: {bank} pipeline at ({banks[bank][0]:.1f}, {banks[bank][1]:.1f}) um, "
              f"group {nearest[bank][0]} {nearest[bank][1]:.1f} um away")

    if args.table:
        write_table(args.table, args.picture, banks, groups, group_area, nearest, share, args.title, args.comment)
    if args.picture:
        draw_map(args.picture, layout["die"], macros, cells, banks, groups, nearest)

    faults = []
    if share < args.min_share:
        faults.append(f"spare area {share:.2f}% is under {args.min_share:g}%")
    for bank in sorted(banks):
        if nearest[bank][1] > args.max_distance:
            faults.append(f"{bank} is {nearest[bank][1]:.1f} um from its nearest group, over {args.max_distance:g} um")
    if faults:
        fail("; ".join(faults))
    print("spares: pass")


if __name__ == "__main__":
    main()
