#!/usr/bin/env python3
"""Cells of a routed level by origin, its repair cells by the paths they serve, and its hold cells by master."""

import argparse
import collections
import csv
import re
import sys

from measure_common import MeasureError, cell_kind, read_def, read_lef_pins, read_lef_sizes, require_file

# Origins of the cells that synthesis did not write, by name prefix, in the order they are tried.
# A spare tie is a spare, so spares come before the ties, which go by master.
NAMED_ORIGINS = [
    ("spares", ("spare_",)),
    ("hold repair", ("hold",)),
    ("setup repair", ("rebuffer", "split", "clone", "load_slew", "max_length", "wire")),
    ("placement-stage repair", ("remap",)),
    ("clock tree", ("clkbuf", "clkload", "memory_clock_tap_", "sram_clock_buffer_")),
    ("port buffers", ("input", "output", "port_buffer", "scan_out_buffer_")),
    ("scan enable tree", ("scan_en_",)),
    ("feedthroughs", ("feedthrough_buffer_",)),
]
ORIGINS = ["synthesized"] + [origin for origin, _ in NAMED_ORIGINS] + ["ties"]
REPAIR = ("hold repair", "setup repair")
PARTITIONS = ("wau_bank", "wau_query")

REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"INV")
BUS_PIN = re.compile(r"(.+)\[(\d+)\]$")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    """One flat structural module: its ports, instances and the nets that join their pins."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.read()

    def read(self):
        with open(require_file(self.path)) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)//.*$", "", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, number, mark = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped, True))
            elif name is not None:
                self.tokens.append(("name", name, False))
            elif number is not None:
                self.tokens.append(("number", number, False))
            else:
                self.tokens.append(("mark", mark, False))
        self.at = 0
        modules = 0
        while self.at < len(self.tokens):
            word = self.take("name")
            if word != "module":
                self.fail(f"expected a module, found '{word}'")
            modules += 1
            if modules > 1:
                self.fail("more than one module; only flat netlists are read")
            self.module()

    def fail(self, message):
        raise MeasureError(f"{self.path}: {message} (token {self.at})")

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ("end", None, False)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            self.fail(f"expected {value or kind}, found '{token[1]}'")
        self.at += 1
        return token[1]

    def identifier(self):
        kind, value, escaped = self.peek()
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        self.at += 1
        if escaped and not SIMPLE_NAME.match(value):
            return "\\" + value
        return value

    def module(self):
        self.name = self.identifier()
        self.take("mark", "(")
        while self.peek()[1] != ")":
            self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("mark", "=")
                right = self.expression()
                self.take("mark", ";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                self.aliases.extend(zip(left, right))
            else:
                self.instance()

    def declaration(self):
        kind = self.take("name")
        span = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number"))
            self.take("mark", ":")
            low = int(self.take("number"))
            self.take("mark", "]")
            span = (high, low)
        while True:
            name = self.identifier()
            if span:
                self.ranges[name] = span
            if kind != "wire":
                for bit in self.bits(name, span):
                    self.ports[bit] = kind
            if self.take("mark") == ";":
                return

    @staticmethod
    def bits(name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        """The bits of an expression, most significant first; a constant bit is None."""
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            found = []
            while True:
                found.extend(self.expression())
                if self.take("mark") == "}":
                    return found
        if kind == "number":
            self.take()
            size = re.match(r"(\d+)'", value)
            return [None] * (int(size.group(1)) if size else 1)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number"))
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("number"))
            self.take("mark", "]")
            if low == high:
                return [f"{name}[{high}]"]
            return self.bits(name, (high, low))
        return self.bits(name, self.ranges.get(name))

    def instance(self):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.fail(f"parameters on {master} are not read")
        name = self.identifier().lstrip("\\")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        pins = {}
        self.take("mark", "(")
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("name")
            self.take("mark", "(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take("mark", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        self.instances[name] = (master, pins)


def instance_names(path):
    """Names of the instances of a netlist, without reading its nets."""
    with open(require_file(path)) as handle:
        text = handle.read()
    names = set()
    for match in re.finditer(r"(?m)^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            names.add(match.group(2).lstrip("\\"))
    return names


class Design:
    """The routed netlist joined up: each net's driver and loads, by pin direction from the LEFs."""

    def __init__(self, netlist, lef_pins):
        self.netlist = netlist
        self.lef_pins = lef_pins
        self.parent = {}
        for left, right in netlist.aliases:
            if left is not None and right is not None:
                self.join(left, right)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for port, direction in netlist.ports.items():
            net = self.find(port)
            if direction == "input":
                self.drivers[net].append(("port", port))
            elif direction == "output":
                self.loads[net].append(("port", port))
            else:
                raise MeasureError(f"{netlist.path}: port {port} is {direction}; only inputs and outputs are traced")
        buses = collections.defaultdict(lambda: collections.defaultdict(list))
        for master, pins in lef_pins.items():
            for pin in pins:
                match = BUS_PIN.match(pin)
                if match:
                    buses[master][match.group(1)].append(int(match.group(2)))
        for name, (master, pins) in netlist.instances.items():
            if master not in lef_pins:
                raise MeasureError(f"{netlist.path}: master {master} of {name} is in none of the LEFs")
            inputs, outputs = [], []
            for pin, bits in pins.items():
                if len(bits) == 1 and pin in lef_pins[master]:
                    names = [pin]
                elif bits and pin in buses[master] and len(bits) == len(buses[master][pin]):
                    names = [f"{pin}[{index}]" for index in sorted(buses[master][pin], reverse=True)]
                elif not bits:
                    continue
                else:
                    raise MeasureError(f"{netlist.path}: pin {pin} of {name} ({master}) does not match its LEF")
                for pin_name, bit in zip(names, bits):
                    if bit is None:
                        continue
                    direction = lef_pins[master][pin_name][0]
                    net = self.find(bit)
                    if direction == "OUTPUT":
                        self.drivers[net].append((name, pin_name))
                        outputs.append((pin_name, net))
                    elif direction == "INPUT":
                        self.loads[net].append((name, pin_name))
                        inputs.append((pin_name, net))
                    else:
                        raise MeasureError(f"{netlist.path}: pin {pin_name} of {master} has direction {direction}")
            self.inputs[name] = inputs
            self.outputs[name] = outputs
        for net, found in self.drivers.items():
            if len(found) > 1:
                raise MeasureError(f"{netlist.path}: net {net} has {len(found)} drivers")

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def driver(self, net):
        found = self.drivers.get(net)
        return found[0] if found else None


