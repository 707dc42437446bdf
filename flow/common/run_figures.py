#!/usr/bin/env python3
"""Key figures of one partition run: slack, routing, area, cells and run time by stage."""

import argparse
import pathlib
import re
import sys

ELAPSED = re.compile(r"^Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)")
STAGES = ("2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
          "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized",
          "3_5_place_dp", "3_6_place_repair_timing", "4_1_cts", "5_1_grt", "5_2_route",
          "5_3_fillcell", "5_4_eco", "6_report")
TIMING_KEYS = [f"{check}_{kind}_{corner}" for corner in ("slow", "fast")
               for check in ("setup", "hold") for kind in ("wns", "tns")]


def fail(message):
    print(f"run_figures: {message}", file=sys.stderr)
    sys.exit(1)


def seconds(log):
    for line in log.read_text(errors="replace").splitlines():
        match = ELAPSED.match(line)
        if match:
            hours, minutes, rest = match.groups()
            return int(hours or 0) * 3600 + int(minutes) * 60 + float(rest)
    fail(f"{log} has no elapsed time")


def key_values(path):
    values = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and re.fullmatch(r"[a-z0-9_]+", fields[0]):
            values[fields[0]] = fields[1]
    return values


def router_markers(report):
    # The router's report holds one block per marker, each opening with its rule
    return sum(1 for line in report.read_text().splitlines() if line.startswith("violation type"))


def congestion_markers(report, log):
    # The global router writes its remaining overflow as markers in the same format, and no
    # file at all when none remains
    if not log.is_file():
        fail(f"missing {log}")
    if not report.is_file():
        return 0
    return sum(1 for line in report.read_text().splitlines() if line.startswith("violation type"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", type=pathlib.Path, required=True)
    parser.add_argument("--reports", type=pathlib.Path, required=True)
    parser.add_argument("--counts", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    timing = key_values(arguments.reports / "final_timing.rpt")
    missing = [key for key in TIMING_KEYS + ["cells", "cell_area_um2", "die_area_um2"] if key not in timing]
    if missing:
        fail(f"final_timing.rpt lacks {' '.join(missing)}")
    counts = key_values(arguments.counts)

    drc_report = arguments.reports / "5_route_drc.rpt"
    if not drc_report.is_file():
        fail(f"missing {drc_report}")

    figures = {key: timing[key] for key in TIMING_KEYS}
    figures["global_route_overflow_markers"] = congestion_markers(arguments.reports / "congestion.rpt",
                                                                   arguments.logs / "5_1_grt.log")
    figures["router_drc_markers"] = router_markers(drc_report)
    figures["die_area_um2"] = timing["die_area_um2"]
    figures["cell_area_um2"] = timing["cell_area_um2"]
    figures["utilization_pct"] = f"{100 * float(timing['cell_area_um2']) / float(timing['die_area_um2']):.1f}"
    figures["cells"] = timing["cells"]
    for key in ("flops", "share_SLVT"):
        if key in counts:
            figures[key] = counts[key]

    total = 0.0
    for stage in STAGES:
        log = arguments.logs / f"{stage}.log"
        if not log.is_file():
            fail(f"missing {log}")
        elapsed = seconds(log)
        total += elapsed
        figures[f"time_{stage}_s"] = f"{elapsed:.0f}"
    figures["time_total_s"] = f"{total:.0f}"

    for key, value in figures.items():
        print(f"{key} {value}")


if __name__ == "__main__":
    main()
