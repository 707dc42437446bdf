#!/usr/bin/env python3
"""Utilization of a partition from its placed or routed DEF, against the floorplan's target."""

import argparse
import sys

from measure_common import MeasureError, cell_kind, components, read_def, read_geometry, read_lef_sizes

# Allowed band below the target, in points. The routed figure is the one that counts, and must lie
# at or under the target and within one point of it. At placement the clock tree, hold buffers and
# repair are still to come, so the placed figure may lie further below.
BAND_FINAL = 1.0
BAND_PLACED = 4.0

TARGET_KEYS = {"wau_bank": "bank_utilization", "wau_query": "query_utilization"}


def is_routed(design):
    return any("ROUTED" in words for _, words in design["NETS"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGET_KEYS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs")
    args = parser.parse_args()

    try:
        target = 100.0 * float(read_geometry()[TARGET_KEYS[args.level]])
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_path, {"COMPONENTS", "NETS"})
        if design.get("design") != args.level:
            raise MeasureError(f"{args.def_path} holds {design.get('design')}, not {args.level}")
        area = {"cell": 0.0, "tie": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0}
        for name, master, *_ in components(design):
            if master not in sizes:
                raise MeasureError(f"no LEF size for {master} (instance {name})")
            width, height = sizes[master]
            area[cell_kind(master)] += width * height
        x0, y0, x1, y1 = (value / design["dbu"] for value in design["die"])
        die = (x1 - x0) * (y1 - y0)
    except (MeasureError, OSError, ValueError, IndexError) as error:
        print(f"FAIL utilization {args.level}: {error}")
        return 1

    stage = "final" if is_routed(design) else "placed"
    band = BAND_FINAL if stage == "final" else BAND_PLACED
    used = area["cell"] + area["tie"] + area["tap"] + area["macro"]
    utilization = 100.0 * used / die
    print(f"utilization {args.level} ({stage}, {args.def_path})")
    print(f"  die {die:.1f} um2, cells {area['cell'] + area['tie']:.1f}, taps {area['tap']:.1f}, "
          f"macros {area['macro']:.1f}, fill and decaps {area['fill']:.1f} (not counted)")
    verdict = "PASS" if target - band <= round(utilization, 1) <= target else "FAIL"
    print(f"{verdict} utilization {args.level}: {utilization:.1f}% against {target:.0f}% "
          f"(at most the target and within {band:.0f} points below it at the {stage} stage)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
