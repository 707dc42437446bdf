# Layout picture of the unit top for the README
import argparse
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DBU = 0.001

# Spare cells at every level, grouped into clusters by the c<N> part of the name
SPARE = 0x00857a
SPARE_GROUP = "spare cells"
SPARE_NAME = re.compile(r"spare_(c\d+)_")

# Clock gates of the partitions' memories, drawn framed over the partitions
MEMORY_GATE = 0x000000
MEMORY_GATE_NAME = re.compile(r"u_sram\w*[./](u_clock_gate|u_read_gate|u_write_gate)[./]")
MEMORY_GATE_FRAME = 3.0

# Groups of the top's own cells by instance name, first match wins
GROUPS = [
    (SPARE_GROUP, SPARE_NAME.pattern, SPARE),
    ("gather", r"u_gather[./]", 0x1f6fb4),
    ("station s0", r"u_s0[./]", 0xf28e1c),
    ("station s2", r"u_s2[./]", 0x2a9d3c),
    ("APB, reset, ingest", r"(u_apb|u_reset|u_ingest)[./]", 0x8e44c4),
    ("port buffers", r"port_buffer", 0xe0201c),
    ("clock and scan-enable trees, repair buffers",
     r"(clkbuf|clkload|delaybuf|load_slew|rebuffer|hold|wire|max_length|max_cap|split|scan_en_)", 0xea80c8),
    ("other top logic", r"", 0x8c8c8c),
]

# Physical-only cells by LEF class
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# Colours
BACKGROUND = 0xffffff
PARTITION_FILL = 0xeeebe3
PARTITION_FRAME = 0x55524c
ROUTING = 0xd3dae3
OUTLINE = 0x202020
REGION_MARK = 0x8a8a8a
REGION_TEXT = 0x505050
TEXT = 0x202020

# Sizes in um, for a picture of about 2.5 pixels per um
PARTITION_TEXT = 9.0
REGION_TEXT_HEIGHT = 4.2
LEGEND_TEXT = 4.6
MARGIN = 2.0
MARK_WIDTH = 0.25
MARK_CLEARANCE = 1.0
MARK_TICK = 1.2
MARK_GAP = 1.2

# Cells named by --highlight: colour, and the half size of the square frame drawn round each, in um,
# so that a handful of cells shows at the scale of the whole unit
HIGHLIGHT = 0x000000
HIGHLIGHT_FRAME = 2.5

# Half size of the square frame round each spare cluster's centre, in um
SPARE_FRAME = 3.0

# A partition this far from its region in the floorplan numbers means the two come from different runs
PLACEMENT_TOLERANCE = 1.0


def fail(message):
    sys.exit(f"layout_picture: {message}")


# Inputs

def read_lefs(paths):
    """Macro name -> (width, height, class) in um."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        name = None
        size = None
        kind = ""
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name, size, kind = words[1], None, ""
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:])
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size is None:
                        fail(f"macro {name} in {path} has no SIZE")
                    macros[name] = (size[0], size[1], kind)
                    name = None
    return macros


def read_def(path):
    """Design name, database units per um, the die box and the placed components as
    (name, master, x, y, orient)."""
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    design = None
    units = None
    die = None
    components = []
    statement = []
    in_components = False
    complete = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    die = (min(x for x, _ in points), min(y for _, y in points),
                           max(x for x, _ in points), max(y for _, y in points))
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                complete = True
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            status = [index for index, word in enumerate(statement[3:], 3) if word in ("PLACED", "FIXED", "COVER")]
            if statement[0] == "-" and status:
                index = status[0]
                x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
                components.append((statement[1], statement[2], x, y, orient))
            statement = []
    if units is None or die is None or not complete or not components:
        fail(f"{path} has no UNITS, DIEAREA or complete COMPONENTS section")
    return design, units, die, components


def read_routing(path, tech_lef):
    """Signal wires on every metal layer as one region in picture units."""
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(tech_lef)]
    config.read_lef_with_def = False
    for switch in ("special_routing", "cell_outlines", "placement_blockages", "regions", "pins",
                   "lef_pins", "obstructions", "blockages", "labels", "lef_labels", "fills", "via_geometry"):
        setattr(config, "produce_" + switch, False)
    layout = db.Layout()
    try:
        layout.read(os.path.abspath(path), options)
    except RuntimeError as error:
        fail(f"cannot read the routing of {path}: {error}")
    top = layout.top_cell()
    wires = db.Region()
    for index in layout.layer_indexes():
        if re.fullmatch(r"M\d+", layout.get_info(index).name or ""):
            wires.insert(top.shapes(index))
    return wires.transformed(db.ICplxTrans(layout.dbu / DBU))


def read_regions(path):
    """Region boxes and the names of the top's own regions and channels."""
    script = ("source {%s}\n"
              "foreach name [array names ::geometry::region] { puts \"$name $::geometry::region($name)\" }\n"
              "puts \"top [concat $::geometry::top_cell_regions $::geometry::wire_channels]\"\n" % path)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {path}: {result.stderr.strip()}")
    boxes = {}
    names = []
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "top":
            names = words[1:]
        else:
            boxes[words[0]] = tuple(float(word) for word in words[1:5])
    for name in names:
        if name not in boxes:
            fail(f"region {name} has no box in {path}")
    return boxes, names


