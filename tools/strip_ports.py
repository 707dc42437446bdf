#!/usr/bin/env python3
"""Copies a flat netlist for the equivalence check, less some output ports and logic-free cells."""

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", default=[], help="output port to take off")
    parser.add_argument("--remove-cells", action="append", default=[], help="pattern of cell masters to drop")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"strip_ports: no module header in {args.netlist}")
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.port:
        if name not in ports:
            print(f"strip_ports: {args.netlist} has no port {name}")
            return 1
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, found = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
        if not found:
            print(f"strip_ports: no output declaration of {name}")
            return 1
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    kept = []
    removed = 0
    for statement in re.split(r"(?<=;)\n", text):
        match = re.match(r"\s*(\S+)\s+\S+\s*\(", statement)
        if match and any(fnmatch.fnmatch(match.group(1), pattern) for pattern in args.remove_cells):
            removed += 1
            continue
        kept.append(statement)
    open(args.output, "w").write("\n".join(kept))
    print(f"strip_ports: {args.output} without {', '.join(args.port) or 'no port'}, {removed} cells dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
