#!/usr/bin/env python3
"""Checks a level's scan chain files against its netlists and writes the shift simulation inputs."""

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
# An unused spare flop has its clock on its cluster's tie and stands on no chain. A spare flop
# that an ECO uses has its clock on a clock net and must stand on a chain.
SPARE_FLOP = re.compile(r"^spare_(c\d+)_flop$")
CLK_PIN = re.compile(r"\.CLK\(\s*([^()\s]*)\s*\)")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class ChainError(Exception):
    pass


def read_chains(path):
    """Returns the chains of a chain file by index, each as its flops from scan_in on."""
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
    ordered = {}
    for chain in sorted(chains):
        entries = sorted(chains[chain])
        positions = [position for position, _ in entries]
        if positions != list(range(len(entries))):
            raise ChainError(f"{path}: chain {chain} positions are not 0 to {len(entries) - 1}")
        if len(entries) > MAX_CHAIN_FLOPS:
            raise ChainError(f"chain {chain} has {len(entries)} flops, above the limit of {MAX_CHAIN_FLOPS}")
        ordered[chain] = [name for _, name in entries]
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


def check(path, chains, lines, ports, cells, width):
    for port in ("scan_in", "scan_out"):
        if port not in ports:
            raise ChainError(f"{path} has no port {port}")
        if ports[port][1] != width:
            raise ChainError(f"{path}: {port} is {ports[port][1]} bits wide for {width} chains")
    for chain, names in chains.items():
        for position, name in enumerate(names):
            if name not in cells:
                raise ChainError(f"chain {chain} position {position}: {name} is not in {path}")
            if not cells[name][0].startswith("SDFH"):
                raise ChainError(f"chain {chain} position {position}: {name} is a {cells[name][0]}")
    chained_names = {name for names in chains.values() for name in names}
    used_spares = set()
    for name, (master, _) in cells.items():
        spare = SPARE_FLOP.match(name)
        if spare and master.startswith("SDFH"):
            clock = spare_clock(lines, cells[name][1], name)
            if clock != f"spare_{spare.group(1)}_tie":
                used_spares.add(name)
    scan_flops = sum(1 for name, (master, _) in cells.items()
                     if master.startswith("SDFH") and (not SPARE_FLOP.match(name) or name in used_spares))
    chained = sum(len(names) for names in chains.values())
    if scan_flops != chained:
        raise ChainError(f"{path} has {scan_flops} scan flops besides the unused spares and its chain file {chained}")
    for name in sorted(chained_names):
        if SPARE_FLOP.match(name) and name not in used_spares:
            raise ChainError(f"spare flop {name} is on a chain with its clock on its tie")
    for name in sorted(used_spares):
        if name not in chained_names:
            raise ChainError(f"used spare flop {name} is on no chain")


def spare_clock(lines, start, name):
    """Returns the net on a spare flop's clock pin, read from its instance's lines."""
    end = start
    while not lines[end].rstrip().endswith(");"):
        end += 1
        if end >= len(lines):
            raise ChainError(f"{name}: instance has no end")
    for index in range(start, end + 1):
        match = CLK_PIN.search(lines[index])
        if match:
            return match.group(1).lstrip("\\")
    raise ChainError(f"spare flop {name} has no CLK connection")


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


def reference(name):
    """Returns a netlist name as a Verilog identifier, escaped unless it is a simple one."""
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def split_fields(text, count, option):
    fields = text.split(":")
    if len(fields) != count or not all(fields):
        raise ChainError(f"{option} {text}: expected {count} fields separated by colons")
    return fields


