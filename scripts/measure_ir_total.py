#!/usr/bin/env python3
"""Feed points of the unit top from its sign-off configuration, and the drop summed over both levels."""

import argparse
import re
import sys
import tomllib

DROP_LINE = re.compile(r"^drop (\S+) (VDD|VSS) ([0-9.]+) mV ([0-9.]+) %$")


def write_sources(config, path):
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources.get("VDD") or not sources.get("VSS"):
        print(f"FAIL ir drop: no [power] sources for VDD and VSS in {config}")
        return 1
    with open(path, "w") as handle:
        handle.write(f"# Feed points of the unit top, from {config}\n")
        for net in ("VDD", "VSS"):
            for layer, x, y in sources[net]:
                handle.write(f"{net} {layer} {x} {y}\n")
    return 0


def limit_of(path):
    with open(path, "rb") as handle:
        return float(tomllib.load(handle)["limits"]["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write-sources", nargs=2, metavar=("CONFIG", "OUT"))
    parser.add_argument("--top", help="drop results of the top")
    parser.add_argument("--partition", action="append", default=[], help="drop results of a partition")
    parser.add_argument("--top-limits")
    parser.add_argument("--partition-limits")
    args = parser.parse_args()
    if args.write_sources:
        return write_sources(*args.write_sources)

    drops = {}
    try:
        for path in [args.top] + args.partition:
            found = 0
            with open(path) as handle:
                for line in handle:
                    match = DROP_LINE.match(line.strip())
                    if match:
                        drops[(match.group(1), match.group(2))] = float(match.group(4))
                        found += 1
                    elif not line.startswith("power "):
                        raise ValueError(f"{path}: line not understood: {line.strip()}")
            if found != 2:
                raise ValueError(f"{path}: {found} rails reported, expected VDD and VSS")
        limit = limit_of(args.top_limits) + limit_of(args.partition_limits)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL ir drop total: {error}")
        return 1

    failures = 0
    top_level = open(args.top).readline().split()[1]
    for net in ("VDD", "VSS"):
        partitions = {level: value for (level, rail), value in drops.items() if rail == net and level != top_level}
        worst = max(partitions, key=partitions.get)
        total = drops[(top_level, net)] + partitions[worst]
        verdict = "PASS" if total <= limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} ir drop total {net}: {drops[(top_level, net)]:.3f}% at the top and {partitions[worst]:.3f}% "
              f"in {worst}, together {total:.3f}%, limit {limit:.1f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
