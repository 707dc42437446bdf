"""Makes a bad copy of a level's DEF with spares: a cluster taken out, an input floating or an output on a net."""

import argparse
import collections
import re
import sys

import measure_spares
from measure_common import MeasureError, net_connections

CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
# Clusters tried for removal, those nearest to the most cells first
CANDIDATES = 5


def read_sections(path):
    """The DEF as lines, with COMPONENTS and NETS held apart as statements (lists of lines)."""
    layout, statements, current = [], {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if current is None:
                if words and words[0] in ("COMPONENTS", "NETS"):
                    current = words[0]
                    statements[current] = []
                    layout.append((current,))
                else:
                    layout.append(line)
            elif words[:2] == ["END", current]:
                layout.append(line)
                current = None
            elif words and words[0] == "-":
                statements[current].append([line])
            elif statements[current]:
                statements[current][-1].append(line)
            else:
                raise MeasureError(f"{path}: unexpected line in {current}: {line.strip()}")
    if current is not None or set(statements) != {"COMPONENTS", "NETS"}:
        raise MeasureError(f"{path}: COMPONENTS or NETS missing or not closed")
    return layout, statements


def write_sections(path, layout, statements):
    with open(path, "w") as handle:
        for item in layout:
            if isinstance(item, tuple):
                section = item[0]
                handle.write(f"{section} {len(statements[section])} ;\n")
                handle.writelines(line for statement in statements[section] for line in statement)
            else:
                handle.write(item)


def name_of(statement):
    return statement[0].split()[1]


def drop_connections(statement, instances=(), pins=()):
    """The net with the named instances' or (instance, pin) connections taken out."""
    text = "".join(statement)
    plus = text.find(" + ")
    connections, rest = (text, "") if plus < 0 else (text[:plus], text[plus:])

    def keep(match):
        if match.group(1) in instances or (match.group(1), match.group(2)) in pins:
            return ""
        return match.group(0)

    kept = CONNECTION.sub(keep, connections)
    return [kept + rest], CONNECTION.search(kept) is not None


def remove_cluster(spares, cells, statements):
    spread = measure_spares.distances(cells, spares)
    served = sum((entry[4] for entry in spread.values()), collections.Counter())
    for cluster, _ in served.most_common(CANDIDATES):
        left = {name: spare for name, spare in spares.items() if spare.cluster != cluster}
        after = measure_spares.distances(cells, left)
        beyond = sum(entry[3] for entry in after.values())
        if beyond:
            break
    else:
        raise MeasureError(f"taking out any one of the {CANDIDATES} clusters nearest to the most cells leaves "
                           f"every cell within {measure_spares.LIMIT_UM:.0f} um of each kind")
    removed = {name for name, spare in spares.items() if spare.cluster == cluster}
    statements["COMPONENTS"] = [item for item in statements["COMPONENTS"] if name_of(item) not in removed]
    nets = []
    for statement in statements["NETS"]:
        changed, connected = drop_connections(statement, instances=removed)
        if connected:
            nets.append(changed)
    statements["NETS"] = nets
    return f"took out cluster {cluster} ({len(removed)} cells), {beyond} cell and kind pairs now beyond the limit"


def tie_net(design, spares):
    for net, connections in net_connections(design):
        ties = [instance for instance, _ in connections if spares.get(instance) and spares[instance].kind == "tie"]
        loads = [(instance, pin) for instance, pin in connections
                 if spares.get(instance) and spares[instance].kind != "tie"]
        if ties and loads:
            return net, loads
    raise MeasureError("no tie net reaches a spare input")


def float_input(design, spares, statements):
    net, loads = tie_net(design, spares)
    instance, pin = loads[0]
    for index, statement in enumerate(statements["NETS"]):
        if name_of(statement) == net:
            statements["NETS"][index], _ = drop_connections(statement, pins={(instance, pin)})
            return f"took {instance}/{pin} off net {net}"
    raise MeasureError(f"net {net} not found")


def connect_output(design, spares, statements, pins):
    _, loads = tie_net(design, spares)
    instance = loads[0][0]
    outputs = [pin for pin, (way, _) in pins[spares[instance].master].items() if way == "OUTPUT"]
    if not outputs:
        raise MeasureError(f"{spares[instance].master} has no output in its LEF")
    net = f"{instance}_bad_out"
    statements["NETS"].append([f"    - {net} ( {instance} {outputs[0]} ) + USE SIGNAL ;\n"])
    return f"put {instance}/{outputs[0]} on the new net {net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and partition LEFs")
    parser.add_argument("--fault", required=True, choices=("cluster", "input", "output"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design, spares, cells, pins, unknown = measure_spares.read_level(args.def_path, args.lef)
        if unknown or not spares:
            raise MeasureError(f"{args.def_path} has no spares, or spares of unknown kind")
        layout, statements = read_sections(args.def_path)
        if args.fault == "cluster":
            done = remove_cluster(spares, cells, statements)
        elif args.fault == "input":
            done = float_input(design, spares, statements)
        else:
            done = connect_output(design, spares, statements, pins)
        write_sections(args.out, layout, statements)
    except (MeasureError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"spares_bad_def: {error}")
        return 1
    print(f"spares_bad_def: {done} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
