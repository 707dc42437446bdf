#!/usr/bin/env python3
"""Routed wire, layers, stations and feedthroughs of the unit's long buses, from the routed DEFs."""

import argparse
import json
import re
import sys
from collections import defaultdict

from measure_common import MeasureError, read_def, read_geometry, require_file

# A bit of a bus is followed through buffers, inverters and partition pins from the register that
# launches it to the registers that capture it. Everything else ends it.
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
TIE = re.compile(r"^TIE")

# The scan chains are stitched through the register outputs of the buses, so a register's scan input
# on a bus net is scan stitching and neither ends nor joins the bus.
SCAN_PINS = ("SI",)

BUSES = (
    ("write bus", r"u_bank\d", r"wr_"),
    ("aggregates", r"u_bank\d", r"ag_"),
    ("requests", r"u_bank\d|u_query", r"rq_"),
    ("responses", r"u_bank\d|u_query", r"rs_"),
    ("control", r"u_query", r"ctl_"),
    ("scan to bank 3", r"u_bank3", r"scan_(in|out)\["),
)

# East-side pins of a bank, which only feedthroughs use
BANK_EAST = re.compile(r"^(wr_valid_out|wr_addr_out|wr_data_out|rq_valid_out|rq_addr_out|rq_mask_out|"
                       r"ag_valid_in|ag_data_in|rs_valid_in|rs_data_in)\[")