def origin_of(name, master, synthesized, design):
    """(origin, detail) of one instance, or None where no rule holds."""
    if name in synthesized:
        if cell_kind(master) == "macro":
            return "synthesized", "macros"
        if master.startswith("ICG"):
            return "synthesized", "clock gates"
        if REGISTER.match(master):
            return "synthesized", "registers"
        return "synthesized", "logic"
    for origin, prefixes in NAMED_ORIGINS:
        for prefix in prefixes:
            if name.startswith(prefix):
                return origin, prefix + "*"
    if cell_kind(master) == "tie":
        return "ties", "tie cells"
    # A buffer that repair put on a tie's net counts with the ties.
    if BUFFER.match(master) and len(design.inputs.get(name, ())) == 1:
        driver = design.driver(design.inputs[name][0][1])
        if driver and driver[0] != "port" and cell_kind(design.netlist.instances[driver[0]][0]) == "tie":
            return "ties", "buffers behind ties"
    return None


class Tracer:
    """Follows a repair cell's net back through buffers to the real driver, and on to the real loads."""

    def __init__(self, design, origins, macro_word):
        self.design = design
        self.origins = origins
        self.macro_word = macro_word
        self.instances = design.netlist.instances

    def transparent(self, name):
        master = self.instances[name][0]
        origin = self.origins[name][0]
        if origin in ("clock tree", "spares") or len(self.design.inputs[name]) != 1:
            return False
        return bool(BUFFER.match(master)) or (origin in REPAIR and bool(INVERTER.match(master)))

    def start(self, name):
        seen = set()
        while True:
            seen.add(name)
            inputs = self.design.inputs[name]
            if len(inputs) != 1:
                return ("logic", name)
            found = self.design.driver(inputs[0][1])
            if found is None:
                return ("open", inputs[0][1])
            owner, pin = found
            if owner == "port":
                return ("scan_in port" if pin.startswith("scan_in") else "input port", pin)
            if not self.transparent(owner) or owner in seen:
                return (self.pin_kind(owner, pin, "output"), f"{owner}/{pin}")
            name = owner

    def ends(self, name):
        found = set()
        waiting = [name]
        seen = {name}
        while waiting:
            current = waiting.pop()
            for _, net in self.design.outputs[current]:
                for owner, pin in self.design.loads.get(net, ()):
                    if owner == "port":
                        found.add(("output port", pin))
                    elif self.transparent(owner):
                        if owner not in seen:
                            seen.add(owner)
                            waiting.append(owner)
                    else:
                        found.add((self.pin_kind(owner, pin, "input"), f"{owner}/{pin}"))
        return found

    def pin_kind(self, owner, pin, side):
        master = self.instances[owner][0]
        kind = cell_kind(master)
        if kind == "macro":
            # The top's partitions carry the chains on their scan ports.
            if side == "input" and pin.startswith("scan_in"):
                return "scan input"
            if side == "output" and pin.startswith("scan_out"):
                return "register"
            return "macro"
        if kind == "tie":
            return "tie"
        if self.origins[owner][0] == "clock tree":
            return "clock"
        if REGISTER.match(master):
            if side == "input" and pin == "SI" and master.startswith("SDF"):
                return "scan input"
            return "register"
        return "logic"

    def path_class(self, name, port_label):
        start_kind, start = self.start(name)
        ends = self.ends(name)
        end_kinds = {kind for kind, _ in ends}
        if start_kind == "scan_in port":
            return "scan inputs"
        if start_kind == "input port":
            return f"input ports, {port_label(start)}"
        if ends and end_kinds == {"scan input"} and start_kind == "register":
            return "scan links"
        if "output port" in end_kinds:
            return "outputs"
        if "macro" in end_kinds:
            return f"{self.macro_word} inputs"
        if ends and start_kind in ("register", "logic", "macro") and end_kinds <= {"register", "logic", "scan input"}:
            return "register to register"
        raise MeasureError(f"repair cell {name} serves no known class of path: from {start_kind} {start}, "
                           f"to {', '.join(sorted(f'{kind} {pin}' for kind, pin in ends)) or 'nothing'}")


