#!/usr/bin/env python3
"""CI checks of a placed partition, read from the reports of the placed step."""

import argparse
import pathlib
import re
import sys

# Macro orientations that turn the pins (on the master's west edge) towards the logic
ORIENTATION = [
    (re.compile(r"u_sram_lo\d"), "MY"),
    (re.compile(r"u_sram_hi\d"), "R0"),
    (re.compile(r"u_outbuf|u_sram_2p|fakeregfile"), "MY"),
]
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)")


def read(path, failures):
    if not path.is_file():
        failures.append(f"missing report {path}")
        return None
    return path.read_text().splitlines()


def check_constraints(log, failures):
    lines = read(log, failures)
    if lines is None:
        return
    try:
        begin = next(i for i, line in enumerate(lines) if line.startswith("constraints: begin"))
        end = next(i for i, line in enumerate(lines) if line.startswith("constraints: end"))
    except StopIteration:
        failures.append(f"{log}: the constraints were not read to the end")
        return
    for line in lines[begin + 1:end]:
        if UNMATCHED.search(line) or line.startswith(("Error", "[ERROR")):
            failures.append(f"constraint: {line.strip()}")


def check_setup(report, failures):
    lines = read(report, failures)
    if lines is None:
        return
    for index, line in enumerate(lines):
        if "unconstrained endpoint" in line:
            examples = [entry.strip() for entry in lines[index + 1:index + 6] if entry.startswith(" ")]
            failures.append(f"{line.strip()} {' '.join(examples)}")
        elif line.startswith("Warning"):
            print(f"note: {line.strip()}")


def check_macros(report, placement, expected, failures):
    lines = read(report, failures)
    if lines is None:
        return
    if len(lines) != expected:
        failures.append(f"{len(lines)} macros placed, {expected} expected")
    for line in lines:
        fields = line.split()
        if len(fields) != 10:
            failures.append(f"unparsed macro line: {line}")
            continue
        name, master, orient, status = fields[:4]
        if status not in ("FIRM", "FIXED", "LOCKED", "COVER"):
            failures.append(f"macro {name} is {status}, not fixed")
        if fields[8] != "inside=1":
            failures.append(f"macro {name} lies outside the core")
        if fields[9] != "overlaps=0":
            failures.append(f"macro {name} overlaps another macro")
        wanted = next((rule for pattern, rule in ORIENTATION if pattern.search(name) or pattern.search(master)), None)
        if wanted is None:
            failures.append(f"macro {name} ({master}) has no orientation rule")
        elif orient != wanted:
            failures.append(f"macro {name} is {orient}, its pins face the logic only in {wanted}")
    lines = read(placement, failures)
    if lines is not None and lines != ["placement pass"]:
        failures.append(f"placement: {' '.join(lines)[:300]}")


def check_supply(report, failures):
    lines = read(report, failures)
    if lines is None:
        return
    for net in ("VDD", "VSS"):
        if f"grid {net} pass" not in lines:
            failures.append(f"supply grid {net} is not fully joined")
    counts = [line for line in lines if line.startswith("open supply pins ")]
    if len(counts) != 1:
        failures.append("supply report has no count of open supply pins")
    elif counts[0] != "open supply pins 0":
        failures.append(f"{counts[0]}: " + " ".join(line for line in lines if line.startswith("open ")
                                                    and not line.startswith("open supply"))[:300])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=pathlib.Path, required=True, help="report folder of the placed step")
    parser.add_argument("--log", type=pathlib.Path, required=True, help="log of the placed step")
    parser.add_argument("--macros", type=int, required=True, help="number of macros in the partition")
    args = parser.parse_args()

    failures = []
    check_constraints(args.log, failures)
    check_setup(args.reports / "check_setup.rpt", failures)
    check_macros(args.reports / "macros.rpt", args.reports / "check_placement.rpt", args.macros, failures)
    check_supply(args.reports / "supply.rpt", failures)

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"placed checks: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
