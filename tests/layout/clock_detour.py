#!/usr/bin/env python3
"""Copy a routed DEF with the longest plain segment of one net on one layer sent out and back."""

import argparse
import re
import sys

SEGMENT = re.compile(r"^(\s*)(NEW|\+ ROUTED) (\S+) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--net", required=True)
    parser.add_argument("--layer", default="Metal5")
    parser.add_argument("--length", type=float, required=True, help="um out, and as much back")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    units = die = None
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
            break
    if units is None or die is None:
        sys.exit(f"clock_detour: {args.def_file} has no UNITS or DIEAREA")

    # the net's lines, from its name to the closing semicolon
    start = next((k for k, line in enumerate(lines) if line.startswith(f"    - {args.net} ")), None)
    if start is None:
        sys.exit(f"clock_detour: no net {args.net} in {args.def_file}")
    end = next(k for k in range(start, len(lines)) if lines[k].rstrip().endswith(";"))

    best = None
    for k in range(start, end + 1):
        match = SEGMENT.match(lines[k])
        if not match or match.group(3) != args.layer:
            continue
        x1, y1 = int(match.group(4)), int(match.group(5))
        x2 = x1 if match.group(6) == "*" else int(match.group(6))
        y2 = y1 if match.group(7) == "*" else int(match.group(7))
        length = abs(x2 - x1) + abs(y2 - y1)
        if best is None or length > best[0]:
            best = (length, k, match.group(1), match.group(2), x1, y1, x2, y2)
    if best is None:
        sys.exit(f"clock_detour: {args.net} has no plain segment on {args.layer}")

    # out toward the middle of the die, along, and back to the far end
    _, k, indent, keyword, x1, y1, x2, y2 = best
    offset = round(args.length * units)
    layer = args.layer
    if y1 == y2:
        out = y1 + (offset if y1 < (die[1] + die[3]) // 2 else -offset)
        if not die[1] <= out <= die[3]:
            sys.exit(f"clock_detour: a detour of {args.length} um leaves the die")
        detour = [f"{indent}{keyword} {layer} ( {x1} {y1} ) ( * {out} )",
                  f"{indent}NEW {layer} ( {x1} {out} ) ( {x2} * )",
                  f"{indent}NEW {layer} ( {x2} {out} ) ( * {y2} )"]
    else:
        out = x1 + (offset if x1 < (die[0] + die[2]) // 2 else -offset)
        if not die[0] <= out <= die[2]:
            sys.exit(f"clock_detour: a detour of {args.length} um leaves the die")
        detour = [f"{indent}{keyword} {layer} ( {x1} {y1} ) ( {out} * )",
                  f"{indent}NEW {layer} ( {out} {y1} ) ( * {y2} )",
                  f"{indent}NEW {layer} ( {out} {y2} ) ( {x2} * )"]
    lines[k:k + 1] = detour
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"clock_detour: {args.net} on {layer} from ({x1 / units:.2f}, {y1 / units:.2f}) to "
          f"({x2 / units:.2f}, {y2 / units:.2f}) um goes {args.length:.0f} um out and back")


if __name__ == "__main__":
    main()