def classify(components, macros, scale, highlight=None):
    """Partitions as (name, box), the top's own cells as boxes by group, the boxes of the cells
    that the pattern highlight matches, and the spare cells as (cluster, box), all in um."""
    partitions = []
    cells = {name: [] for name, _, _ in GROUPS}
    marked = []
    spares = []
    patterns = [(name, re.compile(pattern)) for name, pattern, _ in GROUPS]
    missing = set()
    for name, master, x, y, orient in components:
        if master not in macros:
            missing.add(master)
            continue
        width, height, kind = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        bounds = (x * scale, y * scale, x * scale + width, y * scale + height)
        if kind.startswith("BLOCK"):
            partitions.append((name, bounds))
        elif not kind.startswith(PHYSICAL_CLASSES):
            if highlight is not None and highlight.search(name):
                marked.append(bounds)
                continue
            group = next(group for group, pattern in patterns if pattern.match(name))
            cells[group].append(bounds)
            if group == SPARE_GROUP:
                spares.append((SPARE_NAME.match(name).group(1), bounds))
    if missing:
        fail(f"no LEF for {len(missing)} masters, for example {sorted(missing)[0]}")
    return partitions, cells, marked, spares


def partition_cells(path, master, macros):
    """Spare cells and memory clock gates of the partition master's DEF, each as a list of
    (name or cluster, box) in um from its lower left corner."""
    design, units, die, components = read_def(path)
    if design != master:
        fail(f"{path} holds design {design}, not {master}")
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    if max(abs(width - macros[master][0]), abs(height - macros[master][1])) > 0.01:
        fail(f"{path} is {width} x {height} um but {master} is {macros[master][0]} x {macros[master][1]} um "
             f"in its LEF, so the two come from different runs")
    spares = []
    gates = []
    for name, cell, x, y, orient in components:
        named = SPARE_NAME.match(name)
        gate = MEMORY_GATE_NAME.search(name)
        if not named and not gate:
            continue
        if cell not in macros:
            fail(f"no LEF for {cell} of {name} in {path}")
        cell_width, cell_height, _ = macros[cell]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left, bottom = (x - die[0]) / units, (y - die[1]) / units
        bounds = (left, bottom, left + cell_width, bottom + cell_height)
        if named:
            spares.append((named.group(1), bounds))
        else:
            gates.append((name, bounds))
    if not spares:
        fail(f"{path} has no spare cells")
    return spares, gates


