#!/usr/bin/env python3
"""SLVT share of the standard cells of one level, from its placed or routed DEF."""

import argparse
import collections
import sys

from measure_common import MeasureError, STANDARD_CELL, cell_kind, components, read_def

LIMIT_PERCENT = 35.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    # Logic cells only: fill, decaps, taps and ties are left out, and so are macros and partitions.
    flavours = collections.Counter()
    left_out = collections.Counter()
    try:
        design = read_def(args.def_path, {"COMPONENTS"})
        if design.get("design") != args.level:
            raise MeasureError(f"{args.def_path} holds {design.get('design')}, not {args.level}")
        for _, master, *_ in components(design):
            kind = cell_kind(master)
            if kind != "cell":
                left_out[kind] += 1
                continue
            flavours[STANDARD_CELL.search(master).group(1)] += 1
    except (MeasureError, OSError, ValueError, IndexError) as error:
        print(f"FAIL slvt {args.level}: {error}")
        return 1

    total = sum(flavours.values())
    if total == 0:
        print(f"FAIL slvt {args.level}: no standard cells in {args.def_path}")
        return 1
    print(f"slvt {args.level} ({args.def_path})")
    print("  counted " + ", ".join(f"{flavours[name]} {label}" for name, label in
                                  (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM-Vt"))))
    print("  left out " + ", ".join(f"{left_out[kind]} {kind}" for kind in ("fill", "tap", "tie", "macro")))
    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"{verdict} slvt {args.level}: {share:.1f}% of {total} cells, limit {LIMIT_PERCENT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
