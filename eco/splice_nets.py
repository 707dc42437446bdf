#!/usr/bin/env python3
"""Writes the ECO's DEF: the start DEF with the touched nets' entries taken from the routed one."""

import argparse
import re
import sys


def net_entries(text):
    """NETS section as (head, entries by name, tail) with entries in order."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit("splice_nets.py: no NETS section")
    entries = {}
    for statement in re.findall(r"^    - .*? ;\n", match[2], re.M | re.S):
        entries[statement.split()[1]] = statement
    if len(entries) != int(match[1]):
        sys.exit(f"splice_nets.py: NETS says {match[1]} nets, {len(entries)} read")
    return text[:match.start()], entries, text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, start, tail = net_entries(open(args.start).read())
    _, routed, _ = net_entries(open(args.routed).read())
    touched = open(args.nets).read().split()
    defined = {name.replace("\\", "") for name in routed}

    # DEF escapes brackets of names that are not buses; the net list holds the plain names
    def key(name, entries):
        for candidate in (name, name.replace("[", "\\[").replace("]", "\\]")):
            if candidate in entries:
                return candidate
        return None

    nets = dict(start)
    for name in touched:
        new = key(name, routed)
        if new is None:
            sys.exit(f"splice_nets.py: {name} is not in the routed DEF")
        old = key(name, start)
        nets[old or new] = routed[new]

    # Every other net must be the same in both, apart from its wiring, which the routed DEF holds
    # as special wiring
    strip = lambda entry: re.split(r"\s\+ (?:ROUTED|FIXED)\s", entry)[0].rstrip(" ;\n")
    for name, entry in start.items():
        if name.replace("\\", "") not in touched and name in routed and strip(routed[name]) != strip(entry):
            sys.exit(f"splice_nets.py: {name} changed pins but is not in the net list")
    missing = [name for name in defined if key(name, nets) is None]
    if missing:
        sys.exit(f"splice_nets.py: nets of the routed DEF not written: {' '.join(missing[:5])}")

    with open(args.out, "w") as out:
        out.write(head)
        out.write(f"NETS {len(nets)} ;\n")
        out.writelines(nets.values())
        out.write("END NETS\n")
        out.write(tail)
    print(f"splice_nets.py: {len(touched)} nets from the routed DEF, {len(nets) - len(start)} of them new")


if __name__ == "__main__":
    main()
