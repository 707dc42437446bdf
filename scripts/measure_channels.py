#!/usr/bin/env python3
"""Channel widths between the partitions of the unit top, and the south edge channel's height."""

import argparse
import re
import sys

from measure_common import MeasureError, components, outline, read_def, read_geometry, read_lef_sizes

PARTITION_MASTERS = ("wau_bank", "wau_query")


def read_regions(design):
    regions = []
    for number, words in design["REGIONS"]:
        values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
        if len(values) % 4 or not values:
            raise MeasureError(f"{design['path']}:{number}: region {words[1]} not understood")
        dbu = design["dbu"]
        for index in range(0, len(values), 4):
            x0, y0, x1, y1 = (value / dbu for value in values[index:index + 4])
            regions.append((words[1], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="the partitions' LEFs")
    args = parser.parse_args()

    failures = 0
    try:
        geometry = read_geometry()
        limit = float(geometry["channel_max_width"])
        south_x0, _, south_x1, _ = (float(value) for value in geometry["region(south)"].split())
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_path, {"COMPONENTS", "REGIONS"})
        boxes = {}
        seen = set()
        for name, master, x, y, orientation, _ in components(design):
            if master in PARTITION_MASTERS:
                seen.add(master)
                if master not in sizes:
                    raise MeasureError(f"no LEF size for {master}")
                boxes[name] = outline(x, y, orientation, sizes[master], design["dbu"])
        regions = read_regions(design)
        # Areas of the floorplan that hold the top's own cells are not plain channels
        for name in geometry["top_cell_regions"].split():
            x0, y0, x1, y1 = (float(value) for value in geometry[f"region({name})"].split())
            if name not in ("c2", "south", "east"):
                regions.append((name, x0, y0, x1, y1))
        for master in PARTITION_MASTERS:
            if master not in seen:
                raise MeasureError(f"no {master} instance in {args.def_path}")
        die_y0 = design["die"][1] / design["dbu"]
    except (MeasureError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL channels: {error}")
        return 1

    def judge(label, width):
        nonlocal failures
        verdict = "PASS" if width <= limit + 1e-6 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} channels {label}: {width:.2f} um, limit {limit:.0f} um")

    # Neighbours side by side: the next partition to the east whose height overlaps.
    # A wider gap passes only where a fenced region or a floorplan area of top cells splits it
    # into narrow strips.
    print(f"channels ({args.def_path}): {len(boxes)} partitions, {len(regions)} regions of top cells")
    names = sorted(boxes, key=lambda name: boxes[name][0])
    for index, west in enumerate(names):
        wx0, wy0, wx1, wy1 = boxes[west]
        east = next((name for name in names[index + 1:]
                     if boxes[name][1] < wy1 and boxes[name][3] > wy0 and boxes[name][0] >= wx1 - 1e-6), None)
        if east is None:
            continue
        ex0 = boxes[east][0]
        gap = ex0 - wx1
        inside = [region for region in regions
                  if region[1] >= wx1 - 1e-6 and region[3] <= ex0 + 1e-6 and region[2] < wy1 and region[4] > wy0]
        if gap <= limit or not inside:
            judge(f"{west} to {east}", gap)
            continue
        inner_west = min(region[1] for region in inside)
        inner_east = max(region[3] for region in inside)
        names_inside = ", ".join(sorted({region[0] for region in inside}))
        print(f"  {west} to {east}: {gap:.2f} um with top cells in {names_inside}")
        judge(f"{west} to {names_inside}", inner_west - wx1)
        judge(f"{names_inside} to {east}", ex0 - inner_east)

    # South edge channel: every partition over the channel's span in the floorplan numbers
    for name in sorted(boxes):
        box = boxes[name]
        # A partition that only touches the channel's span by rounding is not over it
        if box[0] < south_x1 - 1.0 and box[2] > south_x0 + 1.0:
            judge(f"south edge under {name}", box[1] - die_y0)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