def link_partitions(blocks, instances, top_cells, width):
    """Reads each partition's netlist and chains and numbers their chains by the top's scan_in bits."""
    partitions = {}
    for text in blocks:
        module, netlist, chain_path = split_fields(text, 3, "--block")
        chains = read_chains(chain_path)
        if sorted(chains) != list(range(len(chains))):
            raise ChainError(f"{chain_path}: chain indices {sorted(chains)} are not 0 to {len(chains) - 1}")
        lines, ports, cells = read_netlist(netlist)
        check(netlist, chains, lines, ports, cells, len(chains))
        partitions[module] = (netlist, chain_path, lines, chains)

    linked = {}
    for text in instances:
        instance, module, first = split_fields(text, 3, "--instance")
        if module not in partitions:
            raise ChainError(f"--instance {text}: no --block gives {module}")
        if not first.isdigit():
            raise ChainError(f"--instance {text}: {first} is not a scan_in bit")
        if top_cells.get(instance, ("",))[0] != module:
            raise ChainError(f"the top netlist has no instance {instance} of {module}")
        for chain, names in partitions[module][3].items():
            index = int(first) + chain
            if index >= width:
                raise ChainError(f"{instance} chain {chain} falls on scan_in[{index}], beyond the port")
            if index in linked:
                raise ChainError(f"scan_in[{index}] carries chain {linked[index][1]} of {linked[index][0]} "
                                 f"and chain {chain} of {instance}")
            linked[index] = (instance, chain, len(names))
    return partitions, linked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--chains", required=True, help="chain order written by the scan stitch")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE:NETLIST:CHAINS",
                        help="partition netlist and chain file, linked below the level")
    parser.add_argument("--instance", action="append", default=[], metavar="INSTANCE:MODULE:BIT",
                        help="partition instance whose chain 0 is on this scan_in bit of the level")
    parser.add_argument("--out", required=True, help="folder for the simulation netlist and chain lengths")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="skip the middle flop of this chain in the simulation netlist (bad input)")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        lines, ports, cells = read_netlist(args.netlist)
        width = ports["scan_in"][1] if "scan_in" in ports else len(chains)
        partitions, linked = link_partitions(args.block, args.instance, cells, width)
        check(args.netlist, chains, lines, ports, cells, width)

        # Every scan_in bit carries exactly one chain, of the level or of a partition
        taken = sorted(list(chains) + list(linked))
        if taken != list(range(width)):
            raise ChainError(f"chain indices {taken} are not 0 to {width - 1}")

        broken = None
        if args.break_chain is not None:
            if args.break_chain in linked:
                instance, chain, _ = linked[args.break_chain]
                raise ChainError(f"chain {args.break_chain} is chain {chain} of {instance}, "
                                 f"and only the level's own chains can be broken")
            if args.break_chain not in chains:
                raise ChainError(f"there is no chain {args.break_chain}")
            broken = bypass(lines, cells, args.break_chain, chains[args.break_chain])
    except (ChainError, OSError) as error:
        print(f"scan chains: FAIL {error}")
        return 1

    # The kit's cell models cover the RVT cells only. The LVT and SLVT cells have the same
    # function and pins, so the simulation copy names the RVT master instead.
    netlists = [(args.netlist, lines)] + [(netlist, block_lines)
                                          for netlist, _, block_lines, _ in partitions.values()]
    renamed = 0
    for _, netlist_lines in netlists:
        for index, line in enumerate(netlist_lines):
            cell = CELL_LINE.match(line)
            if cell and cell.group(2) not in KEYWORDS and FLAVOUR.search(cell.group(2)):
                master = FLAVOUR.sub("_ASAP7_75t_R", cell.group(2))
                netlist_lines[index] = cell.group(1) + master + line[cell.end(2):]
                renamed += 1

    os.makedirs(args.out, exist_ok=True)
    sources = ", ".join(os.path.relpath(netlist) for netlist, _ in netlists)
    with open(os.path.join(args.out, "netlist.v"), "w") as netlist:
        netlist.write(f"// Generated by scripts/scan_prepare.py from {sources} for the shift simulation\n")
        if broken:
            netlist.write(f"// Bad input: {broken} is skipped on chain {args.break_chain}\n")
        for _, netlist_lines in netlists:
            netlist.write("\n".join(netlist_lines))
            netlist.write("\n")

    lengths = [len(chains[index]) if index in chains else linked[index][2] for index in range(width)]
    firsts = [sum(lengths[:index]) for index in range(width)]

    # Chain flops in chain file order, chain after chain, with their instance below the level
    flops = []
    for index in range(width):
        if index in chains:
            flops += [("", name) for name in chains[index]]
        else:
            instance, chain, _ = linked[index]
            flops += [(instance, name) for name in partitions[cells[instance][0]][3][chain]]

    chain_sources = ", ".join([os.path.relpath(args.chains)] +
                              [os.path.relpath(chain_path) for _, chain_path, _, _ in partitions.values()])
    with open(os.path.join(args.out, "chains.svh"), "w") as header:
        header.write(f"// Generated by scripts/scan_prepare.py from {chain_sources}\n")
        header.write(f"localparam int CHAIN_COUNT = {width};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam int CHAIN_FIRST [CHAIN_COUNT] = '{{{', '.join(map(str, firsts))}}};\n")
        header.write(f"localparam int FLOP_COUNT = {len(flops)};\n")
        header.write("localparam string FLOP_NAME [FLOP_COUNT] = '{\n")
        header.write(",\n".join(f'  "{instance + "." if instance else ""}{name}"' for instance, name in flops))
        header.write("\n};\n")

    # hierarchical references to each flop's QN
    with open(os.path.join(args.out, "flops.svh"), "w") as states:
        states.write(f"// Generated by scripts/scan_prepare.py from {chain_sources}\n")
        for index, (instance, name) in enumerate(flops):
            below = f"{reference(instance)}." if instance else ""
            states.write(f"assign flop_state[{index}] = dut.{below}{reference(name)}.QN;\n")

    # chain groups
    for text in args.instance:
        instance, module, first = text.split(":")
        count = len(partitions[module][3])
        print(f"scan chains: {instance} ({module}) chains 0 to {count - 1} on scan_in "
              f"[{int(first) + count - 1}:{first}], {sum(lengths[int(first):int(first) + count])} flops")
    if linked:
        own = sorted(chains)
        print(f"scan chains: top's own chains {own[0]} to {own[-1]}, "
              f"{sum(len(names) for names in chains.values())} flops")

    print(f"scan chains: {width} chains, {sum(lengths)} flops, longest {max(lengths)} "
          f"(limit {MAX_CHAIN_FLOPS}), {renamed} cells mapped to RVT models")
    if broken:
        print(f"scan chains: bad input, {broken} skipped on chain {args.break_chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
