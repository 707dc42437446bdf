#!/usr/bin/env python3
"""Writes the top's chain file after ECO 1, which puts each new flop right after a neighbour."""

import sys

# Previous flop in its chain, new flop
INSERTED = [
    ("u_apb.core_rdata_q[3]$_DFFE_PP_", "u_apb.stall_q$_DFFE_PP_"),
    ("u_apb.hold_wdata_q[2]$_DFFE_PP_", "u_apb.hold_wdata_q[3]$_DFFE_PP_"),
]


def main(source, target):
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

    for previous, new in INSERTED:
        found = [(chain, index) for chain, flops in chains.items()
                 for index, (_, name) in enumerate(sorted(flops)) if name == previous]
        if len(found) != 1:
            sys.exit(f"scan_chains.py: {previous} is in {len(found)} chains")
        chain, index = found[0]
        names = [name for _, name in sorted(chains[chain])]
        names.insert(index + 1, new)
        chains[chain] = list(enumerate(names))

    with open(target, "w") as chain_file:
        chain_file.writelines(header)
        chain_file.write("# ECO 1 added u_apb.stall_q to chain 28 and u_apb.hold_wdata_q[3] to chain 36.\n")
        for chain in sorted(chains):
            for position, name in sorted(chains[chain]):
                chain_file.write(f"{chain} {position} {name}\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py START_CHAINS ECO_CHAINS")
    main(sys.argv[1], sys.argv[2])