def read_directions(paths):
    """Master -> pin -> INPUT or OUTPUT, from LEF."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(require_file(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def via_layers(design):
    layers = {}
    for number, words in design["VIAS"]:
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers[words[1]] = (words[at + 1], words[at + 3])
        else:
            metals = [words[at + 2] for at, word in enumerate(words[:-2]) if word == "+" and words[at + 1] == "RECT"
                      and words[at + 2].startswith("M")]
            layers[words[1]] = tuple(dict.fromkeys(metals))
    return layers


def other_layer(via, layer, layers):
    if via in layers:
        metals = layers[via]
    else:
        match = re.fullmatch(r"VIA(\d)(\d)", via)
        if not match:
            raise MeasureError(f"via {via} has unknown layers")
        metals = (f"M{match.group(1)}", f"M{match.group(2)}")
    others = [metal for metal in metals if metal != layer]
    if len(others) != 1:
        raise MeasureError(f"via {via} does not join {layer} to one other metal")
    return others[0]


def wire_lengths(path, number, words, dbu, layers):
    """Routed length of one net by layer, in um. Patches and vias add no length."""
    lengths = defaultdict(float)
    at = 0
    while at < len(words):
        if words[at] == "+" and at + 1 < len(words) and words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            at += 2
            layer = None
            last = None
            while at < len(words) and words[at] not in ("+", ";"):
                word = words[at]
                if word == "NEW":
                    layer, last = None, None
                    at += 1
                elif layer is None:
                    layer = word
                    at += 1
                elif word == "(":
                    close = words.index(")", at)
                    values = words[at + 1:close]
                    if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                        raise MeasureError(f"{path}:{number}: point {' '.join(values)} not understood")
                    x = last[0] if values[0] == "*" else float(values[0])
                    y = last[1] if values[1] == "*" else float(values[1])
                    if last is not None:
                        lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                    last = (x, y)
                    at = close + 1
                elif word == "RECT":
                    at = words.index(")", at) + 1
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    at += 2
                elif word in ("TAPER", "VIRTUAL"):
                    at += 1
                    if word == "VIRTUAL":
                        last = None
                else:
                    layer = other_layer(word, layer, layers)
                    at += 1
        else:
            at += 1
    return lengths


class Level:
    """Components, connections and wire of one routed DEF."""

    def __init__(self, path):
        design = read_def(path, {"COMPONENTS", "PINS", "NETS", "VIAS"})
        self.path = path
        self.name = design.get("design")
        dbu = design["dbu"]
        layers = via_layers(design)
        self.masters = {words[1]: words[2] for _, words in design["COMPONENTS"]}
        self.pin_net = {}
        self.pin_direction = {}
        for _, words in design["PINS"]:
            if "NET" in words:
                self.pin_net[words[1]] = words[words.index("NET") + 1]
            if "DIRECTION" in words:
                self.pin_direction[words[1]] = words[words.index("DIRECTION") + 1]
        self.connections = {}
        self.lengths = {}
        self.net_of = {}
        for number, words in design["NETS"]:
            name = words[1]
            pins = []
            at = 2
            while at < len(words) and words[at] == "(":
                close = words.index(")", at)
                pins.append((words[at + 1], words[at + 2]))
                at = close + 1
            self.connections[name] = pins
            for pin in pins:
                self.net_of[pin] = name
            self.lengths[name] = wire_lengths(path, number, words, dbu, layers)


class Unit:
    def __init__(self, top, blocks, directions):
        self.top = top
        self.blocks = blocks
        self.directions = directions
        self.instances = {name: master for name, master in top.masters.items() if master in blocks}
        self.pins_behind = {master: self.components(level) for master, level in blocks.items()}

    @staticmethod
    def components(level):
        """Net -> the partition pins that it reaches through buffers inside the partition."""
        pins = {}
        for start in level.connections:
            if start in pins:
                continue
            nets = {start}
            queue = [start]
            reached = set()
            while queue:
                net = queue.pop()
                for component, pin in level.connections[net]:
                    if component == "PIN":
                        reached.add(pin)
                    elif PASS_THROUGH.match(level.masters[component]):
                        other = level.net_of.get((component, "Y" if pin == "A" else "A"))
                        if other is not None and other not in nets:
                            nets.add(other)
                            queue.append(other)
            for net in nets:
                pins[net] = frozenset(reached)
        return pins

    def level(self, scope):
        return self.top if scope == "" else self.blocks[self.instances[scope]]

    def neighbours(self, node, pins):
        """Yields (node, terminal) for each connection of a net node. A terminal is None where the
        bit goes on, else (instance path, master, pin, direction). Partition pins that do not match
        the pattern pins belong to another bus and are not followed."""
        scope, net = node
        level = self.level(scope)
        scan = "scan" in pins
        for component, pin in level.connections.get(net, ()):
            if component == "PIN":
                if scope == "" and (scan or not pin.startswith("scan_")):
                    yield None, ("PIN", "port", pin, level.pin_direction.get(pin, ""))
                elif re.match(pins, pin):
                    outer = self.top.net_of.get((scope, pin))
                    if outer is not None:
                        yield ("", outer), None
                continue
            master = level.masters.get(component)
            if master is None:
                raise MeasureError(f"{level.path}: net {net} names an unknown component {component}")
            if scope == "" and component in self.instances:
                if re.match(pins, pin):
                    inner_net = self.blocks[master].pin_net.get(pin)
                    if inner_net is None:
                        raise MeasureError(f"{master} has no pin {pin} for {component}")
                    yield (component, inner_net), None
            elif PASS_THROUGH.match(master):
                other = "Y" if pin == "A" else "A"
                other_net = level.net_of.get((component, other))
                if other_net is not None:
                    yield (scope, other_net), None
            elif pin in SCAN_PINS and not scan:
                continue
            else:
                path = f"{scope}/{component}" if scope else component
                direction = self.directions.get(master, {}).get(pin)
                if direction is None:
                    raise MeasureError(f"no LEF direction for pin {pin} of {master}")
                yield None, (path, master, pin, direction)

    def tree(self, start, pins, blocked=()):
        """Nets and terminals of one bit. Branches that end in nothing of the bus (scan stitching,
        a feedthrough that leads nowhere) are pruned."""
        edges = defaultdict(set)
        ends = defaultdict(list)
        queue = [start]
        edges[start]
        while queue:
            node = queue.pop()
            for neighbour, terminal in self.neighbours(node, pins):
                if terminal is not None:
                    ends[node].append(terminal)
                elif neighbour not in blocked and neighbour != node:
                    edges[node].add(neighbour)
                    edges[neighbour].add(node)
                    if neighbour not in ends and len(edges[neighbour]) == 1 and neighbour not in queue:
                        queue.append(neighbour)
                        ends[neighbour]
        visited = set(edges)
        leaves = [node for node in edges if len(edges[node]) <= 1 and not ends[node]]
        while leaves:
            node = leaves.pop()
            for neighbour in edges.pop(node, ()):
                edges[neighbour].discard(node)
                if len(edges[neighbour]) <= 1 and not ends[neighbour]:
                    leaves.append(neighbour)
        nets = set(edges)
        return nets, [terminal for node in nets for terminal in ends[node]], visited

    def wire(self, node, pins, nets):
        """Wire of a net of the bus by layer. Inside a partition only the feedthroughs count, that is
        the nets between two pins of the bus that both lead on in the top, and not the wires to the
        partition's own registers."""
        scope, net = node
        if scope:
            reached = self.pins_behind[self.instances[scope]].get(net, ())
            onward = [pin for pin in reached if re.match(pins, pin)
                      and ("", self.top.net_of.get((scope, pin))) in nets]
            if len(onward) < 2:
                return {}
        return self.level(scope).lengths.get(net, {})