def cluster_centres(spares):
    """Centre of the box round each cluster's cells."""
    extents = {}
    for cluster, (left, bottom, right, top) in spares:
        x0, y0, x1, y1 = extents.get(cluster, (left, bottom, right, top))
        extents[cluster] = (min(x0, left), min(y0, bottom), max(x1, right), max(y1, top))
    return [((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in extents.values()]


# Drawing

def um(value):
    return int(round(value / DBU))


def box(x0, y0, x1, y1):
    return db.Box(um(min(x0, x1)), um(min(y0, y1)), um(max(x0, x1)), um(max(y0, y1)))


def text(string, height, x=0.0, y=0.0):
    """Text as polygons with its lower left at (x, y). KLayout's own stroke font has capitals only."""
    generator = db.TextGenerator.default_generator()
    glyph_height = generator.dheight() * 7 / 8
    return generator.text(string, DBU, height / glyph_height).moved(um(x), um(y))


def text_width(string, height):
    return text(string, height).bbox().width() * DBU


class Scene:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, color, filled=True, width=1):
        """Shapes of a new layer, drawn over every layer made before it."""
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, color, filled, width))
        return self.top.shapes(index)

    def render(self, path, width, height):
        bounds = self.top.bbox().to_dtype(DBU).enlarged(MARGIN, MARGIN)
        if not height:
            height = int(round(width * bounds.height() / bounds.width()))
        view = lay.LayoutView()
        view.set_config("background-color", "#%06x" % BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", "1")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, color, filled, line_width in self.styles:
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0 if filled else 1
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 3, 0, bounds, False)
        return width, height


def draw_partition_names(partitions, halo_shapes, text_shapes):
    for name, (left, bottom, right, top) in partitions:
        height = min(PARTITION_TEXT, 0.8 * (right - left) / text_width(name, 1.0))
        label = text(name, height)
        size = label.bbox().to_dtype(DBU)
        label.move(um((left + right - size.width()) / 2), um((bottom + top - size.height()) / 2))
        halo_shapes.insert(label.sized(um(0.6 * height / PARTITION_TEXT + 0.4)))
        text_shapes.insert(label)


def draw_region_marks(regions, names, outline, mark_shapes, text_shapes):
    """A bracket over each region's extent outside the outline, north or south, with the name beyond
    it. A name that would collide with one beside it goes a row further out. Returns the lowest
    point drawn."""
    x0, y0, x1, y1 = outline
    row_height = REGION_TEXT_HEIGHT + 1.6
    lowest = y0
    for north in (True, False):
        side = [name for name in names if (regions[name][3] >= y1 - 0.01) == north]
        direction = 1 if north else -1
        edge = y1 if north else y0
        level = edge + direction * (MARK_CLEARANCE + MARK_TICK)
        rows = []
        for name in sorted(side, key=lambda item: regions[item][0]):
            left, _, right, _ = regions[name]
            width = text_width(name, REGION_TEXT_HEIGHT)
            start = min(max((left + right - width) / 2, x0), x1 - width)
            span = (start - 0.8, start + width + 0.8)
            row = 0
            while row < len(rows) and any(span[0] < end and begin < span[1] for begin, end in rows[row]):
                row += 1
            if row == len(rows):
                rows.append([])
            rows[row].append(span)

            inner, outer = left + 0.4, right - 0.4
            mark_shapes.insert(box(inner, level, outer, level - direction * MARK_WIDTH))
            mark_shapes.insert(box(inner, level, inner + MARK_WIDTH, level - direction * MARK_TICK))
            mark_shapes.insert(box(outer - MARK_WIDTH, level, outer, level - direction * MARK_TICK))
            offset = MARK_GAP + row * row_height
            if row:
                middle = (left + right) / 2
                mark_shapes.insert(box(middle - MARK_WIDTH / 2, level, middle + MARK_WIDTH / 2,
                                       level + direction * (offset - 0.4)))
            baseline = level + offset if north else level - offset - REGION_TEXT_HEIGHT
            text_shapes.insert(text(name, REGION_TEXT_HEIGHT, start, baseline))
            lowest = min(lowest, baseline)
    return lowest


