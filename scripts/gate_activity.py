#!/usr/bin/env python3
"""Clock-gate and register-load activity of one level, from a workload VCD and a flat netlist.

The netlist says which flops sit behind each ICG cell, and the VCD gives, per clock cycle,
whether each gate's enable was high and whether each register took a new value.
"""

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
# clock buffers and inverters that the clock tree puts between a gate and its flops
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
INDEX = re.compile(r"\[\d+\]")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    cells = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement + ";")
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        master, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[plain(name)] = (master, pins)
    return cells


def gated_flops(cells):
    """Map each ICG instance to the flops that its GCLK reaches through repeaters."""
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK"):
                loads[net].append(name)
    behind = {}
    for name, (master, pins) in cells.items():
        if not GATE.match(master):
            continue
        flops = []
        nets = [pins["GCLK"]]
        while nets:
            net = nets.pop()
            for load in loads[net]:
                load_master, load_pins = cells[load]
                if FLOP.match(load_master):
                    flops.append(load)
                elif REPEATER.match(load_master):
                    nets.append(load_pins["Y"])
        behind[name] = flops
    return behind


def register_of(flop):
    """RTL register of a flop instance, e.g. u_issue.g_bank[0].request_addr_q from its bit 3."""
    base = flop.split("$")[0]
    return base, re.sub(r"\[\d+\]$", "", base)


def group_of(name):
    return INDEX.sub("[*]", name)


def read_vcd_header(handle):
    """Full dotted names of every variable, with escapes and ranges removed, to VCD codes."""
    scope = []
    codes = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(plain(words[2]))
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            codes[".".join(scope + [plain(words[4])])] = words[3]
        elif words[0] == "$enddefinitions":
            return codes
    raise SystemExit("VCD ends before its definitions do")


def scan_vcd(handle, clock, enables, registers):
    """Cycles of the clock, per enable code the cycles it was high at the edge, and per register
    code the cycles in which it changed."""
    wanted = set(enables) | set(registers)
    value = {}
    high = defaultdict(int)
    changed_in = {code: -1 for code in registers}
    changes = defaultdict(int)
    cycles = 0
    block = []

    def close_block():
        nonlocal cycles
        rose = any(code == clock and new == "1" for code, new in block) and value.get(clock) != "1"
        if rose:
            cycles += 1
            for code in enables:
                if value.get(code) == "1":
                    high[code] += 1
        for code, new in block:
            if code in registers and value.get(code) is not None and value[code] != new \
                    and changed_in[code] != cycles:
                changed_in[code] = cycles
                changes[code] += 1
            value[code] = new
        block.clear()

    for line in handle:
        if not line or line[0] in "$ \n":
            continue
        head = line[0]
        if head == "#":
            close_block()
            continue
        if head in "01xzXZ":
            code, new = line[1:].strip(), head
        elif head in "bBrR":
            new, code = line[1:].split()
        else:
            continue
        if code == clock or code in wanted:
            block.append((code, new))
    close_block()
    return cycles, high, changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True, help="flat netlist of the level (synth.v or final.v)")
    parser.add_argument("--scope", required=True, help="the level's instance in the VCD, e.g. wau_tb.dut.u_query")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--min-bits", type=int, default=8, help="smallest ungated group listed")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    behind = gated_flops(cells)
    flops = [name for name, (master, _) in cells.items() if FLOP.match(master)]
    if not flops:
        raise SystemExit(f"no flops in {args.netlist}")
    gated = {flop for members in behind.values() for flop in members}

    with open(args.vcd, errors="replace") as handle:
        codes = read_vcd_header(handle)
        clock = codes.get(f"{args.scope}.{args.clock}")
        if clock is None:
            raise SystemExit(f"no clock {args.scope}.{args.clock} in {args.vcd}")

        missing = []
        enable_code = {}
        for gate in behind:
            code = codes.get(f"{args.scope}.{gate}.ENA")
            if code is None:
                missing.append(gate)
            else:
                enable_code[gate] = code

        # A flop is found as its RTL register, or as the Q or QN pin of its cell in a netlist VCD.
        register_code = {}
        width = defaultdict(int)
        unmatched = 0
        for flop in flops:
            if flop in gated:
                continue
            bit, register = register_of(flop)
            for key, name in ((register, register), (bit, bit), (f"{flop}.QN", flop), (f"{flop}.Q", flop)):
                if f"{args.scope}.{key}" in codes:
                    register_code[name] = codes[f"{args.scope}.{key}"]
                    width[name] += 1
                    break
            else:
                unmatched += 1
        if missing:
            raise SystemExit(f"{len(missing)} gates have no ENA in the VCD, such as {missing[0]}")

        cycles, high, changes = scan_vcd(handle, clock, set(enable_code.values()),
                                         set(register_code.values()))
    if cycles == 0:
        raise SystemExit(f"the clock {args.scope}.{args.clock} never rose")

    # gated groups: flop-weighted enable duty
    # A gate with no flops behind it clocks a memory; its row gives the gate's own enable duty.
    gate_rows = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for gate, members in behind.items():
        row = gate_rows[group_of(gate.rsplit(".u_icg", 1)[0])]
        duty = high[enable_code[gate]] / cycles
        row[0] += 1
        row[1] += len(members)
        row[2] += duty * len(members)
        row[3] += duty
    total_gated = sum(row[1] for row in gate_rows.values())
    weighted = sum(row[2] for row in gate_rows.values())

    memory_gates = sum(1 for members in behind.values() if not members)
    print(f"level {args.scope}: {cycles} cycles, {len(flops)} flops, {total_gated} behind "
          f"{len(behind) - memory_gates} gates, mean enable duty {100 * weighted / max(total_gated, 1):.1f}%; "
          f"{memory_gates} memory clock gates")
    print()
    print(f"{'gated group':56} {'gates':>6} {'flops':>6} {'enable duty':>12}")
    for group, (count, members, duty, gate_duty) in sorted(gate_rows.items()):
        if members:
            print(f"{group:56} {count:6} {members:6} {100 * duty / members:11.1f}%")
        else:
            print(f"{group:56} {count:6} {'memory':>6} {100 * gate_duty / count:11.1f}%")

    # ungated groups: cycles in which a register took a new value
    load_rows = defaultdict(lambda: [0, 0.0])
    for register, code in register_code.items():
        row = load_rows[group_of(register)]
        row[0] += width[register]
        row[1] += width[register] * changes[code] / cycles
    print()
    print(f"{'ungated group':56} {'flops':>6} {'load duty':>12}")
    for group, (bits, duty) in sorted(load_rows.items(), key=lambda item: -item[1][0] + item[1][1]):
        if bits >= args.min_bits:
            print(f"{group:56} {bits:6} {100 * duty / bits:11.1f}%")
    if unmatched:
        print(f"\n{unmatched} ungated flops have no register or pin in the VCD")
    return 0


if __name__ == "__main__":
    sys.exit(main())
