#!/usr/bin/env python3
"""Spare cells of one level: their spread over the standard cells, and the tie and open pins of each."""

import argparse
import collections
import math
import re
import sys

from measure_common import (MeasureError, cell_kind, components, net_connections, outline, port_directions,
                            read_def, read_lef_pins, read_lef_sizes)

LIMIT_UM = 15.0

# Spare cells by the last part of their name, less the letter that tells copies of a kind in one
# cluster apart (inv_a, nand2_b): function class and master without its Vt suffix
SPARE_CELLS = {
    "inv": ("inv", "INVx1"),
    "nand2": ("nand2", "NAND2xp5"),
    "nor2": ("nor2", "NOR2xp33"),
    "aoi21": ("aoi21", "AOI21xp5"),
    "ao22": ("ao22", "AO22x1"),
    "xor2": ("xor2", "XOR2xp5"),
    "buf": ("buf", "BUFx2"),
    "flop": ("flop", "SDFHx1"),
    "tielo": ("tie", "TIELOx1"),
}
KINDS = list(dict.fromkeys(kind for kind, _ in SPARE_CELLS.values() if kind != "tie"))

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(c\d+)_([a-z0-9]+)(?:_[a-z])?$")
SPARE_MASTER = re.compile(r"(\w+)_ASAP7_75t_(L|R|SL)$")

Spare = collections.namedtuple("Spare", "name master cluster kind centre area")


class NearestGrid:
    """Points of one kind in square buckets, searched in growing squares around a query's bucket."""

    def __init__(self, points, bucket):
        self.bucket = bucket
        self.buckets = collections.defaultdict(list)
        for x, y, name in points:
            self.buckets[(math.floor(x / bucket), math.floor(y / bucket))].append((x, y, name))
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.span = (min(columns), min(rows), max(columns), max(rows))
        self.rings = {}

    def ring_points(self, column, row, radius):
        key = (column, row, radius)
        if key not in self.rings:
            found = []
            for i in range(column - radius, column + radius + 1):
                for j in range(row - radius, row + radius + 1):
                    found.extend(self.buckets.get((i, j), ()))
            self.rings[key] = found
        return self.rings[key]

    def nearest(self, x, y):
        """(distance, name) of the nearest point."""
        column, row = math.floor(x / self.bucket), math.floor(y / self.bucket)
        low_column, low_row, high_column, high_row = self.span
        reach = max(column - low_column, high_column - column, row - low_row, high_row - row)
        radius = 1
        while True:
            best, who = math.inf, None
            for px, py, name in self.ring_points(column, row, radius):
                squared = (px - x) * (px - x) + (py - y) * (py - y)
                if squared < best:
                    best, who = squared, name
            # Every point outside the searched square lies at least radius buckets away
            if best <= (radius * self.bucket) ** 2 or radius >= reach:
                return math.sqrt(best), who
            radius = min(2 * radius, reach)


def centre(x, y, orientation, size, dbu):
    x0, y0, x1, y1 = outline(x, y, orientation, size, dbu)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def read_level(def_path, lef_paths, level=None):
    """Returns the design, the spares by name, the logic cells as (name, x, y), the LEF pins and the
    spares of no known kind."""
    sizes = read_lef_sizes(lef_paths)
    pins = read_lef_pins(lef_paths)
    design = read_def(def_path, {"COMPONENTS", "NETS", "PINS"})
    if level and design.get("design") != level:
        raise MeasureError(f"{def_path} holds {design.get('design')}, not {level}")
    spares = {}
    cells = []
    unknown = []
    for name, master, x, y, orientation, _ in components(design):
        if master not in sizes:
            raise MeasureError(f"no LEF size for {master} (instance {name})")
        if name.startswith(SPARE_PREFIX):
            named = SPARE_NAME.fullmatch(name)
            flavour = SPARE_MASTER.fullmatch(master)
            entry = SPARE_CELLS.get(named.group(2)) if named else None
            if not entry or not flavour or flavour.group(1) != entry[1]:
                unknown.append(f"{name} ({master})")
                continue
            width, height = sizes[master]
            spares[name] = Spare(name, master, named.group(1), entry[0],
                                 centre(x, y, orientation, sizes[master], design["dbu"]), width * height)
        elif cell_kind(master) == "cell":
            cells.append((name, *centre(x, y, orientation, sizes[master], design["dbu"])))
    return design, spares, cells, pins, unknown


def distances(cells, spares):
    """Kind -> (worst distance, worst cell, its nearest spare, cells beyond the limit, cells by nearest cluster)."""
    result = {}
    for kind in KINDS:
        points = [(*spare.centre, spare.name) for spare in spares.values() if spare.kind == kind]
        if not points:
            result[kind] = (math.inf, None, None, len(cells), collections.Counter())
            continue
        # Buckets as wide as the limit settle every cell within the limit in the first square searched
        grid = NearestGrid(points, LIMIT_UM)
        worst, worst_cell, worst_spare, beyond = -1.0, None, None, 0
        served = collections.Counter()
        for name, x, y in cells:
            distance, spare = grid.nearest(x, y)
            served[spares[spare].cluster] += 1
            if distance > LIMIT_UM:
                beyond += 1
            if distance > worst:
                worst, worst_cell, worst_spare = distance, name, spare
        result[kind] = (worst, worst_cell, worst_spare, beyond, served)
    return result


