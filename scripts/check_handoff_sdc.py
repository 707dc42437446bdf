#!/usr/bin/env python3
"""A written hand-off SDC against the project's own constraints: plain SDC commands only, the same
worst setup and hold slack, and the same slack at every endpoint, within the tolerance."""

import argparse
import re
import sys

ENDPOINT = re.compile(r"^(\S+) \((.*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
FRAME = re.compile(r"^(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)$")
SDC_COMMAND = re.compile(r"^(create_\w+|set_\w+|current_design|group_path)$")


class CheckError(Exception):
    pass


def script_lines(path):
    """Commands of the SDC that are not plain SDC: Tcl variables, procedures, sourced files and the like."""
    found = []
    command = ""
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if not command and (not stripped or stripped.startswith("#")):
                    continue
                command += " " + stripped.rstrip("\\")
                if stripped.endswith("\\"):
                    continue
                words = command.split()
                # Names in braces may hold a dollar sign (u_x.q$_DFF_P_), which is no variable there
                bare = re.sub(r"\{[^{}]*\}", "", command)
                if not SDC_COMMAND.match(words[0]) or "$" in bare or "[expr" in bare:
                    found.append(f"line {number}: {' '.join(words)[:60]}")
                command = ""
    except OSError as error:
        raise CheckError(str(error))
    return found


def read_worst(path):
    worst = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3 and words[0] == "worst" and words[1] in ("setup", "hold"):
                    worst[words[1]] = float(words[2])
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    if set(worst) != {"setup", "hold"}:
        raise CheckError(f"{path}: no worst setup and hold slack")
    return worst


def read_endpoints(path):
    """(check, group, endpoint) -> slack, from a report of every endpoint."""
    slacks = {}
    group = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or FRAME.match(line):
                    continue
                match = GROUP.match(line)
                if match:
                    group = (match.group(1), match.group(2))
                    continue
                match = ENDPOINT.match(line)
                if not match or group is None:
                    raise CheckError(f"{path}:{number}: line not understood: {line}")
                slacks[group + (match.group(1),)] = float(match.group(5))
    except OSError as error:
        raise CheckError(str(error))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="level, mode and corner, for the report")
    parser.add_argument("--original", required=True, help="slack file under the project's constraints")
    parser.add_argument("--written", required=True, help="slack file under the written SDC")
    parser.add_argument("--sdc", required=True, help="the written SDC")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()

    try:
        scripted = script_lines(args.sdc)
        worst = {name: read_worst(path) for name, path in (("original", args.original), ("written", args.written))}
        endpoints = {}
        for name, path in (("original", args.original), ("written", args.written)):
            endpoints[name] = {}
            for check in ("setup", "hold"):
                endpoints[name].update(read_endpoints(f"{path}.{check}"))
    except CheckError as error:
        print(f"FAIL handoff sdc {args.label}: {error}")
        return 1
    if not endpoints["original"]:
        print(f"FAIL handoff sdc {args.label}: the project's constraints time no endpoint")
        return 1

    failures = []
    if scripted:
        failures.append(f"{len(scripted)} commands are no plain SDC, first {scripted[0]}")
    for check in ("setup", "hold"):
        before, after = worst["original"][check], worst["written"][check]
        if abs(after - before) > args.tolerance_ps:
            failures.append(f"worst {check} slack {after:.2f} ps, the project's constraints give {before:.2f}")
    missing = sorted(set(endpoints["original"]) - set(endpoints["written"]))
    extra = sorted(set(endpoints["written"]) - set(endpoints["original"]))
    shared = set(endpoints["original"]) & set(endpoints["written"])
    moved = sorted((abs(endpoints["written"][key] - endpoints["original"][key]), key) for key in shared)
    moved = [(change, key) for change, key in moved if change > args.tolerance_ps]
    if missing:
        failures.append(f"{len(missing)} endpoints no longer timed, first {' '.join(missing[0])}")
    if extra:
        failures.append(f"{len(extra)} endpoints timed only under the written SDC, first {' '.join(extra[0])}")
    if moved:
        change, key = moved[-1]
        failures.append(f"{len(moved)} endpoints moved by more than {args.tolerance_ps:g} ps, "
                        f"most {change:.2f} ps at {' '.join(key)}")

    largest = max((abs(endpoints["written"][key] - endpoints["original"][key]) for key in shared), default=0.0)
    summary = (f"setup {worst['written']['setup']:.2f} ps (project {worst['original']['setup']:.2f}), "
               f"hold {worst['written']['hold']:.2f} ps (project {worst['original']['hold']:.2f}), "
               f"{len(shared)} endpoints, largest change {largest:.2f} ps")
    if failures:
        print(f"FAIL handoff sdc {args.label}: {summary}")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"PASS handoff sdc {args.label}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
