#!/usr/bin/env python3
"""Tabulate the worst static drop of each supply rail over several feed patterns."""
import argparse
import json
import os
import re
import sys
import tomllib

DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)")


def feed_points(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    return {net: len(points) for net, points in sources.items()}


def drops(folder):
    """Worst drop of each rail, from a run's report.json."""
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("report.json has no ir check")
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"cannot read {item.get('name')}: {item.get('text')!r}")
        percent, limit, millivolts, _, x, y = match.groups()
        rails[item["name"][5:]] = {"percent": float(percent), "limit": float(limit), "mv": float(millivolts),
                                   "at": (float(x), float(y)), "status": item.get("status")}
    if not rails:
        raise ValueError(f"the ir check lists no rail ({check.get('status')})")
    return check.get("status"), rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("NAME", "SOURCES", "FOLDER"),
                        help="case name, its feed points and the run's out folder, repeatable")
    options = parser.parse_args()

    rows = []
    faults = []
    for name, sources, folder in options.case:
        try:
            points = feed_points(sources)
            status, rails = drops(folder)
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            faults.append(f"{name}: FAIL, {error}")
            rows.append((name, "", "", "", "failed", folder))
            continue
        within = all(rail["status"] == "pass" and rail["percent"] <= rail["limit"] for rail in rails.values())
        verdict = "pass" if status == "pass" and within else "FAIL"
        if verdict != "pass":
            faults.append(f"{name}: FAIL, ir check {status}")
        nets = sorted(rails)
        rows.append((name, " / ".join(str(points.get(net, 0)) for net in nets),
                     "  ".join(f"{net} {rails[net]['percent']:.3f}% {rails[net]['mv']:.2f} mV" for net in nets),
                     f"{max(rail['limit'] for rail in rails.values()):g}%", verdict, folder))

    header = ("case", "feed points", "worst drop", "limit", "ir", "out folder")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    for fault in faults:
        print(fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
