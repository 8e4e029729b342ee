#!/usr/bin/env python3
"""Summarise a full path report: start, end, slack and the largest stage delays."""

import argparse
import re
import sys

# optional fanout, cap and slew, then delay, time, edge, pin and cell
STAGE = re.compile(r"^\s*(?:[\d.-]+\s+)*?([\d.-]+)\s+([\d.-]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*([\d.-]+)\s+slack\s+\((MET|VIOLATED)\)")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = None
        stages = []
        arrival = True
        for line in block.splitlines():
            if "data arrival time" in line:
                arrival = False
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
            match = STAGE.match(line)
            if match and arrival:
                stages.append((float(match.group(1)), match.group(3), match.group(4)))
        yield start, end, slack, stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", type=int, default=3, help="stages listed for each path")
    args = parser.parse_args()

    text = open(args.report, encoding="utf-8").read()
    found = list(paths(text))
    if not found:
        print(f"{args.report}: no paths", file=sys.stderr)
        return 1
    print("slack | start | end | stages | largest stage delays (ns)")
    for start, end, slack, stages in found:
        largest = sorted(stages, key=lambda stage: -stage[0])[:args.top]
        delays = ", ".join(f"{pin} {cell} {delay:.3f}" for delay, pin, cell in largest)
        print(f"{slack:.3f} | {start} | {end} | {len(stages)} | {delays}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
