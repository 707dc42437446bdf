#!/usr/bin/env python3
"""Floorplan and scan check of a placed level against the floorplan numbers and the flow's settings."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GEOMETRY = os.path.join(REPO, "flow", "common", "unit_geometry.tcl")

# Utilization is judged at the placed stage, so repair buffers and scan flops are in it
UTILIZATION_TOLERANCE = 0.04

# Scan targets
MAX_CHAIN_FLOPS = 500
CHAINS = {
    "wau_bank": {"clk": list(range(4))},
    "wau_query": {"clk": list(range(12))},
    "telesto_wau": {"clk": list(range(28, 36)), "pclk": [36]},
}
PARTITION_CHAINS = {"u_bank0": (0, 4), "u_bank1": (4, 4), "u_bank2": (8, 4), "u_bank3": (12, 4), "u_query": (16, 12)}

# Flops that never go on a chain: the reset synchronizers (rst_n, presetn and the core-up flag's),
# the core-up flag's capture flop and the first stage of every synchronizer
NEVER_CHAINED = [re.compile(r"(^|[./])u_reset[./].*sync_q"), re.compile(r"(^|[./])sync_q1\b"),
                 re.compile(r"(^|[./])u_apb[./]preset_sync_q"), re.compile(r"(^|[./])u_apb[./]u_core_up_sync[./]sync_q"),
                 re.compile(r"(^|[./])u_apb[./]core_up_capture\b")]
# The reset pipeline and the local reset registers may stay off too, because once they clear
# asynchronously they have no scan twin
UNCHAINED = NEVER_CHAINED + [re.compile(r"(^|[./])u_reset[./]rst_pipe_n"), re.compile(r"(^|[./])rst_local_n\b")]
# Spare flops have their clock on a tie cell, so they stay off the chains until an ECO uses one
UNCHAINED.append(re.compile(r"^spare_c\d+_flop$"))

# Pin sides of the partitions; lane shifts pair an east pin with a west pin
BANK_SIDES = {
    "W": ["wr_valid", "wr_addr", "wr_data", "ag_valid", "ag_data", "rq_valid", "rq_addr", "rq_mask",
          "rs_valid", "rs_data"],
    "E": ["wr_valid_out", "wr_addr_out", "wr_data_out", "ag_valid_in", "ag_data_in", "rq_valid_out",
          "rq_addr_out", "rq_mask_out", "rs_valid_in", "rs_data_in"],
    "S": ["clk", "rst_n", "cfg_op", "scan_en", "scan_in", "scan_out"],
}
BANK_EAST_TO_WEST = {
    "wr_valid_out": ("wr_valid", 1), "wr_addr_out": ("wr_addr", 0), "wr_data_out": ("wr_data", 0),
    "ag_valid_in": ("ag_valid", 1), "ag_data_in": ("ag_data", 64), "rq_valid_out": ("rq_valid", 1),
    "rq_addr_out": ("rq_addr", 9), "rq_mask_out": ("rq_mask", 4), "rs_valid_in": ("rs_valid", 1),
    "rs_data_in": ("rs_data", 64),
}
QUERY_SIDES = {
    "W": ["s_frame_tdata", "s_frame_tvalid", "s_frame_tlast", "s_frame_tready", "m_result_tdata",
          "m_result_tvalid", "m_result_tlast", "m_result_tready"],
    "E": ["rq_valid", "rq_addr", "rq_mask", "rs_valid", "rs_data", "ctl_build_done", "ctl_rows", "ctl_op",
          "ctl_overflow", "ctl_clear_errors", "ctl_clear_round_trip", "ctl_phase_end", "ctl_range_error",
          "ctl_tlast_error", "ctl_round_trip"],
    "S": ["clk", "rst_n", "scan_en", "scan_in", "scan_out"],
}
# rst_async_n comes up from the top corner, so the query may take it on its west or south edge
QUERY_EITHER = {"rst_async_n": ("W", "S")}

EDGE_LAYERS = {"W": ("M4", "M6"), "E": ("M4", "M6"), "S": ("M5",), "N": ("M5",)}
ORIENT_DEF = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN",
              "MXR90": "FW", "MYR90": "FE"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, name, ok, message):
        if ok:
            self.passes.append(f"PASS {name}: {message}")
        else:
            self.failures.append(f"FAIL {name}: {message}")

    def fail(self, name, message):
        self.failures.append(f"FAIL {name}: {message}")


# Inputs

def read_geometry():
    script = ("source {%s}\n"
              "foreach name [lsort [info vars ::geometry::*]] {\n"
              "  set short [namespace tail $name]\n"
              "  if {[array exists $name]} {\n"
              "    foreach key [lsort [array names $name]] { puts \"${short}(${key})=[set ${name}($key)]\" }\n"
              "  } else { puts \"${short}=[set $name]\" }\n"
              "}\n" % GEOMETRY)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        key, _, value = line.partition("=")
        values[key] = value.strip()
    return values


def numbers(text):
    return [float(word) for word in text.split()]


def flow_setting(config, name, grade):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        return None
    result = subprocess.run(["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
                             f"DESIGN_CONFIG={config}", f"WAU_GRADE={grade}", f"print-{name}"],
                            capture_output=True, text=True, cwd=REPO)
    for line in result.stdout.splitlines():
        if line.startswith(name + ":"):
            return line.split(":", 1)[1].strip()
    return None


def unescape(name):
    return name.replace("\\", "")


def parse_lef(paths):
    macros = {}
    for path in paths:
        current = None
        pin = None
        direction = None
        layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": (0.0, 0.0), "class": "", "pins": {}, "use": {}}
                    macros[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                elif words[0] == "DIRECTION" and pin:
                    current["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    current["pins"][pin]["use"] = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin:
                    box = [float(value) for value in words[1:5]]
                    current["pins"][pin]["rects"].append((layer, box))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in macros:
                        current = None
    return macros


def def_statements(lines):
    statement = []
    for line in lines:
        if not statement and (line.startswith("#") or line.strip().startswith("END ")):
            yield line.strip()
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def parse_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "tracks": {}, "rows": [],
              "special_layers": set(), "signal_layers": set(), "special_m7": []}
    section = None
    with open(path) as handle:
        lines = handle.readlines()
    for statement in def_statements(lines):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                design["dbu"] = float(words[3])
            elif head == "DIEAREA":
                values = [float(word) for word in re.findall(r"-?\d+", statement)]
                design["die"] = values[:4]
            elif head == "ROW":
                design["rows"].append(statement)
            elif head == "TRACKS":
                design["tracks"][(words[1], words[-2])] = (float(words[2]), int(words[4]), float(words[6]))
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][unescape(words[1])] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": float(place.group(2)) if place else 0.0,
                "y": float(place.group(3)) if place else 0.0,
                "orient": place.group(4) if place else "N",
            }
        elif section == "PINS":
            pin = {"net": words[words.index("+") + 2] if "+ NET" in statement else words[1],
                   "direction": re.search(r"DIRECTION (\w+)", statement).group(1)
                   if "DIRECTION" in statement else "INPUT",
                   "use": re.search(r"USE (\w+)", statement).group(1) if "+ USE" in statement else "SIGNAL",
                   "shapes": []}
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            for match in re.finditer(r"LAYER (\w+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     statement):
                pin["shapes"].append((match.group(1), [float(match.group(k)) for k in range(2, 6)]))
            pin["place"] = (float(place.group(2)), float(place.group(3)), place.group(4)) if place else None
            design["pins"][words[1]] = pin
        elif section == "NETS":
            name = unescape(words[1])
            connections = []
            for match in re.finditer(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
                connections.append((unescape(match.group(1)), unescape(match.group(2))))
            design["nets"][name] = connections
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
                design["signal_layers"].add(layer)
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
                design["special_layers"].add(layer)
            for match in re.finditer(r"(?:ROUTED|NEW) M7 \d+ (?:\+ SHAPE \w+ )?\( (-?\d+) -?\d+ \) \( (?:\*|-?\d+) ",
                                     statement):
                design["special_m7"].append(float(match.group(1)))
        elif section == "BLOCKAGES":
            layer = re.search(r"LAYER (\w+)", statement)
            for match in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                design["blockages"].append({"layer": layer.group(1) if layer else None,
                                            "placement": statement.startswith("- PLACEMENT"),
                                            "rect": [float(match.group(k)) for k in range(1, 5)]})
    return design


# Geometry functions

def transform_box(box, orient, width, height):
    """Box in macro coordinates to placed offsets, for a macro of the given size."""
    x0, y0, x1, y1 = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "S":
            corners.append((width - x, height - y))
        else:
            return None
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return [min(xs), min(ys), max(xs), max(ys)]


def overlap(a, b, tolerance=1e-6):
    # Boxes that only touch do not overlap, even where the sums of a DEF origin and a size round apart
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and
            a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def inside(inner, outer, slack=0.0):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack and
            inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def instance_box(component, master, dbu):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x = component["x"] / dbu
    y = component["y"] / dbu
    return [x, y, x + width, y + height]


def pin_edge(box, die, tolerance=0.001):
    if box[0] <= die[0] + tolerance:
        return "W"
    if box[2] >= die[2] - tolerance:
        return "E"
    if box[1] <= die[1] + tolerance:
        return "S"
    if box[3] >= die[3] - tolerance:
        return "N"
    return "inside"


def port_box(pin, dbu):
    if pin["place"] is None or not pin["shapes"]:
        return None, None
    x, y, orient = pin["place"]
    layer, shape = pin["shapes"][0]
    if orient not in ("N", "S", "FN", "FS"):
        return layer, None
    sign_x = -1 if orient in ("S", "FN") else 1
    sign_y = -1 if orient in ("S", "FS") else 1
    xs = [x + sign_x * shape[0], x + sign_x * shape[2]]
    ys = [y + sign_y * shape[1], y + sign_y * shape[3]]
    return layer, [min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu]


def centre_y(box):
    return (box[1] + box[3]) / 2


def bus_base(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def matches(patterns, name):
    return any(re.fullmatch(pattern.replace("*", ".*").replace("?", "."), name) for pattern in patterns)


# Checks

def check_utilization(report, level, design, masters, geometry):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    area = (die[2] - die[0]) * (die[3] - die[1])
    used = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        used += master["size"][0] * master["size"][1]
    if missing:
        report.fail("utilization", f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")
        return
    target = float(geometry["bank_utilization" if level == "wau_bank" else "query_utilization"])
    utilization = used / area
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1%} of the core (cells and macros), target {target:.0%} "
                 f"+/- {UTILIZATION_TOLERANCE:.0%}")


def check_keepouts(report, level, design, masters, geometry):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    halo = float(geometry["partition_halo" if level == "telesto_wau" else "sram_halo"])
    short_rows = float(geometry["short_row_limit"])
    macros = []
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            continue
        box = instance_box(component, master, dbu)
        if master["class"] == "BLOCK":
            macros.append((name, box))
        else:
            cells.append((name, box))
    if not macros:
        report.fail("keep-outs", "no macro found")
        return
    for name, box in macros:
        if not inside(box, die, 0.001):
            report.fail("keep-outs", f"macro {name} lies outside the die")
        for other, other_box in macros:
            if other > name and overlap(box, other_box):
                report.fail("keep-outs", f"macros {name} and {other} overlap")

    # Halo around each macro, and the strips beside it too short for rows with taps
    zones = []
    for name, box in macros:
        zones.append((f"halo of {name}", [max(die[0], box[0] - halo), max(die[1], box[1] - halo),
                                          min(die[2], box[2] + halo), min(die[3], box[3] + halo)]))
        above = min([other[1] for _, other in macros if other[1] >= box[3] - 1e-6 and
                     other[0] < box[2] and box[0] < other[2]] + [die[3]])
        below = max([other[3] for _, other in macros if other[3] <= box[1] + 1e-6 and
                     other[0] < box[2] and box[0] < other[2]] + [die[1]])
        if level == "telesto_wau":
            continue
        if 0 < above - box[3] < short_rows:
            zones.append((f"short strip above {name}", [box[0], box[3], box[2], above]))
        if 0 < box[1] - below < short_rows:
            zones.append((f"short strip below {name}", [box[0], below, box[2], box[1]]))
    intruders = defaultdict(list)
    for cell, cell_box in cells:
        for zone, zone_box in zones:
            if overlap(cell_box, zone_box):
                intruders[zone].append(cell)
    for zone, _ in zones:
        report.check("keep-outs", not intruders[zone],
                     f"{zone}: {len(intruders[zone])} cells inside" +
                     (f", such as {intruders[zone][0]}" if intruders[zone] else ""))


def check_pin_sides(report, level, design, geometry):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    boxes = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, box = port_box(pin, dbu)
        if box is None:
            report.fail("pin sides", f"port {name} is not placed")
            continue
        boxes[name] = (layer, box, pin_edge(box, die))
    if not boxes:
        report.fail("pin sides", "no placed signal port")
        return

    if level == "telesto_wau":
        wrong = [name for name, (_, _, edge) in boxes.items() if edge != "W"]
        report.check("pin sides", not wrong, f"{len(boxes) - len(wrong)} of {len(boxes)} ports on the west edge" +
                     (f", not {wrong[0]}" if wrong else ""))
        bands = {key[len("pin_band("):-1]: numbers(value) for key, value in geometry.items()
                 if key.startswith("pin_band(")}
        for group, band in sorted(bands.items()):
            patterns = geometry[f"pin_group({group})"].split()
            members = [name for name in boxes if matches(patterns, name)]
            outside = [name for name in members if not band[0] <= centre_y(boxes[name][1]) <= band[1]]
            report.check("pin sides", members and not outside,
                         f"{group}: {len(members) - len(outside)} of {len(members)} ports within y {band[0]}-{band[1]} um" +
                         (f", not {outside[0]}" if outside else ""))
        query = numbers(geometry["region(u_query)"])
        patterns = geometry["pin_group(query)"].split()
        members = [name for name in boxes if matches(patterns, name)]
        outside = [name for name in members if not query[1] <= centre_y(boxes[name][1]) <= query[3]]
        report.check("pin sides", members and not outside,
                     f"query: {len(members) - len(outside)} of {len(members)} stream ports beside the query partition" +
                     (f", not {outside[0]}" if outside else ""))
        return

    sides = BANK_SIDES if level == "wau_bank" else QUERY_SIDES
    expected = {}
    for edge, bases in sides.items():
        for base in bases:
            expected[base] = (edge,)
    if level == "wau_query":
        expected.update(QUERY_EITHER)
    wrong = []
    wrong_layer = []
    for name, (layer, _, edge) in boxes.items():
        base, _ = bus_base(name)
        if base not in expected:
            wrong.append(f"{name} (no rule)")
        elif edge not in expected[base]:
            wrong.append(f"{name} on {edge}")
        elif layer not in EDGE_LAYERS[edge]:
            wrong_layer.append(f"{name} on {layer}")
    report.check("pin sides", not wrong, f"{len(boxes) - len(wrong)} of {len(boxes)} ports on their edge" +
                 (f", not {wrong[0]}" if wrong else ""))
    report.check("pin layers", not wrong_layer, f"{len(boxes) - len(wrong_layer)} of {len(boxes)} ports on "
                 "M4/M6 at the west and east edges and M5 at the south edge" +
                 (f", not {wrong_layer[0]}" if wrong_layer else ""))
    if level == "wau_bank":
        misaligned = []
        for name, (_, box, _) in boxes.items():
            base, index = bus_base(name)
            if base not in BANK_EAST_TO_WEST:
                continue
            west_base, shift = BANK_EAST_TO_WEST[base]
            partner = f"{west_base}[{index + shift}]"
            if partner not in boxes:
                misaligned.append(f"{name} has no {partner}")
                continue
            partner_box = boxes[partner][1]
            if abs((box[1] + box[3]) - (partner_box[1] + partner_box[3])) / 2 > 0.001:
                misaligned.append(f"{name} not at the height of {partner}")
        report.check("lane alignment", not misaligned,
                     "every east pin at the height of its west partner (lane k east = lane k+1 west)" +
                     (f", not {misaligned[0]}" if misaligned else ""))


def macro_pin_side(master, orient):
    """Edge of the placed macro that its signal pins sit on."""
    width, height = master["size"]
    xs = []
    ys = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, rect in pin["rects"]:
            box = transform_box(rect, orient, width, height)
            if box is None:
                return None
            xs.append((box[0] + box[2]) / 2)
            ys.append((box[1] + box[3]) / 2)
    if not xs:
        return None
    distances = {"W": max(xs), "E": width - min(xs), "S": max(ys), "N": height - min(ys)}
    return min(distances, key=distances.get)


def check_macros(report, level, design, masters, geometry):
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    found = 0
    for name, component in sorted(design["components"].items()):
        master = masters.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        found += 1
        x = component["x"] / dbu
        y = component["y"] / dbu
        if level == "telesto_wau":
            expected = ORIENT_DEF[geometry["partition_orient"]]
            report.check("macro orientation", component["orient"] == expected,
                         f"{name} is {component['orient']}, every partition {expected}")
            region = geometry.get(f"region({name})")
            if region is None:
                report.fail("macro placement", f"{name} has no region")
                continue
            region = numbers(region)
            report.check("macro placement", abs(x - region[0]) <= 0.1 and abs(y - region[1]) <= 0.25 and
                         abs(master["size"][0] - (region[2] - region[0])) <= 0.001 and
                         abs(master["size"][1] - (region[3] - region[1])) <= 0.001,
                         f"{name} at ({x:.3f}, {y:.3f}) size {master['size'][0]} x {master['size'][1]}, region "
                         f"{region[0]} {region[1]} {region[2]} {region[3]}")
            continue
        side = macro_pin_side(master, component["orient"])
        width, height = master["size"]
        toward = {"W": x > centre[0] - width / 2, "E": x + width < centre[0] + width / 2,
                  "S": y > centre[1] - height / 2, "N": y + height < centre[1] + height / 2}
        report.check("macro orientation", side is not None and toward[side],
                     f"{name} ({component['orient']}) has its pins on its {side} edge, "
                     f"{'facing' if side and toward[side] else 'not facing'} the logic")
        instance = name.split(".")[0]
        place = geometry.get(f"sram_place({instance})")
        if place and level == "wau_bank":
            px, py, orient = place.split()
            report.check("macro placement", abs(x - float(px)) <= 0.1 and abs(y - float(py)) <= 0.1 and
                         component["orient"] == ORIENT_DEF[orient],
                         f"{name} at ({x:.3f}, {y:.3f}) {component['orient']}, planned ({px}, {py}) {ORIENT_DEF[orient]}")
    expected_count = {"wau_bank": 4, "wau_query": 1, "telesto_wau": 5}[level]
    report.check("macro count", found == expected_count, f"{found} macros, {expected_count} planned")


def check_layers(report, level, design, config, geometry, grade):
    limit = geometry["unit_top_layer" if level == "telesto_wau" else "partition_top_layer"]
    setting = flow_setting(config, "MAX_ROUTING_LAYER", grade)
    if setting is None:
        report.fail("routing layers", f"MAX_ROUTING_LAYER of {config} could not be read (is FLOW_HOME set?)")
    else:
        report.check("routing layers", LAYER_ORDER.index(setting) <= LAYER_ORDER.index(limit),
                     f"flow routes up to {setting}, limit {limit}")
    high = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND") and
            pin["shapes"] and LAYER_ORDER.index(pin["shapes"][0][0]) > LAYER_ORDER.index(limit)]
    report.check("routing layers", not high, f"signal ports up to {limit}" + (f", not {high[0]}" if high else ""))
    wires = [layer for layer in design["signal_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit)]
    report.check("routing layers", not wires, f"signal wires up to {limit}" + (f", not on {wires[0]}" if wires else ""))
    supply_limit = "M9" if level == "telesto_wau" else geometry["supply_pin_layer"]
    supply = [layer for layer in design["special_layers"] if layer in LAYER_ORDER and
              LAYER_ORDER.index(layer) > LAYER_ORDER.index(supply_limit)]
    report.check("routing layers", design["special_layers"] and not supply,
                 f"supply wires up to {supply_limit}" + (f", not on {supply[0]}" if supply else "") +
                 ("" if design["special_layers"] else ": no supply wires in the DEF"))
    if level != "telesto_wau":
        pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
        layers = {shape[0] for pin in pins for shape in pin["shapes"]}
        report.check("supply pins", pins and layers <= {geometry["supply_pin_layer"]},
                     f"supply pins on {sorted(layers) or 'nothing'}, planned {geometry['supply_pin_layer']}")


def check_network_tracks(report, design, geometry):
    dbu = design["dbu"]
    die = design["die"]
    if ("X", "M7") not in design["tracks"]:
        report.fail("M7 blockage", "no M7 tracks in the DEF")
        return
    start, count, step = design["tracks"][("X", "M7")]
    report.check("M7 blockage", abs(start / dbu - float(geometry["m7_track_offset"])) < 1e-6 and
                 abs(step / dbu - float(geometry["m7_track_pitch"])) < 1e-6,
                 f"M7 tracks from {start / dbu} um every {step / dbu} um")
    period = int(geometry["network_track_period"])
    first = int(geometry["network_track_first"])
    half_width = 0.016 * dbu
    spans = defaultdict(list)
    for blockage in design["blockages"]:
        if blockage["layer"] == "M7" and not blockage["placement"]:
            x0, y0, x1, y1 = blockage["rect"]
            spans[(x0, x1)].append((y0, y1))
    uncovered = []
    network = 0
    for index in range(count):
        if index % period != first:
            continue
        network += 1
        x = start + index * step
        covered = False
        for (x0, x1), ys in spans.items():
            if x0 <= x - half_width and x1 >= x + half_width:
                ys = sorted(ys)
                reach = die[1]
                for y0, y1 in ys:
                    if y0 <= reach:
                        reach = max(reach, y1)
                if reach >= die[3]:
                    covered = True
                    break
        if not covered:
            uncovered.append(x / dbu)
    report.check("M7 blockage", network > 0 and not uncovered,
                 f"{network - len(uncovered)} of {network} network tracks blocked over the whole outline" +
                 (f", not x {uncovered[0]} um" if uncovered else ""))
    on_network = [x for x in design["special_m7"]
                  if round((x - start) / step) % period == first and abs((x - start) % step) < 1]
    report.check("M7 blockage", not on_network, f"{len(design['special_m7'])} M7 supply straps, "
                 f"{len(on_network)} on network tracks")


def check_top_regions(report, design, masters, geometry):
    dbu = design["dbu"]
    regions = {key[len("region("):-1]: numbers(value) for key, value in geometry.items() if key.startswith("region(")}
    for channel in geometry["wire_channels"].split() + ["c2"]:
        box = regions[channel]
        report.check("channels", box[2] - box[0] <= float(geometry["channel_max_width"]) + 1e-6,
                     f"{channel} is {box[2] - box[0]:.1f} um wide, at most {geometry['channel_max_width']}")
    allowed = [regions[name] for name in geometry["top_cell_regions"].split()]
    stations = {key[len("station_region("):-1]: value for key, value in geometry.items()
                if key.startswith("station_region(")}
    stray = []
    misplaced = defaultdict(list)
    members = defaultdict(int)
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK":
            continue
        box = instance_box(component, master, dbu)
        if not any(inside(box, region, 0.001) for region in allowed):
            stray.append(name)
        for station, area in stations.items():
            if re.match(rf"{station}[./]", name):
                members[station] += 1
                if not inside(box, regions[area], 0.001):
                    misplaced[station].append(name)
    report.check("top cells", not stray, f"{len(stray)} top cells outside the regions "
                 f"{', '.join(geometry['top_cell_regions'].split())}" +
                 (f", such as {stray[0]}" if stray else ""))
    for station, area in sorted(stations.items()):
        report.check("stations", members[station] > 0 and not misplaced[station],
                     f"{station}: {members[station] - len(misplaced[station])} of {members[station]} cells in {area}")


def trace_chains(report, level, design, masters):
    pins_of = defaultdict(list)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pins_of[(component, pin)].append(net)
    driver = {}
    sinks = defaultdict(list)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                direction = design["pins"].get(pin, {}).get("direction", "INPUT")
                (driver.__setitem__(net, ("PIN", pin)) if direction == "INPUT" else sinks[net].append(("PIN", pin)))
                continue
            master = masters.get(design["components"].get(component, {}).get("master"))
            if master is None or pin not in master["pins"]:
                continue
            if master["pins"][pin]["direction"] == "OUTPUT":
                driver[net] = (component, pin)
            else:
                sinks[net].append((component, pin))

    def master_name(component):
        return design["components"][component]["master"]

    def is_scan_flop(component):
        return master_name(component).startswith("SDF")

    def is_flop(component):
        name = master_name(component)
        return name.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF"))

    def is_repeater(component):
        return master_name(component).startswith(("BUF", "INV", "HB"))

    def output_net(component):
        for pin in ("QN", "Q", "Y"):
            nets = pins_of.get((component, pin))
            if nets:
                return nets[0]
        return None

    def clock_of(component):
        nets = pins_of.get((component, "CLK"))
        net = nets[0] if nets else None
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = master_name(source)
            if master.startswith("ICG"):
                net = pins_of.get((source, "CLK"), [None])[0]
            elif is_repeater(source):
                net = pins_of.get((source, "A"), [None])[0]
            else:
                return None
        return None

    def downstream(net):
        """Every pin that a net reaches through buffers and inverters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in sinks[current]:
                if component != "PIN" and is_repeater(component):
                    output = output_net(component)
                    if output:
                        stack.append(output)
                else:
                    found.append((component, pin))
        return found

    def next_stage(net):
        """Scan inputs and ports that an output reaches through buffers and inverters."""
        return [(component, pin) for component, pin in downstream(net)
                if component == "PIN" or (pin == "SI" and is_scan_flop(component))]

    expected = CHAINS[level]
    chained = {}
    for clock, indexes in expected.items():
        for index in indexes:
            port = f"scan_in[{index}]"
            if port not in design["pins"]:
                report.fail("scan chains", f"port {port} is missing")
                continue
            nets = pins_of.get(("PIN", port))
            if not nets:
                report.fail("scan chains", f"chain {index}: {port} drives nothing, so scan is not stitched yet")
                continue
            flops = []
            net = nets[0]
            ended = None
            while True:
                stage = next_stage(net)
                flops_here = [item for item in stage if item[0] != "PIN"]
                ports_here = [item[1] for item in stage if item[0] == "PIN"]
                if len(flops_here) > 1:
                    report.fail("scan chains", f"chain {index} forks after {len(flops)} flops")
                    break
                if flops_here:
                    flop = flops_here[0][0]
                    if flop in chained or flop in flops:
                        report.fail("scan chains", f"chain {index} runs into {flop} a second time")
                        break
                    flops.append(flop)
                    net = output_net(flop)
                    continue
                ended = [port for port in ports_here if port.startswith("scan_out[")]
                break
            if ended is None:
                continue
            if not flops:
                report.fail("scan chains", f"chain {index}: {port} reaches no scan flop, so scan is not stitched yet")
                continue
            for flop in flops:
                chained[flop] = index
            first_stage = re.search(r"(^|[./])sync_q1\b", flops[-1])
            report.check("scan chains", not first_stage,
                         f"chain {index} ends on {flops[-1]}" + (", a synchronizer's first stage" if first_stage else ""))
            report.check("scan chains", ended == [f"scan_out[{index}]"],
                         f"chain {index} runs from {port} to {ended[0] if ended else 'no port'}")
            report.check("scan chains", len(flops) <= MAX_CHAIN_FLOPS,
                         f"chain {index} holds {len(flops)} flops, at most {MAX_CHAIN_FLOPS}")
            clocks = defaultdict(int)
            for flop in flops:
                clocks[clock_of(flop)] += 1
            report.check("scan chains", set(clocks) == {clock},
                         f"chain {index} holds only {clock} flops" +
                         ("" if set(clocks) == {clock} else f", found {dict(clocks)}"))

    flops = [name for name in design["components"] if is_flop(name)]
    loose = [name for name in flops if name not in chained and not any(rule.search(name) for rule in UNCHAINED)]
    report.check("scan chains", flops and not loose,
                 f"{len(chained)} of {len(flops)} flops on chains, the rest are synchronizer stages" +
                 (f"; {len(loose)} others are on no chain, such as {loose[0]}" if loose else ""))
    exempt_chained = [name for name in chained if any(rule.search(name) for rule in NEVER_CHAINED)]
    report.check("scan chains", not exempt_chained, "no reset synchronizer or first synchronizer stage is on a chain" +
                 (f", but {exempt_chained[0]} is" if exempt_chained else ""))
    plain = [name for name in chained if not is_scan_flop(name)]
    report.check("scan chains", not plain, f"every chained flop is a scan flop" + (f", not {plain[0]}" if plain else ""))

    if level == "telesto_wau":
        for partition, (first, count) in PARTITION_CHAINS.items():
            bad = []
            for offset in range(count):
                port_in = pins_of.get(("PIN", f"scan_in[{first + offset}]"))
                if not port_in or (partition, f"scan_in[{offset}]") not in downstream(port_in[0]):
                    bad.append(f"{partition}/scan_in[{offset}]")
                pin_out = pins_of.get((partition, f"scan_out[{offset}]"))
                if not pin_out or ("PIN", f"scan_out[{first + offset}]") not in downstream(pin_out[0]):
                    bad.append(f"{partition}/scan_out[{offset}]")
            report.check("scan chains", not bad,
                         f"{partition} chains reach scan ports {first} to {first + count - 1}" +
                         (f", not {bad[0]}" if bad else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    parser.add_argument("--config", help="flow config of the level (default flow/LEVEL/config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro that is not in the platform")
    parser.add_argument("--grade", default=os.environ.get("WAU_GRADE", "1g125"),
                        help="speed grade whose flow settings are read (default WAU_GRADE, else 1g125)")
    parser.add_argument("--verbose", action="store_true", help="print the passing checks too")
    args = parser.parse_args()

    report = Report()
    geometry = read_geometry()
    config = args.config or os.path.join(REPO, "flow", args.level, "config.mk")
    flow_home = os.environ.get("FLOW_HOME", "")
    lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef"))) + args.lef
    if not flow_home or not lefs:
        report.fail("inputs", "FLOW_HOME is not set, so the platform LEFs cannot be read")
    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            report.fail("inputs", f"{path} does not exist")
    if report.failures:
        print("\n".join(report.failures))
        return 1
    masters = parse_lef(lefs)
    design = parse_def(args.def_file)
    if "die" not in design or "dbu" not in design:
        print(f"FAIL inputs: {args.def_file} has no DIEAREA or UNITS")
        return 1

    if args.level != "telesto_wau":
        check_utilization(report, args.level, design, masters, geometry)
    check_keepouts(report, args.level, design, masters, geometry)
    check_pin_sides(report, args.level, design, geometry)
    check_macros(report, args.level, design, masters, geometry)
    check_layers(report, args.level, design, config, geometry, args.grade)
    if args.level == "telesto_wau":
        check_network_tracks(report, design, geometry)
        check_top_regions(report, design, masters, geometry)
    trace_chains(report, args.level, design, masters)

    if args.verbose:
        print("\n".join(report.passes))
    print("\n".join(report.failures))
    print(f"{args.level}: {len(report.passes)} passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
