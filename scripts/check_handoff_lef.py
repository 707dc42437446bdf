#!/usr/bin/env python3
"""The unit's hand-off LEF: its outline, signal pins on the west edge only, the lower layers
obstructed, the chip network's M7 tracks open, and supply pins at the feed points alone."""

import argparse
import bisect
import math
import sys
import tomllib

from measure_common import MeasureError, read_geometry, require_file

EPSILON = 1e-6
NETWORK_LAYER = "M7"
COVERED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
WIDEST = 1000.0


def read_layer_rules(path, layer):
    """Minimum width and spacing of a routing layer in the technology LEF, in um."""
    rules = {}
    current = None
    with open(require_file(path)) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                current = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current == layer and words[0] in ("WIDTH", "SPACING") and len(words) == 2:
                rules.setdefault(words[0], float(words[1]))
    if set(rules) != {"WIDTH", "SPACING"}:
        raise MeasureError(f"{path}: no WIDTH and SPACING for {layer}")
    return rules["WIDTH"], rules["SPACING"]


def read_macro(path):
    """Size, pins as {name: (use, [(layer, box)])} and obstructions as {layer: [box]}."""
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obstruction = False
    layer = None
    with open(require_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            head = words[0]
            if head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "PIN":
                pin = words[1]
                macro["pins"][pin] = ["SIGNAL", []]
            elif head == "USE" and pin:
                macro["pins"][pin][0] = words[1]
            elif head == "OBS":
                in_obstruction = True
            elif head == "LAYER":
                layer = words[1]
            elif head == "RECT":
                try:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                except ValueError:
                    raise MeasureError(f"{path}:{number}: rectangle not understood")
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin:
                    macro["pins"][pin][1].append((layer, box))
                else:
                    raise MeasureError(f"{path}:{number}: rectangle outside a pin or the obstructions")
            elif head == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif head == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    if macro["size"] is None:
        raise MeasureError(f"{path}: no SIZE")
    return macro


def covered(boxes, x0, y0, x1, y1):
    """Whether the boxes cover the rectangle, by a sweep over their x edges."""
    boxes = sorted(box for box in boxes if box[2] > x0 and box[0] < x1)
    edges = sorted({x0, x1} | {value for box in boxes for value in (box[0], box[2]) if x0 < value < x1})
    active = []
    next_box = 0
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        while next_box < len(boxes) and boxes[next_box][0] <= middle:
            active.append(boxes[next_box])
            next_box += 1
        active = [box for box in active if box[2] >= middle]
        reach = y0
        for low, high in sorted((box[1], box[3]) for box in active):
            if low > reach + EPSILON:
                return False
            reach = max(reach, high)
        if reach < y1 - EPSILON:
            return False
    return True


def touching(boxes, low, high):
    """Boxes, sorted by their west edge, that reach into the open interval (low, high) in x."""
    start = bisect.bisect_left(boxes, (low - WIDEST,))
    found = []
    for box in boxes[start:]:
        if box[0] >= high - EPSILON:
            break
        if box[2] > low + EPSILON:
            found.append(box)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with [power.sources]")
    args = parser.parse_args()

    failures = []
    try:
        geometry = read_geometry()
        width, height = float(geometry["unit_width"]), float(geometry["unit_height"])
        offset = float(geometry["m7_track_offset"])
        pitch = float(geometry["m7_track_pitch"])
        period = int(geometry["network_track_period"])
        first = int(geometry["network_track_first"])
        wire, spacing = read_layer_rules(args.tech_lef, NETWORK_LAYER)
        macro = read_macro(args.lef)
        with open(require_file(args.config), "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (MeasureError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL handoff lef: {error}")
        return 1
    obstructions = macro["obstructions"]

    # Outline
    if abs(macro["size"][0] - width) > EPSILON or abs(macro["size"][1] - height) > EPSILON:
        failures.append(f"outline {macro['size'][0]} x {macro['size'][1]} um, the floorplan says {width} x {height}")

    # Signal pins
    signals = {name: shapes for name, (use, shapes) in macro["pins"].items() if use not in ("POWER", "GROUND")}
    off_edge = sorted(name for name, shapes in signals.items()
                      if not shapes or min(box[0] for _, box in shapes) > EPSILON)
    if not signals:
        failures.append("no signal pins")
    if off_edge:
        failures.append(f"{len(off_edge)} signal pins off the west edge, first {off_edge[0]}")

    # Lower layers
    for layer in COVERED_LAYERS:
        if not covered(obstructions.get(layer, []), 0.0, 0.0, width, height):
            failures.append(f"{layer} obstructions leave part of the outline open")

    # Network tracks: each open by the layer's spacing from a minimum wire, the rest obstructed
    keep = wire / 2 + spacing
    count = int(math.floor((width - offset) / pitch + EPSILON)) + 1
    tracks = [offset + index * pitch for index in range(count) if index % period == first]
    m7 = obstructions.get(NETWORK_LAYER, []) + [box for _, shapes in macro["pins"].values()
                                                for layer, box in shapes if layer == NETWORK_LAYER]
    if any(box[2] - box[0] > WIDEST for box in m7):
        failures.append(f"an {NETWORK_LAYER} shape is wider than {WIDEST:g} um")
    m7 = sorted(m7)
    blocked = [x for x in tracks if touching(m7, x - keep, x + keep)]
    if blocked:
        failures.append(f"{len(blocked)} of {len(tracks)} network tracks have {NETWORK_LAYER} shapes within "
                        f"{keep:.3f} um, first at x = {blocked[0]:.3f} um")
    channels = [(max(x - keep, 0.0), 0.0, min(x + keep, width), height) for x in tracks]
    if not covered(obstructions.get(NETWORK_LAYER, []) + channels, 0.0, 0.0, width, height):
        failures.append(f"{NETWORK_LAYER} obstructions leave open more than the network tracks")

    # Supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in macro["pins"] or macro["pins"][net][0] != use:
            failures.append(f"no {net} pin with USE {use}")
            continue
        shapes = macro["pins"][net][1]
        points = [(layer, x, y) for layer, x, y in sources.get(net, [])]
        if not points:
            failures.append(f"no feed points of {net} in {args.config}")
        unserved = [point for point in points if not any(
            layer == point[0] and box[0] - EPSILON <= point[1] <= box[2] + EPSILON
            and box[1] - EPSILON <= point[2] <= box[3] + EPSILON for layer, box in shapes)]
        idle = [(layer, box) for layer, box in shapes if not any(
            point[0] == layer and box[0] - EPSILON <= point[1] <= box[2] + EPSILON
            and box[1] - EPSILON <= point[2] <= box[3] + EPSILON for point in points)]
        hidden = [(layer, box) for layer, box in shapes if any(
            other[0] < box[2] - EPSILON and other[2] > box[0] + EPSILON
            and other[1] < box[3] - EPSILON and other[3] > box[1] + EPSILON for other in obstructions.get(layer, []))]
        if unserved:
            failures.append(f"{len(unserved)} of {len(points)} {net} feed points lie on no {net} pin, "
                            f"first {unserved[0]}")
        if idle:
            failures.append(f"{len(idle)} {net} pin shapes hold no feed point, first {idle[0][0]} {idle[0][1]}")
        if hidden:
            failures.append(f"{len(hidden)} {net} pin shapes lie under obstructions, first {hidden[0][0]} {hidden[0][1]}")

    label = f"handoff lef ({args.lef})"
    if failures:
        for failure in failures:
            print(f"FAIL {label}: {failure}")
        return 1
    supply = sum(len(macro["pins"][net][1]) for net in ("VDD", "VSS"))
    print(f"PASS {label}: {width:g} x {height:g} um, {len(signals)} signal pins on the west edge, "
          f"{supply} supply pin shapes on the feed points, {len(tracks)} network tracks open on {NETWORK_LAYER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
