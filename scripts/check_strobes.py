#!/usr/bin/env python3
"""Checks that the APB slave's decoded access strobes are named nets of the unit's netlists."""

import argparse
import re
import sys

KEPT = re.compile(r"\(\*\s*keep\s*\*\)\s*logic\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;")
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + IDENTIFIER + r"\s*;")
PIN = re.compile(r"\.\w+\s*\(\s*" + IDENTIFIER + r"\s*\)")


class CheckError(Exception):
    pass


def kept_in_rtl(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    return set(KEPT.findall(text))


def read_netlist(path):
    """Returns the declared wires and the nets on some pin, by name without the escape."""
    wires = set()
    connected = set()
    modules = 0
    try:
        with open(path) as handle:
            for line in handle:
                if line.lstrip().startswith("module "):
                    modules += 1
                wire = WIRE.match(line)
                if wire:
                    wires.add(wire.group(1).lstrip("\\"))
                for net in PIN.findall(line):
                    connected.add(net.lstrip("\\"))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not modules or not wires:
        raise CheckError(f"{path} holds no module with wires")
    return wires, connected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="the module that declares the strobes as kept nets")
    parser.add_argument("--instance", required=True, help="its instance in the top")
    parser.add_argument("--strobe", action="append", default=[], help="a strobe's name in the module")
    parser.add_argument("--netlist", action="append", default=[])
    args = parser.parse_args()

    try:
        if not args.strobe or not args.netlist:
            raise CheckError("no strobe or no netlist given")

        # The list and the RTL's kept nets must agree, so that neither loses a strobe unseen.
        kept = kept_in_rtl(args.rtl)
        listed = set(args.strobe)
        if kept != listed:
            raise CheckError(f"the strobes listed and the kept nets of {args.rtl} differ: "
                             f"not kept {sorted(listed - kept)}, not listed {sorted(kept - listed)}")

        failed = 0
        for path in args.netlist:
            wires, connected = read_netlist(path)
            missing = []
            for strobe in args.strobe:
                name = f"{args.instance}.{strobe}"
                if name not in wires:
                    missing.append(f"{name} missing")
                elif name not in connected:
                    missing.append(f"{name} on no pin")
            for problem in missing:
                print(f"FAIL strobes {path}: {problem}")
            if missing:
                failed += 1
            else:
                print(f"PASS strobes {path}: {len(args.strobe)} named nets, each on a pin")
    except CheckError as error:
        print(f"FAIL strobes: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
