#!/usr/bin/env python3
"""Compares the frame of a level's layout with an earlier release's: outline, pins and pin order in
the DEFs, the abstract's size and pins, and at the top the partitions' places and the rows."""

import argparse
import re
import sys

from measure_common import MeasureError, read_def

def def_frame(path):
    design = read_def(path, {"PINS", "COMPONENTS"})
    # A pin's place counts, not whether the placer may still move it
    # and the pin's net name is the netlist's, not the frame's
    pins = [re.sub(r"\+ NET \S+ ", "", " ".join(words)).replace("+ FIXED (", "+ PLACED (")
            for _, words in design["PINS"]]
    fixed = sum(1 for _, words in design["PINS"] if "FIXED" in words)
    partitions = {}
    for _, words in design["COMPONENTS"]:
        if len(words) > 2 and words[2] in ("wau_bank", "wau_query"):
            partitions[words[1]] = " ".join(words[2:])
    # Rows give the standard-cell regions, by place and size
    with open(path) as handle:
        rows = sorted(" ".join(line.split()[2:]) for line in handle if line.startswith("ROW "))
    return {"design": design.get("design"), "die": design["die"], "pins": pins, "fixed": fixed,
            "partitions": partitions, "rows": rows}


def lef_frame(path):
    """Macro size, and each pin's direction, use and shapes, in file order."""
    size, pins, pin, lines = None, [], None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words)
            elif words[0] == "PIN" and pin is None and len(words) > 1:
                pin, lines = words[1], []
            elif pin is not None and words[:2] == ["END", pin]:
                pins.append((pin, tuple(lines)))
                pin = None
            elif pin is not None:
                lines.append(" ".join(words))
    if size is None or not pins:
        raise MeasureError(f"{path}: no SIZE or no PIN")
    return {"size": size, "pins": pins}


def compare(report, label, old, new):
    if old == new:
        report.append(("PASS", label))
        return
    if isinstance(old, list) and isinstance(new, list):
        for index, (a, b) in enumerate(zip(old, new)):
            if a != b:
                report.append(("FAIL", f"{label}: entry {index} was '{str(a)[:90]}', now '{str(b)[:90]}'"))
                return
        report.append(("FAIL", f"{label}: {len(old)} entries before, {len(new)} now"))
    elif isinstance(old, dict) and isinstance(new, dict):
        for key in sorted(set(old) | set(new)):
            if old.get(key) != new.get(key):
                report.append(("FAIL", f"{label}: {key} was '{old.get(key)}', now '{new.get(key)}'"))
                return
    else:
        report.append(("FAIL", f"{label}: was '{old}', now '{new}'"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--new-def", required=True)
    parser.add_argument("--old-lef", help="the earlier abstract (partitions)")
    parser.add_argument("--new-lef", help="the new abstract (partitions)")
    args = parser.parse_args()

    report = []
    try:
        old, new = def_frame(args.old_def), def_frame(args.new_def)
        for frame, path in ((old, args.old_def), (new, args.new_def)):
            if frame["design"] != args.level:
                raise MeasureError(f"{path} holds {frame['design']}, not {args.level}")
            if not frame["pins"]:
                raise MeasureError(f"{path} has no pins")
        compare(report, f"outline ({len(new['pins'])} pins)", old["die"], new["die"])
        compare(report, "pins and pin order", old["pins"], new["pins"])
        if args.level == "telesto_wau":
            if not new["partitions"]:
                raise MeasureError(f"{args.new_def} places no partition")
            compare(report, f"partition places ({len(new['partitions'])})", old["partitions"], new["partitions"])
            compare(report, f"rows ({len(new['rows'])})", old["rows"], new["rows"])
        if bool(args.old_lef) != bool(args.new_lef):
            raise MeasureError("give both abstracts or neither")
        if args.old_lef:
            old_lef, new_lef = lef_frame(args.old_lef), lef_frame(args.new_lef)
            compare(report, "abstract size", old_lef["size"], new_lef["size"])
            compare(report, f"abstract pins and shapes ({len(new_lef['pins'])})", old_lef["pins"], new_lef["pins"])
    except (MeasureError, OSError, ValueError, KeyError) as error:
        print(f"FAIL frame {args.level}: {error}")
        return 1

    print(f"frame {args.level}: {args.new_def} against {args.old_def}")
    print(f"  pins FIXED rather than PLACED: {old['fixed']} before, {new['fixed']} now")
    for verdict, label in report:
        print(f"  {verdict} {label}")
    failed = [label for verdict, label in report if verdict == "FAIL"]
    print(f"{'FAIL' if failed else 'PASS'} frame {args.level}: {len(report) - len(failed)} of {len(report)} "
          f"items unchanged")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