def pin_problems(design, spares, pins):
    """Messages for spare inputs that no tie of their own cluster drives, connected outputs, and ties
    that drive anything but their own cluster's spare inputs."""
    problems = []
    nets = net_connections(design)
    ports = port_directions(design)
    masters = {name: master for name, master, *_ in components(design)}
    on_net = {}
    touched = {}
    for net, connections in nets:
        for instance, pin in connections:
            if instance in spares:
                on_net[(instance, pin)] = net
                touched[net] = connections

    def direction(instance, pin):
        if instance == "PIN":
            if pin not in ports:
                raise MeasureError(f"net connects port {pin}, which is not in PINS")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports[pin], ports[pin])
        master = masters.get(instance)
        if master is None:
            raise MeasureError(f"net connects {instance}, which is not in COMPONENTS")
        if pin not in pins.get(master, {}):
            raise MeasureError(f"no LEF pin {pin} on {master} (instance {instance})")
        return pins[master][pin][0]

    def drivers(net):
        return [f"{instance}/{pin}" for instance, pin in touched[net]
                if direction(instance, pin) in ("OUTPUT", "INOUT")]

    clusters = collections.defaultdict(list)
    for spare in spares.values():
        clusters[spare.cluster].append(spare)
    for cluster in sorted(clusters, key=lambda name: int(name[1:])):
        tie = f"{SPARE_PREFIX}{cluster}_tielo"
        tie_net = None
        if tie not in spares:
            problems.append(f"cluster {cluster} has no tie cell {tie}")
        else:
            outputs = [pin for pin, (way, _) in pins[spares[tie].master].items() if way == "OUTPUT"]
            if len(outputs) != 1:
                raise MeasureError(f"{spares[tie].master} has {len(outputs)} outputs in its LEF, not one")
            tie_net = on_net.get((tie, outputs[0]))
            if tie_net is None:
                problems.append(f"tie output {tie}/{outputs[0]} is on no net")
            else:
                for instance, pin in touched[tie_net]:
                    # A spare of no known kind fails on its own, so it still counts as one of the cluster here
                    named = SPARE_NAME.fullmatch(instance)
                    own = named is not None and named.group(1) == cluster
                    if (instance, pin) != (tie, outputs[0]) and not (own and direction(instance, pin) == "INPUT"):
                        problems.append(f"tie {tie} on net {tie_net} also reaches {instance}/{pin}")
        for spare in sorted(clusters[cluster], key=lambda item: item.name):
            if spare.kind == "tie":
                continue
            for pin, (way, use) in sorted(pins[spare.master].items()):
                if use in ("POWER", "GROUND"):
                    continue
                net = on_net.get((spare.name, pin))
                if way == "OUTPUT":
                    if net is not None:
                        problems.append(f"connected output {spare.name}/{pin} on net {net}")
                elif way != "INPUT":
                    raise MeasureError(f"pin {pin} of {spare.master} is {way}, neither input nor output")
                elif net is None:
                    problems.append(f"floating input {spare.name}/{pin} is on no net")
                elif net != tie_net:
                    sources = drivers(net)
                    if not sources:
                        problems.append(f"floating input {spare.name}/{pin} on net {net}, which nothing drives")
                    else:
                        problems.append(f"input {spare.name}/{pin} on net {net} is driven by "
                                        f"{', '.join(sources)}, not by {tie}")
    return problems


