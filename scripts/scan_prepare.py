#!/usr/bin/env python3
"""Checks a level's scan chain file against its placed netlist and writes the shift simulation inputs."""

import argparse
import os
import re
import sys

MAX_CHAIN_FLOPS = 500

CELL_LINE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_]*)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)(\s*\()")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)$")
SI_PIN = re.compile(r"\.SI\(([^()]*)\)")


class ChainError(Exception):
    pass


def read_chains(path):
    chains = {}
    seen = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ChainError(f"{path}:{number}: unparsed line: {text}")
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            if name in seen:
                raise ChainError(f"{path}:{number}: {name} is already at chain {seen[name][0]} "
                                 f"position {seen[name][1]}")
            seen[name] = (chain, position)
            chains.setdefault(chain, []).append((position, name))

    if not chains:
        raise ChainError(f"{path}: no chain entries")
    if sorted(chains) != list(range(len(chains))):
        raise ChainError(f"{path}: chain indices {sorted(chains)} are not 0 to {len(chains) - 1}")
    ordered = []
    for chain in range(len(chains)):
        entries = sorted(chains[chain])
        positions = [position for position, _ in entries]
        if positions != list(range(len(entries))):
            raise ChainError(f"{path}: chain {chain} positions are not 0 to {len(entries) - 1}")
        if len(entries) > MAX_CHAIN_FLOPS:
            raise ChainError(f"chain {chain} has {len(entries)} flops, above the limit of {MAX_CHAIN_FLOPS}")
        ordered.append([name for _, name in entries])
    return ordered


def read_netlist(path):
    lines = open(path).read().split("\n")
    ports = {}
    cells = {}
    for index, line in enumerate(lines):
        port = PORT_LINE.match(line)
        if port:
            width = abs(int(port.group(2)) - int(port.group(3))) + 1 if port.group(2) else 1
            ports[port.group(4)] = (port.group(1), width)
            continue
        cell = CELL_LINE.match(line)
        if cell and cell.group(2) not in KEYWORDS:
            cells[cell.group(4).lstrip("\\")] = (cell.group(2), index)
    return lines, ports, cells


def check(chains, ports, cells):
    for port in ("scan_in", "scan_out"):
        if port not in ports:
            raise ChainError(f"the netlist has no port {port}")
        if ports[port][1] != len(chains):
            raise ChainError(f"{port} is {ports[port][1]} bits wide for {len(chains)} chains")
    for chain, names in enumerate(chains):
        for position, name in enumerate(names):
            if name not in cells:
                raise ChainError(f"chain {chain} position {position}: {name} is not in the netlist")
            if not cells[name][0].startswith("SDFH"):
                raise ChainError(f"chain {chain} position {position}: {name} is a {cells[name][0]}")
    scan_flops = sum(1 for master, _ in cells.values() if master.startswith("SDFH"))
    chained = sum(len(names) for names in chains)
    if scan_flops != chained:
        raise ChainError(f"the netlist has {scan_flops} scan flops and the chains {chained}")


def bypass(lines, cells, chain, names):
    """Reconnects the SI pin of the flop after the middle one to the middle one's SI net."""
    middle = len(names) // 2
    if middle + 1 >= len(names):
        raise ChainError(f"chain {chain} is too short to break")
    nets = []
    for name in names[middle:middle + 2]:
        start = cells[name][1]
        end = start
        while not lines[end].rstrip().endswith(");"):
            end += 1
        for index in range(start, end + 1):
            match = SI_PIN.search(lines[index])
            if match:
                nets.append((index, match))
                break
        else:
            raise ChainError(f"{name} has no SI connection")
    (_, skipped), (index, follower) = nets
    lines[index] = lines[index][:follower.start(1)] + skipped.group(1) + lines[index][follower.end(1):]
    return names[middle]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed netlist of the level")
    parser.add_argument("--chains", required=True, help="chain order written by the scan stitch")
    parser.add_argument("--out", required=True, help="folder for the simulation netlist and chain lengths")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="skip the middle flop of this chain in the simulation netlist (bad input)")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        lines, ports, cells = read_netlist(args.netlist)
        check(chains, ports, cells)
        broken = None
        if args.break_chain is not None:
            if not 0 <= args.break_chain < len(chains):
                raise ChainError(f"there is no chain {args.break_chain}")
            broken = bypass(lines, cells, args.break_chain, chains[args.break_chain])
    except (ChainError, OSError) as error:
        print(f"scan chains: FAIL {error}")
        return 1

    # The kit's cell models cover the RVT cells only. The LVT and SLVT cells have the same
    # function and pins, so the simulation copy names the RVT master instead.
    renamed = 0
    for index, line in enumerate(lines):
        cell = CELL_LINE.match(line)
        if cell and cell.group(2) not in KEYWORDS and FLAVOUR.search(cell.group(2)):
            master = FLAVOUR.sub("_ASAP7_75t_R", cell.group(2))
            lines[index] = cell.group(1) + master + line[cell.end(2):]
            renamed += 1

    os.makedirs(args.out, exist_ok=True)
    source = os.path.relpath(args.netlist)
    with open(os.path.join(args.out, "netlist.v"), "w") as netlist:
        netlist.write(f"// Generated by scripts/scan_prepare.py from {source} for the shift simulation\n")
        if broken:
            netlist.write(f"// Bad input: {broken} is skipped on chain {args.break_chain}\n")
        netlist.write("\n".join(lines))
    with open(os.path.join(args.out, "chains.svh"), "w") as header:
        header.write(f"// Generated by scripts/scan_prepare.py from {os.path.relpath(args.chains)}\n")
        header.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        lengths = ", ".join(str(len(names)) for names in chains)
        header.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")

    longest = max(len(names) for names in chains)
    print(f"scan chains: {len(chains)} chains, {sum(len(names) for names in chains)} flops, "
          f"longest {longest} (limit {MAX_CHAIN_FLOPS}), {renamed} cells mapped to RVT models")
    if broken:
        print(f"scan chains: bad input, {broken} skipped on chain {args.break_chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
