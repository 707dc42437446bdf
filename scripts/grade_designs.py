#!/usr/bin/env python3
"""Writes or checks each speed grade's design files from the grades' files in constraints/grades."""

import argparse
import json
import re
import sys
from pathlib import Path

# The 1.125 GHz grade's files are the sources. Every other grade's file is a copy of its level's
# source with the period of clk and the flow's constraints of that grade.
BASE_GRADE = "1g125"
LEVELS = {
    "telesto_wau": "design.json",
    "wau_bank": "designs/wau_bank.json",
    "wau_query": "designs/wau_query.json",
}
GRADE_LINE = re.compile(r"^\s*set\s+::wau_(\w+)\s+(\S+)\s*$")


def read_grade(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = GRADE_LINE.match(text)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {text}")
        values[match.group(1)] = match.group(2)
    if not {"grade", "clk_period"} <= set(values):
        raise ValueError(f"{path}: needs both ::wau_grade and ::wau_clk_period")
    if values["grade"] != path.stem:
        raise ValueError(f"{path}: names grade {values['grade']}, not {path.stem}")
    return float(values["clk_period"])


def grade_path(level, grade):
    if grade == BASE_GRADE:
        return Path(LEVELS[level])
    return Path("designs") / f"{level}_{grade}.json"


def grade_design(base, level, grade, period_ps):
    design = json.loads(json.dumps(base))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        raise ValueError(f"{LEVELS[level]}: no single clock entry for clk")
    clocks[0]["period_ns"] = round(period_ps / 1000.0, 6)
    clocks[0]["target_ns"] = round(period_ps / 1000.0, 6)
    design["flow"]["sdc"] = [f"constraints/grades/{grade}.tcl", f"constraints/{level}.func.sdc"]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grades", default="constraints/grades", help="folder of the grades' files")
    parser.add_argument("--check", action="store_true", help="compare the committed files, write nothing")
    args = parser.parse_args()

    grades = {path.stem: path for path in sorted(Path(args.grades).glob("*.tcl"))}
    if BASE_GRADE not in grades:
        print(f"FAIL design files: no file for grade {BASE_GRADE} in {args.grades}")
        return 1
    failures = 0
    for level, source in LEVELS.items():
        base = json.loads(Path(source).read_text())
        for grade, path in grades.items():
            try:
                design = grade_design(base, level, grade, read_grade(path))
            except ValueError as error:
                print(f"FAIL design files: {error}")
                return 1
            target = grade_path(level, grade)
            text = json.dumps(design, indent=2) + "\n"
            if not args.check:
                target.write_text(text)
                continue
            if not target.exists() or json.loads(target.read_text()) != design:
                print(f"FAIL design files: {target} differs from grade {grade} ({path})")
                failures += 1
            else:
                print(f"PASS design files: {target}, clk {design['clocks'][0]['period_ns']} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