def draw(spares, cells, path, requests):
    """Takes the spares that a change near a module would use, as --used does, and returns them. Each
    kind is taken nearest the mean of the module's cells first, which empties the clusters over it."""
    if not path or not requests:
        raise MeasureError("--draw-near and --draw go together")
    members = [(x, y) for name, x, y in cells if re.match(rf"{re.escape(path)}[./]", name)]
    if not members:
        raise MeasureError(f"no placed cell of {path} to draw spares near")
    mean_x = sum(x for x, _ in members) / len(members)
    mean_y = sum(y for _, y in members) / len(members)
    drawn = []
    for request in requests:
        kind, _, count = request.partition("=")
        if kind not in KINDS or not count.isdigit() or int(count) == 0:
            raise MeasureError(f"--draw {request} is not KIND=COUNT with a kind of {', '.join(KINDS)}")
        candidates = sorted((spare for spare in spares.values() if spare.kind == kind),
                            key=lambda spare: math.hypot(spare.centre[0] - mean_x, spare.centre[1] - mean_y))
        if len(candidates) < int(count):
            raise MeasureError(f"--draw {request}: the level has {len(candidates)} {kind} spares")
        for spare in candidates[:int(count)]:
            drawn.append(spares.pop(spare.name))
            cells.append((spare.name, *spare.centre))
    return drawn


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and partition LEFs")
    parser.add_argument("--used", help="spares that an ECO has taken into the logic, one name a line first")
    parser.add_argument("--draw-near", metavar="PATH",
                        help="module path (u_apb) whose placed cells a change of --draw's size joins")
    parser.add_argument("--draw", action="append", default=[], metavar="KIND=COUNT",
                        help="spares of a kind that the change takes, nearest the mean of --draw-near's cells first")
    args = parser.parse_args()

    try:
        design, spares, cells, pins, unknown = read_level(args.def_path, args.lef, args.level)
        # A used spare is logic now: it needs spares near it and is no longer one itself
        used = []
        if args.used:
            with open(args.used) as handle:
                names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
            if not names:
                raise MeasureError(f"{args.used} names no spare")
            for name in names:
                if name not in spares or spares[name].kind == "tie":
                    raise MeasureError(f"{args.used} names {name}, which is no spare gate or flop of the level")
                used.append(spares.pop(name))
                cells.append((name, *used[-1].centre))
        drawn = draw(spares, cells, args.draw_near, args.draw) if args.draw_near or args.draw else []
        problems = pin_problems(design, spares, pins) if spares else []
        spread = distances(cells, spares) if spares and cells else {}
    except (MeasureError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL spares {args.level}: {error}")
        return 1

    failures = []
    if unknown:
        failures.append(f"kind not recognised for {len(unknown)} spares: {', '.join(unknown[:5])}")
    if not spares:
        failures.append(f"no spare cells in {args.def_path}")
    if not cells:
        failures.append(f"no standard cells in {args.def_path}")
    if not spares or not cells:
        for failure in failures:
            print(f"FAIL spares {args.level}: {failure}")
        return 1

    # Counts and areas
    stage = "final" if any("ROUTED" in words for _, words in design["NETS"]) else "placed"
    clusters = {spare.cluster for spare in spares.values()}
    sizes = collections.Counter(spare.cluster for spare in (*spares.values(), *used, *drawn)
                                if spare.kind != "tie")
    count = collections.Counter(spare.kind for spare in spares.values())
    area = collections.Counter()
    for spare in spares.values():
        area[spare.kind] += spare.area
    print(f"spares {args.level} ({stage}, {args.def_path}): {len(clusters)} clusters "
          f"({', '.join(f'{number} of {size} spares' for size, number in sorted(collections.Counter(sizes.values()).items()))}), "
          f"{len(cells)} cells measured")
    print(f"  {'kind':<6} {'count':>5} {'area um2':>9} {'worst um':>9} {'beyond':>6}  worst cell (nearest spare)")
    for kind in KINDS:
        worst, cell, spare, beyond, _ = spread[kind]
        where = f"{cell} ({spare})" if spare else "no spare of this kind"
        print(f"  {kind:<6} {count[kind]:>5} {area[kind]:>9.2f} {worst:>9.2f} {beyond:>6}  {where}")
    print(f"  {'spares':<6} {sum(count[kind] for kind in KINDS):>5} {sum(area[kind] for kind in KINDS):>9.2f}")
    print(f"  {'ties':<6} {count['tie']:>5} {area['tie']:>9.2f}")
    if used:
        taken = collections.Counter(spare.kind for spare in used)
        print(f"  used by the ECO and measured as logic: {len(used)} spares "
              f"({', '.join(f'{taken[kind]} {kind}' for kind in KINDS if taken[kind])})")
    if drawn:
        taken = collections.Counter(spare.kind for spare in drawn)
        print(f"  drawn near {args.draw_near} and measured as logic: {len(drawn)} spares from "
              f"{len({spare.cluster for spare in drawn})} clusters "
              f"({', '.join(f'{taken[kind]} {kind}' for kind in KINDS if taken[kind])})")

    # Distance and pins
    for kind in KINDS:
        worst, cell, spare, beyond, _ = spread[kind]
        if spare is None:
            failures.append(f"distance to the nearest {kind} spare: none in the level, so all {beyond} cells "
                            f"are beyond {LIMIT_UM:.0f} um")
        elif beyond:
            failures.append(f"distance to the nearest {kind} spare {worst:.2f} um at {cell}, "
                            f"{beyond} cells beyond {LIMIT_UM:.0f} um")
    shown = 10
    failures.extend(problems[:shown])
    if len(problems) > shown:
        failures.append(f"{len(problems) - shown} more pin problems")
    for failure in failures:
        print(f"FAIL spares {args.level}: {failure}")
    if failures:
        return 1
    worst_kind = max(KINDS, key=lambda kind: spread[kind][0])
    print(f"PASS spares {args.level}: {sum(count[kind] for kind in KINDS)} spares{' left' if used or drawn else ''} in {len(clusters)} clusters, "
          f"every cell within {LIMIT_UM:.0f} um of each kind (worst {spread[worst_kind][0]:.2f} um, "
          f"{worst_kind}), inputs tied and outputs open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
