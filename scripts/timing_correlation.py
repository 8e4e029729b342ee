#!/usr/bin/env python3
"""Compare the flow's endpoint slacks with the sign-off command's on one layout.

The flow's files are its endpoint reports (report_ends), the sign-off
command's the slack lines of its timing folder for func mode. Each side's
worst endpoints are looked up on the other side, and every difference must
stay within the tolerance.
"""
import argparse
import re
import sys

END_LINE = re.compile(r"^\s*(\S+)\s+\([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$")


def pin_name(text):
    return text.replace("\\", "")


def flow_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            match = END_LINE.match(line)
            if match:
                slacks.setdefault(pin_name(match.group(1)), float(match.group(4)))
    if not slacks:
        raise ValueError(f"{path}: no endpoint lines")
    return slacks


def signoff_slacks(path, side):
    # slack, min or max, check, 1 for a port, slack in ns, endpoint, startpoint
    checks = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}[side]
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}: unparsed slack line: {line.strip()}")
            if fields[1] == side and fields[2] in checks:
                name = pin_name(fields[5])
                value = float(fields[4])
                slacks[name] = min(value, slacks.get(name, value))
    if not slacks:
        raise ValueError(f"{path}: no {side} slack lines")
    return slacks


def compare(label, flow, signoff, count, tolerance):
    worst_signoff = sorted(signoff, key=signoff.get)[:count]
    worst_flow = sorted(flow, key=flow.get)[:count]
    rows = []
    faults = []
    for name in dict.fromkeys(worst_signoff + worst_flow):
        if name not in flow:
            faults.append(f"{label}: {name} is not among the flow's reported endpoints")
            continue
        if name not in signoff:
            faults.append(f"{label}: {name} has no slack in the sign-off files")
            continue
        difference = flow[name] - signoff[name]
        rows.append((signoff[name], flow[name], difference, name))
        if abs(difference) > tolerance:
            faults.append(f"{label}: {name} reads {flow[name]:+.4f} ns in the flow and {signoff[name]:+.4f} ns at sign-off")
    rows.sort()
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-setup", required=True)
    parser.add_argument("--flow-hold", required=True)
    parser.add_argument("--signoff-setup", required=True, help="slack lines of func mode at the slow corner")
    parser.add_argument("--signoff-hold", required=True, help="slack lines of func mode at the fast corner")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=0.05, help="ns")
    parser.add_argument("--label", default="layout")
    args = parser.parse_args()

    try:
        sides = [
            ("setup", flow_slacks(args.flow_setup), signoff_slacks(args.signoff_setup, "max")),
            ("hold", flow_slacks(args.flow_hold), signoff_slacks(args.signoff_hold, "min")),
        ]
    except (OSError, ValueError) as error:
        print(f"timing correlation {args.label}: FAIL, {error}")
        return 1

    failed = []
    for check, flow, signoff in sides:
        rows, faults = compare(check, flow, signoff, args.count, args.tolerance)
        failed += faults
        largest = max((abs(row[2]) for row in rows), default=0.0)
        print(f"timing correlation {args.label} {check}: {len(rows)} endpoints, largest difference {largest * 1000:.1f} ps")
        print(f"  {'sign-off':>9} {'flow':>9} {'diff ps':>8}  endpoint")
        for signoff_slack, flow_slack, difference, name in rows:
            print(f"  {signoff_slack:+9.4f} {flow_slack:+9.4f} {difference * 1000:+8.1f}  {name}")
    for fault in failed:
        print(f"  {fault}")
    verdict = "FAIL" if failed else "pass"
    print(f"timing correlation {args.label}: {verdict}, {args.count} worst endpoints of each side within"
          f" {args.tolerance * 1000:.0f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
