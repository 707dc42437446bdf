#!/usr/bin/env python3
"""Writes port-only stubs of the black-box partitions and the source list that a level is synthesized from."""

import argparse
import json
import os
import re
import subprocess
import sys


def module_file(sources, module):
    pattern = re.compile(r"^\s*module\s+" + re.escape(module) + r"\b", re.M)
    found = [path for path in sources if pattern.search(open(path).read())]
    if len(found) != 1:
        raise SystemExit(f"box_stubs: module {module} is declared in {len(found)} source files")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--box", action="append", required=True, help="black-box module")
    parser.add_argument("--out", required=True, help="folder for the stubs")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # A partition's own folder holds only its own modules, so the whole folder gives way to its stub
    box_folders = {os.path.dirname(os.path.abspath(module_file(args.sources, box))) for box in args.box}
    kept = [path for path in args.sources if os.path.dirname(os.path.abspath(path)) not in box_folders]

    stubs = []
    for box in args.box:
        ports_json = os.path.join(args.out, f"{box}_ports.json")
        run = subprocess.run([args.gatesyn, "ports", "--top", box, "-o", ports_json, *args.sources],
                             capture_output=True, text=True)
        if run.returncode != 0:
            sys.stderr.write(run.stdout + run.stderr)
            raise SystemExit(f"box_stubs: reading the ports of {box} failed")
        ports = json.load(open(ports_json))["modules"][box]["ports"]
        if not ports:
            raise SystemExit(f"box_stubs: {box} has no ports")

        # The stub declares no parameter, so an override in the parent fails elaboration
        # instead of being written onto the instance.
        lines = []
        for name, port in ports.items():
            if port["direction"] not in ("input", "output", "inout"):
                raise SystemExit(f"box_stubs: port {name} of {box} has direction {port['direction']}")
            width = len(port["bits"])
            bus = f" [{width - 1}:0]" if width > 1 else ""
            lines.append(f"  {port['direction']} wire{bus} {name}")
        stub = os.path.join(args.out, f"{box}_stub.v")
        with open(stub, "w") as out:
            out.write(f"// Port stub of {box}, written by tools/box_stubs.py from the RTL's ports\n")
            out.write(f"module {box} (\n" + ",\n".join(lines) + "\n);\nendmodule\n")
        stubs.append(stub)

    print(" ".join(kept + stubs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
