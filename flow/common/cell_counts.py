#!/usr/bin/env python3
"""Counts the cells of a flat netlist by kind and threshold flavour, and holds the SLVT share."""

import argparse
import collections
import re
import sys

CELL_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count(path):
    cells = collections.Counter()
    flavours = collections.Counter()
    flops = 0
    scan_flops = 0
    clock_gates = 0
    macros = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = CELL_LINE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            flavour = FLAVOUR.search(master)
            if not flavour:
                macros[master] += 1
                continue
            cells[master] += 1
            flavours[flavour.group(1)] += 1
            if master.startswith(("DFF", "SDF", "ASYNC_DFF")):
                flops += 1
            if master.startswith("SDF"):
                scan_flops += 1
            if master.startswith("ICG"):
                clock_gates += 1
    return cells, flavours, flops, scan_flops, clock_gates, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--slvt-limit", type=float, default=0.35,
                        help="largest share of SLVT cells (default 0.35)")
    args = parser.parse_args()

    cells, flavours, flops, scan_flops, clock_gates, macros = count(args.netlist)
    total = sum(cells.values())
    if total == 0:
        print(f"FAIL: no standard cells found in {args.netlist}")
        return 1
    print(f"netlist {args.netlist}")
    print(f"cells {total}")
    print(f"flops {flops}")
    print(f"scan_flops {scan_flops}")
    print(f"clock_gates {clock_gates}")
    for master, number in sorted(macros.items()):
        print(f"macro {master} {number}")
    for flavour in ("L", "R", "SL"):
        print(f"share_{flavour}VT {flavours[flavour] / total:.3f}")
    slvt_share = flavours["SL"] / total
    if slvt_share > args.slvt_limit:
        print(f"FAIL: SLVT share {slvt_share:.3f} is above {args.slvt_limit:.2f}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
