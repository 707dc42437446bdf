#!/usr/bin/env python3
"""Writes the top's chain file after ECO 2, which puts each new flop right after a neighbour."""

import sys

LIMIT = 500


def main(source, inserted, target):
    header = []
    chains = {}
    with open(source) as chain_file:
        for line in chain_file:
            text = line.strip()
            if not text or text.startswith("#"):
                header.append(line)
                continue
            chain, position, name = text.split()
            chains.setdefault(int(chain), []).append((int(position), name))

    # The layout's list names each flop as the netlist does, with escaped brackets
    notes = []
    with open(inserted) as pairs:
        for line in pairs:
            previous, new = (name.replace("\\", "") for name in line.split())
            found = [(chain, index) for chain, flops in chains.items()
                     for index, (_, name) in enumerate(sorted(flops)) if name == previous]
            if len(found) != 1:
                sys.exit(f"scan_chains.py: {previous} is in {len(found)} chains")
            chain, index = found[0]
            names = [name for _, name in sorted(chains[chain])]
            names.insert(index + 1, new)
            if len(names) > LIMIT:
                sys.exit(f"scan_chains.py: chain {chain} would hold {len(names)} flops, above {LIMIT}")
            chains[chain] = list(enumerate(names))
            notes.append(f"{new} to chain {chain} after {previous} ({len(names)} flops)")
    if len(notes) != 2:
        sys.exit(f"scan_chains.py: {len(notes)} flops inserted, 2 expected")

    with open(target, "w") as chain_file:
        chain_file.writelines(header)
        for note in notes:
            chain_file.write(f"# ECO 2 added {note}.\n")
        for chain in sorted(chains):
            for position, name in sorted(chains[chain]):
                chain_file.write(f"{chain} {position} {name}\n")
    print("\n".join(notes))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py START_CHAINS INSERTED ECO_CHAINS")
    main(*sys.argv[1:])