def scan_links_by_leaf(design, origins, tracer):
    """Each SI pin's link back through buffers to the launching flop, by whether both flops hang
    on the same clock leaf net, with the hold cells met on the way."""
    instances = design.netlist.instances

    def clock_net(name):
        bits = instances[name][1].get("CLK")
        return design.find(bits[0]) if bits and bits[0] is not None else None

    table = collections.OrderedDict((relation, {"links": 0, "with hold": 0, "cells": set()})
                                    for relation in ("same leaf", "different leaves", "partition port", "other"))
    for name, (master, pins) in instances.items():
        if not master.startswith("SDF") or not pins.get("SI") or pins["SI"][0] is None:
            continue
        net = design.find(pins["SI"][0])
        cells = []
        while True:
            found = design.driver(net)
            if found is None or found[0] == "port":
                launch = None
                break
            owner = found[0]
            if origins.get(owner, ("",))[0] == "hold repair":
                cells.append(owner)
            if not tracer.transparent(owner):
                launch = owner
                break
            net = design.inputs[owner][0][1]
        if launch is None:
            continue
        launch_master = instances[launch][0]
        if cell_kind(launch_master) == "macro":
            relation = "partition port"
        elif not REGISTER.match(launch_master):
            relation = "other"
        elif clock_net(launch) == clock_net(name):
            relation = "same leaf"
        else:
            relation = "different leaves"
        entry = table[relation]
        entry["links"] += 1
        if cells:
            entry["with hold"] += 1
            entry["cells"].update(cells)
    return table


