"""LEF, DEF and floorplan-number readers shared by the measurement scripts."""

import os
import re
import subprocess

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GEOMETRY = os.path.join(REPO, "flow", "common", "unit_geometry.tcl")

# Physical-only cells that no measurement counts as logic
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIXES = ("TAPCELL",)
TIE_PREFIXES = ("TIEHI", "TIELO")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


class MeasureError(Exception):
    """An input that cannot be read completely. The measurement then fails."""


def read_geometry():
    script = ("source {%s}\n"
              "foreach name [lsort [info vars ::geometry::*]] {\n"
              "  set short [namespace tail $name]\n"
              "  if {[array exists $name]} {\n"
              "    foreach key [lsort [array names $name]] { puts \"${short}(${key})=[set ${name}($key)]\" }\n"
              "  } else { puts \"${short}=[set $name]\" }\n"
              "}\n" % GEOMETRY)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise MeasureError(f"cannot read {GEOMETRY}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("=")
        values[key] = value.strip()
    return values


def require_file(path):
    if not path or not os.path.isfile(path):
        raise MeasureError(f"missing input file {path}")
    return path


def read_lef_sizes(paths):
    """Master name -> (width, height) in um."""
    sizes = {}
    for path in paths:
        current = None
        with open(require_file(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    current = words[1]
                elif words[0] == "SIZE" and current:
                    sizes[current] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
    return sizes


def statements(handle):
    """Yields (line number, words) for each DEF statement, joined up to its semicolon."""
    words = []
    first = None
    for number, line in enumerate(handle, 1):
        stripped = line.strip()
        if not words and (not stripped or stripped.startswith("#")):
            continue
        if not words:
            first = number
        words.extend(stripped.split())
        head = words[0]
        if words[-1] == ";" or stripped.endswith(";") or (head == "END" and len(words) == 2):
            yield first, words
            words = []
    if words:
        raise MeasureError(f"statement from line {first} is not closed by a semicolon")


SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES",
            "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"}


def read_def(path, sections):
    """Reads the header and the named sections of a DEF. Returns a dictionary with 'dbu', 'die',
    'tracks', and one list of statements (word lists) per section."""
    design = {"tracks": [], "path": path}
    for name in sections:
        design[name] = None
    current = None
    with open(require_file(path)) as handle:
        for number, words in statements(handle):
            head = words[0]
            if current:
                if head == "END" and words[1] == current:
                    current = None
                elif current in sections:
                    if head != "-":
                        raise MeasureError(f"{path}:{number}: unexpected statement in {current}: {' '.join(words[:6])}")
                    design[current].append((number, words))
                continue
            if head in SECTIONS:
                current = head
                if head in sections:
                    design[head] = []
            elif head == "UNITS":
                design["dbu"] = float(words[3])
            elif head == "DIEAREA":
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise MeasureError(f"{path}:{number}: only rectangular outlines are measured")
                design["die"] = values
            elif head == "TRACKS":
                design["tracks"].append({"axis": words[1], "start": float(words[2]), "count": int(words[4]),
                                         "step": float(words[6]), "layers": words[8:words.index(";")]})
            elif head == "DESIGN":
                design["design"] = words[1]
    if current:
        raise MeasureError(f"{path}: section {current} has no END")
    for key in ("dbu", "die"):
        if key not in design:
            raise MeasureError(f"{path}: no {key.upper() if key == 'die' else 'UNITS'} statement")
    for name in sections:
        if design[name] is None:
            design[name] = []
    return design


def components(design):
    """(name, master, x, y, orientation, status) in DEF units; unplaced components fail."""
    placed = []
    for number, words in design["COMPONENTS"]:
        name, master = words[1], words[2]
        status = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                status = keyword
                x, y, orientation = float(words[at + 2]), float(words[at + 3]), words[at + 5]
        if status is None:
            raise MeasureError(f"{design['path']}:{number}: component {name} is not placed")
        placed.append((name, master, x, y, orientation, status))
    return placed


def cell_kind(master):
    if master.startswith(FILL_PREFIXES):
        return "fill"
    if master.startswith(TAP_PREFIXES):
        return "tap"
    if master.startswith(TIE_PREFIXES):
        return "tie"
    if STANDARD_CELL.search(master):
        return "cell"
    return "macro"


def outline(x, y, orientation, size, dbu):
    """Placed box in um of a master of the given size."""
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = x / dbu, y / dbu
    return (x0, y0, x0 + width, y0 + height)


def read_lef_pins(paths):
    """Master name -> {pin: (direction, use)}."""
    pins = {}
    for path in paths:
        current = None
        pin = None
        with open(require_file(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    current = words[1]
                    pins[current] = {}
                elif current is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1 and pin is None:
                    pin = words[1]
                    pins[current][pin] = [None, "SIGNAL"]
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    pins[current][pin][0] = words[1]
                elif words[0] == "USE" and pin is not None and len(words) > 1:
                    pins[current][pin][1] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == current:
                        current = None
    return {master: {name: tuple(value) for name, value in table.items()} for master, table in pins.items()}


def net_connections(design):
    """(net, [(instance, pin), ...]) for each net in NETS. A port of the design is the instance PIN."""
    nets = []
    for number, words in design["NETS"]:
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            try:
                close = words.index(")", index)
            except ValueError:
                raise MeasureError(f"{design['path']}:{number}: connection of net {words[1]} not closed") from None
            if close - index < 3:
                raise MeasureError(f"{design['path']}:{number}: connection of net {words[1]} not understood")
            connections.append((words[index + 1], words[index + 2]))
            index = close + 1
        if index < len(words) and words[index] not in ("+", ";"):
            raise MeasureError(f"{design['path']}:{number}: net {words[1]} not understood at '{words[index]}'")
        nets.append((words[1], connections))
    return nets


def port_directions(design):
    """Port name -> DIRECTION from the PINS section."""
    directions = {}
    for _, words in design["PINS"]:
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        directions[words[1]] = direction
    return directions