def drivers_and_sinks(terminals):
    drivers = [t for t in terminals if (t[1] == "port" and t[3] == "INPUT") or (t[1] not in ("port", "open")
                                                                                 and t[3] == "OUTPUT")]
    sinks = [t for t in terminals if (t[1] == "port" and t[3] == "OUTPUT") or (t[1] not in ("port", "open")
                                                                               and t[3] == "INPUT")]
    return drivers, sinks


def live(terminals):
    drivers, sinks = drivers_and_sinks(terminals)
    return bool(drivers) and not all(TIE.match(t[1]) for t in drivers) and bool(sinks)


def unit_name(path):
    """The top unit or partition that a terminal belongs to (u_s0, u_gather, u_bank2, ...)."""
    return re.split(r"[./]", path, maxsplit=1)[0]


def measure(unit, stations):
    buses = []
    seen_trees = {}
    for name, instance_pattern, pin_pattern in BUSES:
        starts = []
        for (component, pin), net in unit.top.net_of.items():
            if component in unit.instances and re.fullmatch(instance_pattern, component) and re.match(pin_pattern, pin):
                starts.append((component, pin, net))
        if not starts:
            raise MeasureError(f"no partition pins of the {name} in {unit.top.path}")
        trees = []
        claimed = set()
        for component, pin, net in sorted(starts):
            if ("", net) in claimed:
                continue
            nets, terminals, visited = unit.tree(("", net), pin_pattern)
            claimed |= visited
            trees.append((nets, terminals))

        layers = defaultdict(float)
        layers_top = defaultdict(float)
        live_trees = []
        for nets, terminals in trees:
            if not live(terminals):
                continue
            total = 0.0
            for scope, net in nets:
                for layer, length in unit.wire((scope, net), pin_pattern, nets).items():
                    layers[layer] += length
                    if scope == "":
                        layers_top[layer] += length
                    total += length
            drivers, sinks = drivers_and_sinks(terminals)
            live_trees.append((total, nets, drivers, sinks))
        if not live_trees:
            raise MeasureError(f"the {name} has no bit with a register at both ends")
        for _, nets, _, _ in live_trees:
            for node in nets:
                if node[0]:
                    continue
                if node in seen_trees and seen_trees[node] != name:
                    raise MeasureError(f"net {node[1]} in {node[0] or 'the top'} is in both the {seen_trees[node]} "
                                       f"and the {name}")
                seen_trees[node] = name

        on_bus = sorted({unit_name(t[0]) for _, _, drivers, sinks in live_trees for t in drivers + sinks
                         if unit_name(t[0]) in stations})
        launched = [tree for tree in live_trees if not any(unit_name(t[0]) in stations for t in tree[2])]
        longest = max(live_trees, key=lambda tree: tree[0])

        feedthroughs = {}
        for instance in sorted(unit.instances):
            if unit.instances[instance] != "wau_bank":
                continue
            used = total = 0
            for component, pin, net in starts:
                if component != instance or not BANK_EAST.match(pin):
                    continue
                total += 1
                inner = (instance, unit.blocks["wau_bank"].pin_net[pin])
                _, outside, _ = unit.tree(("", net), pin_pattern, blocked={inner})
                drivers, sinks = drivers_and_sinks(outside)
                eastbound = unit.blocks["wau_bank"].pin_direction.get(pin) == "OUTPUT"
                if eastbound and sinks or not eastbound and drivers and not all(TIE.match(t[1]) for t in drivers):
                    used += 1
            if total:
                feedthroughs[instance] = {"used": used, "pins": total}

        buses.append({
            "bus": name,
            "width": len(launched),
            "register_to_register": len(live_trees),
            "stations": on_bus,
            "wire_um": round(sum(layers.values()), 1),
            "wire_top_um": round(sum(layers_top.values()), 1),
            "layers_um": {layer: round(length, 1) for layer, length in sorted(layers.items()) if length > 0},
            "layers_top_um": {layer: round(length, 1) for layer, length in sorted(layers_top.items()) if length > 0},
            "longest_um": round(longest[0], 1),
            "longest_from": sorted(t[0] for t in longest[2])[0],
            "longest_to": sorted(t[0] for t in longest[3]),
            "feedthroughs": feedthroughs,
        })
    return buses