def port_sides(def_path):
    design = read_def(def_path, {"PINS"})
    x0, y0, x1, y1 = design["die"]
    sides = {}
    for _, words in design["PINS"]:
        place = [at for at, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not place:
            continue
        x, y = float(words[place[0] + 2]), float(words[place[0] + 3])
        gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        sides[words[1]] = min(gaps, key=gaps.get)
    return sides


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def figures(pair):
    return f"{pair[0]:,}", f"{pair[1]:,.1f}"


def print_table(title, header, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join(f"{{:<{widths[0]}}}" if column == 0 else f"{{:>{widths[column]}}}" for column in range(len(header)))
    print(line.format(*header))
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print(line.format(*row))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist (final.v)")
    parser.add_argument("--synth", required=True, help="synthesized netlist (synth.v)")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro or partition LEF; repeat")
    parser.add_argument("--def", dest="def_path", help="routed DEF: splits the input ports by die edge")
    parser.add_argument("--csv", help="write the tables to this file as well")
    args = parser.parse_args()

    try:
        if not args.lef:
            raise MeasureError("no --lef given")
        sizes = read_lef_sizes(args.lef)
        lef_pins = read_lef_pins(args.lef)
        netlist = Netlist(args.netlist)
        if netlist.name != args.level:
            raise MeasureError(f"{args.netlist} holds module {netlist.name}, not {args.level}")
        synthesized = instance_names(args.synth)
        design = Design(netlist, lef_pins)
        sides = port_sides(args.def_path) if args.def_path else None

        # Origins
        origins = {}
        unclassified = []
        for name, (master, _) in netlist.instances.items():
            if cell_kind(master) in ("fill", "tap"):
                origins[name] = ("excluded", master)
                continue
            found = origin_of(name, master, synthesized, design)
            if found is None:
                unclassified.append(f"{name} ({master})")
            else:
                origins[name] = found
        if unclassified:
            shown = ", ".join(unclassified[:10])
            counted = "1 instance falls" if len(unclassified) == 1 else f"{len(unclassified)} instances fall"
            raise MeasureError(f"{counted} in no class: {shown}"
                               + (" ..." if len(unclassified) > 10 else ""))

        def area(name):
            master = netlist.instances[name][0]
            if master not in sizes:
                raise MeasureError(f"master {master} of {name} has no SIZE in the LEFs")
            width, height = sizes[master]
            return width * height

        by_origin = collections.OrderedDict((origin, collections.Counter()) for origin in ORIGINS)
        area_by_origin = collections.OrderedDict((origin, collections.Counter()) for origin in ORIGINS)
        excluded = [0, 0.0]
        for name, (origin, detail) in origins.items():
            if origin == "excluded":
                excluded[0] += 1
                excluded[1] += area(name)
                continue
            by_origin[origin][detail] += 1
            area_by_origin[origin][detail] += area(name)

        # Paths that the repair cells serve
        if sides is not None:
            missing = sorted(port for port, direction in netlist.ports.items() if direction == "input" and port not in sides)
            if missing:
                raise MeasureError(f"{args.def_path} places no pin for input ports {', '.join(missing[:5])}")

            def port_label(port):
                return sides[port]
        else:
            port_label = port_group
        partitions = {master for master, _ in netlist.instances.values() if master in PARTITIONS}
        macro_word = "partition" if partitions else "memory"
        tracer = Tracer(design, origins, macro_word)
        served = collections.defaultdict(lambda: {origin: [0, 0.0] for origin in REPAIR})
        served_groups = collections.defaultdict(lambda: {origin: [0, 0.0] for origin in REPAIR})
        for name, (origin, _) in origins.items():
            if origin not in REPAIR:
                continue
            label = tracer.path_class(name, port_label)
            served[label][origin][0] += 1
            served[label][origin][1] += area(name)
            if sides is not None and label.startswith("input ports"):
                start = tracer.start(name)[1]
                group = served_groups[(label, port_group(start))][origin]
                group[0] += 1
                group[1] += area(name)

        links = scan_links_by_leaf(design, origins, tracer)

        # Hold cells by master
        hold_masters = collections.defaultdict(lambda: [0, 0.0])
        for name, (origin, _) in origins.items():
            if origin == "hold repair":
                entry = hold_masters[netlist.instances[name][0]]
                entry[0] += 1
                entry[1] += area(name)
    except MeasureError as error:
        print(f"FAIL repair census {args.level}: {error}")
        return 1

    csv_rows = []

    # Table of origins
    rows = []
    total = [0, 0.0]
    macros = [0, 0.0]
    for origin in ORIGINS:
        counts, areas = by_origin[origin], area_by_origin[origin]
        count = sum(value for detail, value in counts.items() if detail != "macros")
        size = sum(value for detail, value in areas.items() if detail != "macros")
        macros[0] += counts.get("macros", 0)
        macros[1] += areas.get("macros", 0.0)
        total[0] += count
        total[1] += size
        rows.append((origin, *figures((count, size))))
        csv_rows.append(("origin", origin, "", "", count, f"{size:.3f}"))
        details = [detail for detail in counts if detail != "macros"]
        if len(details) > 1:
            for detail in sorted(details, key=lambda detail: -counts[detail]):
                rows.append((f"  {detail}", *figures((counts[detail], areas[detail]))))
                csv_rows.append(("origin", origin, detail, "", counts[detail], f"{areas[detail]:.3f}"))
    rows.append(("standard cells", *figures(total)))
    rows.append(("macros (not in the total)", *figures(macros)))
    rows.append(("taps and fill (excluded)", *figures(excluded)))
    csv_rows.append(("origin", "standard cells", "", "", total[0], f"{total[1]:.3f}"))
    csv_rows.append(("origin", "macros", "", "", macros[0], f"{macros[1]:.3f}"))
    print(f"repair census {args.level}: {args.netlist} against {args.synth}")
    print(f"synthesized instances gone from the routed netlist: {len(synthesized - set(netlist.instances)):,}")
    print()
    print_table("cells by origin", ("origin", "instances", "area um2"), rows)

    # Table of served paths
    order = ["scan links", "scan inputs"]
    order += sorted(label for label in served if label.startswith("input ports"))
    order += [f"{macro_word} inputs", "outputs", "register to register"]
    rows = []
    sums = {origin: [0, 0.0] for origin in REPAIR}
    for label in order:
        entry = served.get(label, {origin: [0, 0.0] for origin in REPAIR})
        rows.append((label, *figures(entry["hold repair"]), *figures(entry["setup repair"])))
        for origin in REPAIR:
            sums[origin][0] += entry[origin][0]
            sums[origin][1] += entry[origin][1]
            csv_rows.append(("served", label, "", origin, entry[origin][0], f"{entry[origin][1]:.3f}"))
        for (group_label, group), values in sorted(served_groups.items()):
            if group_label == label:
                rows.append((f"  {group}", *figures(values["hold repair"]), *figures(values["setup repair"])))
                for origin in REPAIR:
                    csv_rows.append(("served", label, group, origin, values[origin][0], f"{values[origin][1]:.3f}"))
    rows.append(("all", *figures(sums["hold repair"]), *figures(sums["setup repair"])))
    print_table("repair cells by the path they serve",
                ("path", "hold cells", "hold um2", "setup cells", "setup um2"), rows)

    # Table of scan links by clock leaf
    rows = []
    for relation, entry in links.items():
        size = sum(area(cell) for cell in entry["cells"])
        rows.append((relation, f"{entry['links']:,}", f"{entry['with hold']:,}", *figures((len(entry["cells"]), size))))
        csv_rows.append(("scan links", relation, "links", "", entry["links"], ""))
        csv_rows.append(("scan links", relation, "with hold cells", "hold repair", len(entry["cells"]), f"{size:.3f}"))
    print_table("scan links by the clock leaves of their two flops",
                ("flops", "links", "with hold cells", "hold cells", "hold um2"), rows)

    # Table of hold masters
    rows = []
    for master, (count, size) in sorted(hold_masters.items(), key=lambda item: (-item[1][0], item[0])):
        rows.append((master, *figures((count, size))))
        csv_rows.append(("hold master", master, "", "hold repair", count, f"{size:.3f}"))
    print_table("hold cells by master", ("master", "cells", "area um2"), rows)

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("table", "class", "detail", "origin", "count", "area_um2"))
            writer.writerows(csv_rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
