#!/usr/bin/env python3
import argparse
import math
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from respin_gates import CHANGES, SPARE, attribute, compare, fail, read_design, unescape  # noqa: E402
from spares import write_png  # noqa: E402
from utilization import read_lefs  # noqa: E402

COLOURS = [(210, 40, 40), (30, 150, 60)]


def centre(design, masters, name):
    master, _, x, y, orient = design["components"][name]
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def draw(path, design, masters, groups, used, loads, width=900):
    x0, y0, x1, y1 = design["die"]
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

    fill(design["die"], (235, 235, 235))
    for name, (master, _, x, y, _) in design["components"].items():
        klass = masters[master][2]
        if klass.startswith("BLOCK"):
            fill((x, y, x + masters[master][0], y + masters[master][1]), (170, 170, 170))
        elif klass.startswith("CORE") and "SPACER" not in klass:
            dot(centre(design, masters, name), 0.5, (200, 215, 235))
    for point in groups.values():
        dot(point, 2, (90, 90, 90))
    for index, change in enumerate(CHANGES.values()):
        colour = COLOURS[index % len(COLOURS)]
        for spare, load in loads.get(change, []):
            line(centre(design, masters, spare), centre(design, masters, load), colour)
        for spare in used.get(change, []):
            dot(centre(design, masters, spare), 3, colour)
    write_png(path, width, height, pixels)


def write_table(path, picture, groups, group_use, used, spares, title="Spare cells of the respin", comment=None):
    names = list(CHANGES.values())
    takes = []
    for name in names:
        members = used.get(name, [])
        homes = sorted({SPARE.match(unescape(spare)).group(1) for spare in members})
        listed = ", ".join(homes[:-1]) + " and " + homes[-1] if len(homes) > 1 else "".join(homes)
        takes.append(f"{len(members)} spare gates for the {name}, from {'groups' if len(homes) > 1 else 'group'} "
                     f"{listed}")
    text = (f"The respin takes {', and '.join(takes)}. The first table lists every spare group with the "
            "spares that each change uses in it, and the second each used spare with the nets that its pins "
            "join in the respin.")
    if picture:
        colours = " and ".join(f"those of the {name} {colour}" for name, colour in zip(names, ("red", "green")))
        text += (" In the map the macros are grey, the cells pale blue and the spare groups dark grey. The used "
                 f"spares are larger dots, {colours}, each joined to the cells whose inputs it now drives.")
    lines = [f".. {comment}", ""] if comment else []
    lines += [title, "=" * len(title), "", *textwrap.wrap(text, 90)]
    if picture:
        lines += ["", f".. image:: {os.path.relpath(picture, os.path.dirname(os.path.abspath(path)))}"]
    lines += ["", ".. list-table:: Spare groups", "   :header-rows: 1", "", "   * - group", "     - x (um)",
              "     - y (um)"]
    lines += [f"     - {name}" for name in names]
    for group in sorted(groups, key=lambda label: [int(part) if part.isdigit() else part
                                                    for part in label.replace("_", " ").split()]):
        lines += [f"   * - {group}", f"     - {groups[group][0]:.1f}", f"     - {groups[group][1]:.1f}"]
        for name in names:
            taken = sorted(group_use.get((group, name), []))
            lines.append(f"     - {', '.join(taken)}" if taken else "     -")
    lines += ["", ".. list-table:: Used spares", "   :header-rows: 1", "", "   * - spare", "     - change",
              "     - pins and nets"]
    for name in names:
        for spare in sorted(used.get(name, [])):
            pins = ", ".join(f"{pin} {unescape(now)}" for pin, (_, now) in sorted(spares[spare].items()))
            lines += [f"   * - {unescape(spare)}", f"     - {name}", f"     - {pins}"]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("respin_def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--table", required=True, help="reStructuredText map of the used spares")
    parser.add_argument("--picture", help="PNG map of the used spares")
    parser.add_argument("--prefix", default="", help="instance path of the block inside a wrapper, such as u_htt.")
    parser.add_argument("--title", default="Spare cells of the respin", help="title of the table")
    parser.add_argument("--comment", help="comment line at the head of the table, such as its generator")
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    base = read_design(args.base_def)
    respin = read_design(args.respin_def)
    faults, spares, _ = compare(base, respin)
    if faults:
        fail("; ".join(faults[:5]))
    used, unknown = attribute(spares, respin, args.prefix)
    if unknown:
        fail(f"{len(unknown)} sets of spares join no single change")

    points = {}
    for name in respin["components"]:
        match = SPARE.match(unescape(name))
        if match:
            points.setdefault(match.group(1), []).append(centre(respin, masters, name))
    groups = {group: (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
              for group, members in points.items()}

    group_use = {}
    loads = {}
    for change, members in used.items():
        for spare in members:
            match = SPARE.match(unescape(spare))
            group_use.setdefault((match.group(1), change), []).append(unescape(spare)[len(f"spare_{match.group(1)}_"):])
            for _, now in spares[spare].values():
                for instance, _ in respin["nets"].get(now, []):
                    if instance != "PIN" and not SPARE.match(unescape(instance)) and \
                            base["pins"].get(instance) != respin["pins"].get(instance):
                        loads.setdefault(change, []).append((spare, instance))

    write_table(args.table, args.picture, groups, group_use, used, spares, args.title, args.comment)
    if args.picture:
        draw(args.picture, respin, masters, groups, used, loads)
    for change in CHANGES.values():
        members = used.get(change, [])
        homes = len({SPARE.match(unescape(name)).group(1) for name in members})
        print(f"respin_map: {change}, {len(members)} spares in {homes} group{'s' if homes != 1 else ''}")


if __name__ == "__main__":
    main()