def bank_feedthroughs(unit):
    """Each feedthrough of the bank master: the west pin, the east pin, buffers and wire between."""
    bank = unit.blocks["wau_bank"]
    groups = defaultdict(lambda: {"bits": 0, "buffers": [], "wire_um": [], "layers_um": defaultdict(float)})
    for pin, net in sorted(bank.pin_net.items()):
        if not BANK_EAST.match(pin):
            continue
        nets = {net}
        queue = [net]
        west = set()
        buffers = 0
        while queue:
            current = queue.pop()
            for component, component_pin in bank.connections.get(current, ()):
                if component == "PIN":
                    if component_pin != pin:
                        west.add(component_pin)
                    continue
                if PASS_THROUGH.match(bank.masters[component]):
                    other = "Y" if component_pin == "A" else "A"
                    other_net = bank.net_of.get((component, other))
                    if other_net is not None and other_net not in nets:
                        nets.add(other_net)
                        queue.append(other_net)
                        buffers += 1
        if len(west) != 1:
            raise MeasureError(f"bank pin {pin} reaches {len(west)} other pins ({', '.join(sorted(west)) or 'none'})")
        group = groups[re.sub(r"_(out|in)\[.*", "", pin)]
        group["bits"] += 1
        group["buffers"].append(buffers)
        wire = 0.0
        for current in nets:
            for layer, length in bank.lengths.get(current, {}).items():
                group["layers_um"][layer] += length
                wire += length
        group["wire_um"].append(wire)
    result = {}
    for name, group in sorted(groups.items()):
        result[name] = {
            "bits": group["bits"],
            "buffers_min": min(group["buffers"]),
            "buffers_max": max(group["buffers"]),
            "wire_mean_um": round(sum(group["wire_um"]) / group["bits"], 1),
            "wire_max_um": round(max(group["wire_um"]), 1),
            "layers_um": {layer: round(length, 1) for layer, length in sorted(group["layers_um"].items()) if length},
        }
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the unit's routed DEF")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a partition's routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEFs with the pin directions of every master")
    parser.add_argument("--out", required=True, help="JSON file of the figures")
    args = parser.parse_args()

    try:
        geometry = read_geometry()
        stations = sorted({key[len("station_region("):-1] for key in geometry if key.startswith("station_region(")})
        if not stations:
            raise MeasureError("the floorplan numbers name no station")
        directions = read_directions(args.lef)
        blocks = {}
        for entry in args.block:
            master, _, path = entry.partition("=")
            blocks[master] = Level(path)
            if blocks[master].name != master:
                raise MeasureError(f"{path} holds {blocks[master].name}, not {master}")
        unit = Unit(Level(args.top), blocks, directions)
        missing = sorted(set(unit.top.masters.values()) & {"wau_bank", "wau_query"} - set(blocks))
        if missing or not unit.instances:
            raise MeasureError(f"no routed DEF for {', '.join(missing) or 'any partition'}")
        figures = {
            "top_def": args.top,
            "block_defs": {master: level.path for master, level in blocks.items()},
            "stations": stations,
            "buses": measure(unit, stations),
            "bank_feedthroughs": bank_feedthroughs(unit),
        }
    except (MeasureError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL bus routes: {error}")
        return 1

    with open(args.out, "w") as handle:
        json.dump(figures, handle, indent=1)
    for bus in figures["buses"]:
        layers = " ".join(f"{layer} {length:.0f}" for layer, length in bus["layers_top_um"].items())
        print(f"bus routes {bus['bus']}: {bus['width']} bits, {bus['register_to_register']} register-to-register "
              f"bits, top {bus['wire_top_um']:.0f} um ({layers}), all levels {bus['wire_um']:.0f} um, "
              f"longest bit {bus['longest_um']:.0f} um, stations {' '.join(bus['stations']) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
