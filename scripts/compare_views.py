#!/usr/bin/env python3
"""Compares a partition's hand-off views with an earlier build's: the GDS by its shapes and cells,
the abstract LEF and the Liberty views of every corner by their text."""

import argparse
import os
import sys

import klayout.db as db

CORNERS = ("slow", "typical", "fast")


def gds_item(old, new):
    """The two GDS files hold the same cells, shapes and instances (their dates may differ)."""
    layouts = []
    for path in (old, new):
        if not os.path.isfile(path):
            return False, f"no file {path}"
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    diff = db.LayoutDiff()
    if not diff.compare(layouts[0], layouts[1], db.LayoutDiff.Silent):
        return False, f"{new} differs from {old}"
    return True, f"{layouts[1].cells()} cells, the same shapes and instances"


def text_item(old, new):
    for path in (old, new):
        if not os.path.isfile(path):
            return False, f"no file {path}"
    with open(old, "rb") as handle:
        old_text = handle.read()
    with open(new, "rb") as handle:
        new_text = handle.read()
    if old_text != new_text:
        return False, f"{new} differs from {old}"
    return True, f"{len(new_text):,} bytes equal"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--old", required=True, help="the earlier build folder")
    parser.add_argument("--new", required=True, help="this build folder")
    args = parser.parse_args()

    level = args.level
    items = [("gds", gds_item(f"{args.old}/{level}/final.gds", f"{args.new}/{level}/final.gds")),
             ("lef", text_item(f"{args.old}/{level}/abstract/{level}.lef",
                               f"{args.new}/{level}/abstract/{level}.lef"))]
    for corner in CORNERS:
        items.append((f"liberty {corner}", text_item(f"{args.old}/{level}/abstract/{level}_{corner}.lib",
                                                     f"{args.new}/{level}/abstract/{level}_{corner}.lib")))
    failed = 0
    for name, (passed, text) in items:
        print(f"  {name}: {'same' if passed else 'FAIL'}, {text}")
        failed += not passed
    if failed:
        print(f"FAIL views {level}: {failed} of {len(items)} items differ from {args.old}")
        return 1
    print(f"PASS views {level}: {len(items)} of {len(items)} items equal to {args.old}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