def draw_legend(entries, left, right, top, text_shapes):
    """Swatches with their names in rows under the unit, wrapped at its width."""
    swatch = LEGEND_TEXT
    x = left
    y = top - 2.6 * LEGEND_TEXT
    for name, shapes in entries:
        width = swatch + 0.5 * LEGEND_TEXT + text_width(name, LEGEND_TEXT)
        if x > left and x + width > right:
            x = left
            y -= 1.8 * LEGEND_TEXT
        shapes.insert(box(x, y, x + swatch, y + swatch))
        text_shapes.insert(text(name, LEGEND_TEXT, x + swatch + 0.5 * LEGEND_TEXT, y))
        x += width + 2.2 * LEGEND_TEXT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the unit top")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the cell LEFs and the partitions' abstracts")
    parser.add_argument("--geometry", default=os.path.join(REPO, "flow", "common", "unit_geometry.tcl"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=0, help="pixels, from the picture's proportions if 0")
    parser.add_argument("--no-routing", action="store_true")
    parser.add_argument("--no-regions", action="store_true")
    parser.add_argument("--highlight", help="regular expression of instance names to draw framed, on top")
    parser.add_argument("--highlight-file",
                        help="instance names to draw framed, the first field of each line ('#' lines skipped)")
    parser.add_argument("--highlight-label", default="highlighted cells", help="legend entry of --highlight")
    parser.add_argument("--partition-def", action="append", default=[], metavar="MASTER=DEF",
                        help="DEF of a partition master, whose spare cells are drawn in every instance of it")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    _, units, die, components = read_def(args.def_file)
    outline = tuple(value / units for value in die)
    if args.highlight and args.highlight_file:
        fail("give --highlight or --highlight-file, not both")
    if args.highlight_file:
        try:
            with open(args.highlight_file) as names:
                listed = [line.split()[0] for line in names if line.strip() and not line.startswith("#")]
        except OSError as error:
            fail(f"cannot read {args.highlight_file}: {error}")
        if not listed:
            fail(f"{args.highlight_file} names no instance")
        args.highlight = "^(" + "|".join(re.escape(name) for name in listed) + ")$"
    highlight = re.compile(args.highlight) if args.highlight else None
    partitions, cells, marked, top_spares = classify(components, macros, 1.0 / units, highlight)
    if highlight is not None and not marked:
        fail(f"no cell of {args.def_file} matches --highlight {args.highlight}")
    if args.highlight_file and len(marked) != len(listed):
        fail(f"{args.highlight_file} names {len(listed)} instances, and {len(marked)} of them are cells of {args.def_file}")

    # Spare cells of the partitions, moved to each instance's place in the top
    partition_defs = {}
    for item in args.partition_def:
        master, _, path = item.partition("=")
        if not master or not path:
            fail(f"--partition-def {item} is not MASTER=DEF")
        if master in partition_defs:
            fail(f"--partition-def names {master} twice")
        partition_defs[master] = path
    spare_cells = [bounds for _, bounds in top_spares]
    spare_centres = cluster_centres(top_spares)
    spare_counts = [("top", 1, len(top_spares), len(spare_centres))] if top_spares else []
    memory_gates = []
    gate_counts = []
    for master, path in partition_defs.items():
        instances = [(name, x, y, orient) for name, cell, x, y, orient in components if cell == master]
        if not instances:
            fail(f"no instance of {master} in {args.def_file}")
        spares, gates = partition_cells(path, master, macros)
        centres = cluster_centres(spares)
        for name, x, y, orient in instances:
            if orient != "N":
                fail(f"{name} is placed {orient} in {args.def_file}, and only N is drawn")
            dx, dy = x / units, y / units
            spare_cells.extend((left + dx, bottom + dy, right + dx, top + dy)
                               for _, (left, bottom, right, top) in spares)
            spare_centres.extend((cx + dx, cy + dy) for cx, cy in centres)
            memory_gates.extend((left + dx, bottom + dy, right + dx, top + dy)
                                for _, (left, bottom, right, top) in gates)
        spare_counts.append((master, len(instances), len(spares), len(centres)))
        if gates:
            gate_counts.append((master, len(instances), len(gates)))
    regions, region_names = ({}, []) if args.no_regions else read_regions(args.geometry)
    for name, bounds in partitions:
        expected = regions.get(name)
        if expected and max(abs(a - b) for a, b in zip(bounds, expected)) > PLACEMENT_TOLERANCE:
            print(f"layout_picture: warning: {name} is at {[round(a, 3) for a in bounds]} in {args.def_file} "
                  f"but at {list(expected)} in {args.geometry}, so the region marks do not fit this layout",
                  file=sys.stderr)

    # Layers from the bottom up
    scene = Scene()
    partition_shapes = scene.layer(PARTITION_FILL)
    routing_shapes = scene.layer(ROUTING)
    group_shapes = {name: scene.layer(color) for name, _, color in GROUPS if name != SPARE_GROUP}
    frame_shapes = scene.layer(PARTITION_FRAME, filled=False, width=2)
    outline_shapes = scene.layer(OUTLINE, filled=False, width=2)
    mark_shapes = scene.layer(REGION_MARK)
    halo_shapes = scene.layer(BACKGROUND)
    region_text_shapes = scene.layer(REGION_TEXT)
    # Spares go over the halo of the partition names, so that a cluster under a name still shows
    group_shapes[SPARE_GROUP] = scene.layer(SPARE)
    spare_frame_shapes = scene.layer(SPARE, filled=False, width=2)
    gate_shapes = scene.layer(MEMORY_GATE)
    gate_frame_shapes = scene.layer(MEMORY_GATE, filled=False, width=2)
    marked_shapes = scene.layer(HIGHLIGHT)
    marked_frame_shapes = scene.layer(HIGHLIGHT, filled=False, width=2)
    text_shapes = scene.layer(TEXT)

    for _, bounds in partitions:
        partition_shapes.insert(box(*bounds))
        frame_shapes.insert(box(*bounds))
    if not args.no_routing:
        routing_shapes.insert(read_routing(args.def_file, args.lef[0]))
    for name, boxes in cells.items():
        if name == SPARE_GROUP:
            continue
        for bounds in boxes:
            group_shapes[name].insert(box(*bounds))
    for bounds in spare_cells:
        group_shapes[SPARE_GROUP].insert(box(*bounds))
    for x, y in spare_centres:
        spare_frame_shapes.insert(box(x - SPARE_FRAME, y - SPARE_FRAME, x + SPARE_FRAME, y + SPARE_FRAME))
    for left, bottom, right, top in memory_gates:
        gate_shapes.insert(box(left, bottom, right, top))
        x, y = (left + right) / 2, (bottom + top) / 2
        gate_frame_shapes.insert(box(x - MEMORY_GATE_FRAME, y - MEMORY_GATE_FRAME,
                                     x + MEMORY_GATE_FRAME, y + MEMORY_GATE_FRAME))
    for left, bottom, right, top in marked:
        marked_shapes.insert(box(left, bottom, right, top))
        x, y = (left + right) / 2, (bottom + top) / 2
        marked_frame_shapes.insert(box(x - HIGHLIGHT_FRAME, y - HIGHLIGHT_FRAME,
                                       x + HIGHLIGHT_FRAME, y + HIGHLIGHT_FRAME))
    outline_shapes.insert(box(*outline))
    draw_partition_names(partitions, halo_shapes, text_shapes)
    lowest = draw_region_marks(regions, region_names, outline, mark_shapes, region_text_shapes)

    entries = [(name, group_shapes[name]) for name, _, _ in GROUPS if cells[name] and name != SPARE_GROUP]
    if not routing_shapes.is_empty():
        entries.append(("top routing", routing_shapes))
    if spare_counts:
        counts = ", ".join(f"{clusters} {level}" if instances == 1 else f"{instances} x {clusters} {level}"
                           for level, instances, _, clusters in spare_counts)
        entries.append((f"spare cell clusters ({counts})", group_shapes[SPARE_GROUP]))
    if gate_counts:
        counts = ", ".join(f"{gates} {level}" if instances == 1 else f"{instances} x {gates} {level}"
                           for level, instances, gates in gate_counts)
        entries.append((f"memory clock gates, framed ({counts})", gate_shapes))
    if marked:
        entries.append((f"{args.highlight_label}, framed", marked_shapes))
    draw_legend(entries, outline[0], outline[2], lowest, text_shapes)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    width, height = scene.render(args.out, args.width, args.height)
    print(f"{args.out}: {width} x {height} pixels from {args.def_file}")
    for name, _, _ in GROUPS:
        print(f"  {name}: {len(cells[name])} cells")
    if highlight is not None:
        print(f"  {args.highlight_label}: {len(marked)} cells")
    for level, instances, count, clusters in spare_counts:
        each = "" if instances == 1 else f" in each of {instances} instances"
        print(f"  spares of {level}: {clusters} clusters, {count} cells{each}")
    for level, instances, gates in gate_counts:
        print(f"  memory clock gates of {level}: {gates} in each of {instances} instances")
    print(f"  partitions: {' '.join(sorted(name for name, _ in partitions))}")


if __name__ == "__main__":
    main()
