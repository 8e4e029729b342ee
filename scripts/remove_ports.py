#!/usr/bin/env python3
"""Turn output ports of a flat Verilog netlist into wires, from standard input to output."""

import re
import sys


def main():
    names = sys.argv[1:]
    if not names:
        print("usage: remove_ports.py PORT.. < netlist > netlist", file=sys.stderr)
        return 2
    text = sys.stdin.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print("no module header", file=sys.stderr)
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) + len(names) != len(ports):
        missing = sorted(set(names) - set(ports))
        print("ports not found: " + " ".join(missing), file=sys.stderr)
        return 1
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", text)
        if count != 1:
            print(f"no single output declaration of {name}", file=sys.stderr)
            return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
