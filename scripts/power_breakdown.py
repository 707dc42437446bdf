#!/usr/bin/env python3
"""Power of each level on its workload run, by kind of cell and by unit, from the sign-off's
power/instances.tsv, with an earlier run beside it where one is given."""

import argparse
import re
import sys

KINDS = (
    ("memories", lambda name, cell: cell.startswith("fake")),
    ("memory clock gates", lambda name, cell: re.search(r"u_sram\w*[./](u_clock_gate|u_read_gate|u_write_gate)[./]", name)),
    ("clock tree and register clock gates", lambda name, cell: re.match(r"(clkbuf|clkload|memory_clock_tap|sram_clock_buffer)", name)
     or cell.startswith("ICG")),
    ("registers", lambda name, cell: re.match(r"(S?DFF|SDF|DHL|DLL)", cell)),
    ("hold buffers", lambda name, cell: re.match(r"hold\d", name)),
    ("port and feedthrough buffers", lambda name, cell: re.match(r"(port_buffer|input\d|output\d|feedthrough)", name)),
    ("repair buffers", lambda name, cell: re.match(r"(rebuffer|split\d|wire\d|max_cap|max_length|load_slew|repair)", name)),
    ("other logic", lambda name, cell: True),
)


def fail(message):
    sys.exit(f"FAIL power breakdown: {message}")


def read(path):
    """(kind totals, unit totals, total) in mW."""
    kinds = {kind: 0.0 for kind, _ in KINDS}
    units = {}
    total = 0.0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} has no instances header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number} is not six fields")
        name, cell = fields[0], fields[1]
        try:
            milliwatts = float(fields[5]) * 1000.0
        except ValueError:
            fail(f"{path}:{number} has no power figure")
        for kind, test in KINDS:
            if test(name, cell):
                kinds[kind] += milliwatts
                break
        unit = re.match(r"(u_[a-z0-9]+)[./]", name)
        if unit and not cell.startswith("fake"):
            units[unit.group(1)] = units.get(unit.group(1), 0.0) + milliwatts
        total += milliwatts
    if len(lines) < 2:
        fail(f"{path} lists no instance")
    return kinds, units, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=TSV")
    parser.add_argument("--before", action="append", default=[], metavar="NAME=TSV")
    parser.add_argument("--fixed", action="append", default=[], metavar="NAME=MW",
                        help="memory power that the sign-off adds to the instances (the specification's)")
    parser.add_argument("--units", type=int, default=6, help="largest units listed per level")
    args = parser.parse_args()

    def pairs(items):
        found = {}
        for item in items:
            name, _, path = item.partition("=")
            if not path:
                fail(f"{item} is not NAME=TSV")
            found[name] = path
        return found

    after = pairs(args.level)
    before = pairs(args.before)
    fixed = {}
    for name, value in pairs(args.fixed).items():
        try:
            fixed[name] = float(value)
        except ValueError:
            fail(f"--fixed {name}={value} is no figure")
    for name in before:
        if name not in after:
            fail(f"--before {name} has no --level")
    for name, path in after.items():
        kinds, units, total = read(path)
        old = read(before[name]) if name in before else None
        print(f"{name}")
        header = "  {:<38} {:>9}".format("part", "mW")
        if old:
            header = "  {:<38} {:>9} {:>9} {:>9}".format("part", "before", "after", "saving")
        print(header)
        rows = [(kind, kinds[kind], old[0][kind] if old else None) for kind, _ in KINDS]
        largest = sorted(units, key=lambda unit: -units[unit])[:args.units]
        rows += [(f"  of which {unit}", units[unit], old[1].get(unit, 0.0) if old else None) for unit in largest]
        if name in fixed:
            rows.append(("memories, fixed by the specification", fixed[name], fixed[name] if old else None))
            total += fixed[name]
            if old:
                old = (old[0], old[1], old[2] + fixed[name])
        rows.append(("total", total, old[2] if old else None))
        for label, value, previous in rows:
            if old:
                print("  {:<38} {:>9.3f} {:>9.3f} {:>9.3f}".format(label, previous, value, previous - value))
            else:
                print("  {:<38} {:>9.3f}".format(label, value))


if __name__ == "__main__":
    main()
