#!/usr/bin/env python3
import argparse
import re
import sys


def fail(text):
    print(f"utilization: FAIL, {text}")
    sys.exit(1)


def read_lefs(paths):
    """Masters as {name: (width, height, class)} and sites as {name: (width, height)}."""
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        size = None
        klass = ""
        try:
            lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        properties = False
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = False
            elif properties:
                continue
            elif words[0] in ("MACRO", "SITE") and len(words) > 1 and kind != "MACRO":
                kind, name, size, klass = words[0], words[1], None, ""
            elif kind and words[0] == "CLASS":
                klass = " ".join(words[1:])
            elif kind and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif kind and words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None:
                    fail(f"{kind.lower()} {name} in {path} has no size")
                if kind == "MACRO":
                    masters[name] = (size[0], size[1], klass)
                else:
                    sites[name] = size
                kind = name = None
    return masters, sites


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else None


def read_def(path):
    """Scale, die box, rows and components {name: (master, x, y)} in microns."""
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    body = section(text, "COMPONENTS")
    if not units or not die or body is None:
        fail(f"{path} has no units, die area or components")
    scale = float(units.group(1))
    rows = [
        (site, int(x) / scale, int(y) / scale, int(count), int(step) / scale)
        for site, x, y, count, step in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    ]
    components = {}
    for entry in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         entry, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
        elif entry.strip():
            fail(f"component without a place in {path}: {entry.split()[1] if len(entry.split()) > 1 else entry}")
    return {"die": tuple(int(value) / scale for value in die.groups()), "rows": rows, "components": components}


def core_box(layout, sites):
    """The rows' bounding box, which is the core: rows are cut only around macros."""
    if not layout["rows"]:
        fail("the DEF has no rows")
    boxes = []
    for site, x, y, count, step in layout["rows"]:
        if site not in sites:
            fail(f"site {site} is in no LEF")
        boxes.append((x, y, x + count * step, y + sites[site][1]))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def areas(layout, masters):
    """Standard-cell and macro area in um2; fill is left out."""
    cells = macros = 0.0
    for name, (master, _, _) in layout["components"].items():
        if master not in masters:
            fail(f"master {master} of {name} is in no LEF")
        width, height, klass = masters[master]
        if klass.startswith("BLOCK"):
            macros += width * height
        elif klass.startswith("CORE") and "SPACER" not in klass:
            cells += width * height
    return cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--min", type=float, required=True, help="least utilization, percent")
    parser.add_argument("--max", type=float, required=True, help="greatest utilization, percent")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    layout = read_def(args.def_file)
    x0, y0, x1, y1 = core_box(layout, sites)
    core = (x1 - x0) * (y1 - y0)
    cells, macros = areas(layout, masters)
    share = 100.0 * (cells + macros) / core
    print(f"utilization: {share:.1f}% = ({cells:.0f} um2 of cells + {macros:.0f} um2 of macros) / {core:.0f} um2 of core")
    if not args.min <= share <= args.max:
        fail(f"{share:.1f}% lies outside {args.min:g} to {args.max:g}%")
    print(f"utilization: pass, within {args.min:g} to {args.max:g}%")


if __name__ == "__main__":
    main()
