#!/usr/bin/env python3
"""The chip network's M7 tracks in the unit top's DEF: every one blocked, and no signal wire or via on one."""

import argparse
import bisect
import math
import re
import sys

from measure_common import MeasureError, read_def, read_geometry, require_file

LAYER = "M7"
SUPPLY_USES = ("POWER", "GROUND")
EPSILON = 1e-6


def read_tech(path):
    """Default wire widths and the shapes of the fixed vias, in um."""
    widths = {}
    vias = {}
    current_layer = None
    current_via = None
    via_layer = None
    with open(require_file(path)) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and current_via is None:
                current_layer = words[1]
            elif words[0] == "WIDTH" and current_layer and current_via is None:
                widths.setdefault(current_layer, float(words[1]))
            elif words[0] == "VIA" and len(words) > 1:
                current_via = words[1]
                vias[current_via] = []
            elif words[0] == "LAYER" and current_via:
                via_layer = words[1]
            elif words[0] == "RECT" and current_via:
                vias[current_via].append((via_layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == current_via:
                    current_via = None
                elif words[1] == current_layer:
                    current_layer = None
    return widths, vias


def numbers_in(words):
    return [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]


def read_def_vias(design):
    dbu = design["dbu"]
    vias = {}
    for number, words in design["VIAS"]:
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            def values(keyword, count):
                if keyword not in words:
                    return [0.0] * count
                at = words.index(keyword)
                return [float(word) / dbu for word in words[at + 1:at + 1 + count]]
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            cut_width, cut_height = values("CUTSIZE", 2)
            space_x, space_y = values("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
            rows, columns = (int(value * dbu) for value in values("ROWCOL", 2)) if "ROWCOL" in words else (1, 1)
            origin_x, origin_y = values("ORIGIN", 2)
            offset_bx, offset_by, offset_tx, offset_ty = values("OFFSET", 4)
            half_x = (columns * cut_width + (columns - 1) * space_x) / 2
            half_y = (rows * cut_height + (rows - 1) * space_y) / 2
            shapes.append((bottom, origin_x + offset_bx - half_x - bottom_x, origin_y + offset_by - half_y - bottom_y,
                           origin_x + offset_bx + half_x + bottom_x, origin_y + offset_by + half_y + bottom_y))
            shapes.append((top, origin_x + offset_tx - half_x - top_x, origin_y + offset_ty - half_y - top_y,
                           origin_x + offset_tx + half_x + top_x, origin_y + offset_ty + half_y + top_y))
        else:
            at = 2
            while at < len(words) and words[at] != ";":
                if words[at:at + 2] == ["+", "RECT"]:
                    layer = words[at + 2]
                    x0, y0, x1, y1 = (value / dbu for value in numbers_in(words[at + 3:at + 11]))
                    shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    at += 11
                elif words[at:at + 2] == ["+", "MASK"]:
                    at += 3
                else:
                    raise MeasureError(f"{design['path']}:{number}: via {name} not understood at '{words[at]}'")
        vias[name] = shapes
    return vias


def read_rules(design):
    rules = {}
    for _, words in design["NONDEFAULTRULES"]:
        widths = {}
        for at, word in enumerate(words):
            if word == "LAYER" and words[at + 2] == "WIDTH":
                widths[words[at + 1]] = float(words[at + 3]) / design["dbu"]
        rules[words[1]] = widths
    return rules


def net_shapes(design, number, words, widths, vias, rules):
    """M7 rectangles of one routed net, in um."""
    dbu = design["dbu"]
    chunks = []
    at = words.index("+") if "+" in words else len(words)
    while at < len(words) and words[at] == "+":
        end = at + 1
        while end < len(words) and words[end] != "+" and words[end] != ";":
            end += 1
        chunks.append(words[at + 1:end])
        at = end
    use = next((chunk[1] for chunk in chunks if chunk[0] == "USE"), "SIGNAL")
    rule = next((rules.get(chunk[1], {}) for chunk in chunks if chunk[0] == "NONDEFAULTRULE"), {})
    shapes = []
    for chunk in chunks:
        if chunk[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        segments = [[]]
        for word in chunk[1:]:
            if word == "NEW":
                segments.append([])
            else:
                segments[-1].append(word)
        for segment in segments:
            layer = segment[0]
            width = rule.get(layer, widths.get(layer))
            last = None
            virtual = False
            index = 1
            while index < len(segment):
                word = segment[index]
                if word in ("TAPER",):
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif word == "VIRTUAL":
                    virtual = True
                    index += 1
                elif word == "(":
                    close = segment.index(")", index)
                    values = segment[index + 1:close]
                    if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                        raise MeasureError(f"{design['path']}:{number}: point {' '.join(values)} not understood")
                    x = last[0] if values[0] == "*" else float(values[0]) / dbu
                    y = last[1] if values[1] == "*" else float(values[1]) / dbu
                    extension = float(values[2]) / dbu if len(values) == 3 else None
                    if width is None:
                        raise MeasureError(f"{design['path']}:{number}: no width for layer {layer}")
                    point = (x, y, width / 2 if extension is None else extension)
                    if last is not None and not virtual and layer == LAYER:
                        half = width / 2
                        if abs(point[0] - last[0]) < EPSILON:
                            shapes.append((x - half, min(y, last[1]) - max(point[2], last[2]),
                                           x + half, max(y, last[1]) + max(point[2], last[2])))
                        else:
                            shapes.append((min(x, last[0]) - max(point[2], last[2]), y - half,
                                           max(x, last[0]) + max(point[2], last[2]), y + half))
                    last = point
                    virtual = False
                    index = close + 1
                elif word == "RECT":
                    close = segment.index(")", index)
                    values = numbers_in(segment[index + 2:close])
                    if len(values) != 4 or last is None:
                        raise MeasureError(f"{design['path']}:{number}: patch not understood")
                    if layer == LAYER:
                        dx0, dy0, dx1, dy1 = (value / dbu for value in values)
                        shapes.append((last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                    index = close + 1
                elif word in vias and last is not None:
                    via_layers = [shape[0] for shape in vias[word]]
                    for via_layer, x0, y0, x1, y1 in vias[word]:
                        if via_layer == LAYER:
                            shapes.append((last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                    routing = [name for name in dict.fromkeys(via_layers)
                               if name in widths and name.startswith("M") and name != layer]
                    if routing:
                        layer = routing[-1]
                        width = rule.get(layer, widths.get(layer))
                    index += 1
                else:
                    raise MeasureError(f"{design['path']}:{number}: '{word}' in the wiring of {words[1]} not understood")
    return use, shapes


def covered(intervals, low, high):
    reach = low
    for start, end in sorted(intervals):
        if start > reach + EPSILON:
            return False
        reach = max(reach, end)
        if reach >= high - EPSILON:
            return True
    return reach >= high - EPSILON


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    try:
        geometry = read_geometry()
        offset = float(geometry["m7_track_offset"])
        pitch = float(geometry["m7_track_pitch"])
        period = int(geometry["network_track_period"])
        first = int(geometry["network_track_first"])
        widths, vias = read_tech(args.tech_lef)
        design = read_def(args.def_path, {"BLOCKAGES", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES"})
        dbu = design["dbu"]
        x0, y0, x1, y1 = (value / dbu for value in design["die"])
        for track in design["tracks"]:
            if track["axis"] == "X" and LAYER in track["layers"]:
                start, step = track["start"] / dbu, track["step"] / dbu
                if abs(start - offset) > EPSILON or abs(step - pitch) > EPSILON:
                    raise MeasureError(f"DEF tracks on {LAYER} start at {start} um every {step} um, "
                                       f"the floorplan numbers say {offset} and {pitch}")
        half = widths[LAYER] / 2
        count = int(math.floor((x1 - offset) / pitch + EPSILON)) + 1
        tracks = [offset + index * pitch for index in range(count) if index % period == first]

        # Blockages
        blocked = {}
        for number, words in design["BLOCKAGES"]:
            if words[1:3] != ["LAYER", LAYER]:
                continue
            for at, word in enumerate(words):
                if word == "POLYGON":
                    raise MeasureError(f"{args.def_path}:{number}: polygon blockages are not measured")
                if word != "RECT":
                    continue
                bx0, by0, bx1, by1 = (value / dbu for value in numbers_in(words[at + 1:at + 9]))
                bx0, bx1 = min(bx0, bx1), max(bx0, bx1)
                low = math.ceil((bx0 + half - offset) / pitch - EPSILON)
                high = math.floor((bx1 - half - offset) / pitch + EPSILON)
                for index in range(max(low, 0), high + 1):
                    if index % period == first:
                        blocked.setdefault(index, []).append((min(by0, by1), max(by0, by1)))
        unblocked = [offset + index * pitch for index in range(count)
                     if index % period == first and not covered(blocked.get(index, []), y0, y1)]

        # Wires and vias
        def_vias = dict(vias)
        def_vias.update(read_def_vias(design))
        rules = read_rules(design)
        routed = any(word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") for _, words in design["NETS"] for word in words)
        hits = []
        wires = 0
        for section in ("NETS", "SPECIALNETS"):
            for number, words in design[section]:
                uses = [words[at + 1] for at, word in enumerate(words[:-1]) if word == "USE"]
                if any(use in SUPPLY_USES for use in uses):
                    continue
                if section == "SPECIALNETS":
                    if LAYER in words:
                        raise MeasureError(f"{args.def_path}:{number}: special signal net {words[1]} on {LAYER} "
                                           "is not measured")
                    continue
                _, shapes = net_shapes(design, number, words, widths, def_vias, rules)
                wires += len(shapes)
                for sx0, sy0, sx1, sy1 in shapes:
                    start = bisect.bisect_left(tracks, sx0 - half)
                    for x in tracks[start:]:
                        if x - half >= sx1 - EPSILON:
                            break
                        if sx0 < x + half - EPSILON and sx1 > x - half + EPSILON:
                            hits.append((words[1], x, sx0, sy0, sx1, sy1))
    except (MeasureError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL network tracks: {error}")
        return 1

    failures = 0
    print(f"network tracks ({args.def_path}): {len(tracks)} of {count} {LAYER} tracks, "
          f"every {period} from x = {offset + first * pitch:.3f} um")
    if unblocked:
        failures += 1
        listed = ", ".join(f"{x:.3f}" for x in unblocked[:10])
        print(f"FAIL network tracks blocked: {len(unblocked)} tracks not covered over the whole outline "
              f"(x = {listed}{' ...' if len(unblocked) > 10 else ''} um)")
    else:
        print(f"PASS network tracks blocked: all {len(tracks)} covered from y = {y0:.1f} to {y1:.1f} um")
    if not routed:
        print("network tracks wires: the DEF has no routing, so wires and vias were not judged")
    elif hits:
        failures += 1
        print(f"FAIL network tracks wires: {len(hits)} signal shapes on {LAYER} lie on a network track")
        for name, x, sx0, sy0, sx1, sy1 in hits[:20]:
            print(f"  {name}: ({sx0:.3f} {sy0:.3f}) ({sx1:.3f} {sy1:.3f}) on the track at x = {x:.3f} um")
    else:
        print(f"PASS network tracks wires: none of {wires} signal shapes on {LAYER} touches a network track")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
