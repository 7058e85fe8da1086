# Placement picture of a DEF, with the cells coloured by unit
import os
import re
import time

import numpy as np
import pya

UNITS = [
    ("u_pixel_input", 0x1f77b4),
    ("u_line_sequencer", 0x17becf),
    ("u_projection", 0xff7f0e),
    ("u_reconstruction", 0x2ca02c),
    ("u_basis_update", 0x9467bd),
    ("u_basis_memory", 0x8c564b),
    ("u_spectrum_buffer", 0xe377c2),
    ("u_edge_filter", 0xa8a800),
    ("u_peak_fit", 0x0b2e7a),
    ("u_result_fifo", 0xffc400),
    ("u_register_file", 0xa0006e),
]
OTHER_UNIT = len(UNITS)
OTHER_COLOR = 0x404040
NO_UNIT_COLOR = 0xc4c4c4
PATH_COLOR = 0xe00000
SPARE_COLOR = 0xff3000
SPARE_CLUSTER = re.compile(r"spare_c(\d+)_")

SRAM_NAMES = [
    (re.compile(r"u_basis_memory\.g_component\[(\d+)\]\.u_sram\.u_macro"), "basis {}"),
    (re.compile(r"u_spectrum_buffer\.g_bank\[(\d+)\]\.u_sram\.u_macro"), "spectrum {}"),
]

ORIENTATIONS = {
    "N": pya.DTrans.R0, "W": pya.DTrans.R90, "S": pya.DTrans.R180, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}

start_time = time.time()
image_width = int(globals().get("width", "1600"))
rounds = int(globals().get("rounds", "2"))
draw_wires = globals().get("wires", "0") == "1"
path_file = globals().get("path_file", "")


def log(text):
    print(f"[{time.time() - start_time:6.1f} s] {text}", flush=True)


# LEF macros
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pin_rects = []


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin_use = None
        in_obs = False
        with open(path) as handle:
            for line in handle:
                tokens = line.split()
                if not tokens:
                    continue
                key = tokens[0]
                if macro is None:
                    if key == "MACRO" and len(tokens) == 2:
                        macro = Macro(tokens[1])
                    elif key == "SITE" and len(tokens) == 2:
                        site = tokens[1]
                    elif site and key == "SIZE":
                        sites[site] = (float(tokens[1]), float(tokens[3]))
                    elif site and key == "END":
                        site = None
                    continue
                if key == "END" and len(tokens) == 2 and tokens[1] == macro.name:
                    macros[macro.name] = macro
                    macro = None
                elif key == "CLASS" and not macro.kind:
                    macro.kind = " ".join(token for token in tokens[1:] if token != ";")
                elif key == "SIZE":
                    macro.width, macro.height = float(tokens[1]), float(tokens[3])
                elif key == "OBS":
                    in_obs = True
                elif in_obs:
                    in_obs = key != "END"
                elif key == "PIN":
                    pin_use = "SIGNAL"
                elif pin_use and key == "USE":
                    pin_use = tokens[1]
                elif pin_use and key == "RECT" and macro.kind.startswith("BLOCK") and pin_use not in ("POWER", "GROUND"):
                    numbers = [float(token) for token in tokens[1:] if token not in ("MASK", ";")][-4:]
                    macro.pin_rects.append(numbers)
                elif pin_use and key == "END" and len(tokens) == 2:
                    pin_use = None
    return macros, sites


def pin_bars(macro, thickness):
    """Boxes along the edges that carry signal pins, in macro coordinates"""
    tolerance = 0.5
    spans = {}
    for x0, y0, x1, y1 in macro.pin_rects:
        if y0 <= tolerance:
            spans.setdefault("bottom", []).append((x0, x1))
        elif y1 >= macro.height - tolerance:
            spans.setdefault("top", []).append((x0, x1))
        elif x0 <= tolerance:
            spans.setdefault("left", []).append((y0, y1))
        elif x1 >= macro.width - tolerance:
            spans.setdefault("right", []).append((y0, y1))
    boxes = []
    for edge, span in spans.items():
        low = min(lo for lo, _ in span)
        high = max(hi for _, hi in span)
        if edge == "bottom":
            boxes.append(pya.DBox(low, 0, high, thickness))
        elif edge == "top":
            boxes.append(pya.DBox(low, macro.height - thickness, high, macro.height))
        elif edge == "left":
            boxes.append(pya.DBox(0, low, thickness, high))
        else:
            boxes.append(pya.DBox(macro.width - thickness, low, macro.width, high))
    return boxes


# DEF reader
class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.names = []
        self.masters = []
        self.x = []
        self.y = []
        self.orients = []
        self.index = {}
        self.pins = {}
        self.pin_comp = []
        self.pin_net = []
        self.net_count = 0
        self.wires = []
        self.unplaced = 0
        self.routed = False
        self.sections = set()


def point_after(tokens, keys):
    for i, token in enumerate(tokens):
        if token in keys:
            return float(tokens[i + 2]), float(tokens[i + 3]), tokens[i + 5]
    return None


def wire_segments(tokens, segments):
    """Centre lines of one net's ROUTED and NEW parts, as (x0, y0, x1, y1) in DBU"""
    last = None
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            last = None
            i += 2
        elif token == "(":
            x = last[0] if tokens[i + 1] == "*" else float(tokens[i + 1])
            y = last[1] if tokens[i + 2] == "*" else float(tokens[i + 2])
            if last is not None and (x, y) != last:
                segments.append((last[0], last[1], x, y))
            last = (x, y)
            i = tokens.index(")", i) + 1
        elif token == "RECT":
            i = tokens.index(")", i) + 1
        elif token == "VIRTUAL":
            last = None
            i += 1
        else:
            i += 1


def read_def(path, with_wires):
    design = Design()
    section = None
    statement = []
    in_net = False
    net_tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                tokens = line.split()
                if not tokens:
                    continue
                key = tokens[0]
                if key == "UNITS":
                    design.dbu = float(tokens[3])
                elif key == "DIEAREA":
                    values = [float(token) for token in tokens if token.lstrip("-").isdigit()]
                    xs, ys = values[0::2], values[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    design.rows.append(tokens)
                elif key in ("COMPONENTS", "PINS", "NETS"):
                    section = key
                    design.sections.add(key)
                elif key in ("SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                             "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES"):
                    section = "skip"
                continue

            stripped = line.strip()
            if stripped.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS" or section == "PINS":
                statement.extend(stripped.split())
                if not statement or statement[-1] != ";":
                    continue
                tokens, statement = statement, []
                if tokens[0] != "-":
                    raise RuntimeError(f"{path}:{number}: unexpected {section} statement: {stripped}")
                name = tokens[1].replace("\\", "")
                location = point_after(tokens, ("PLACED", "FIXED", "COVER"))
                if section == "PINS":
                    if location:
                        design.pins[name] = location[:2]
                    continue
                if location is None:
                    if "UNPLACED" not in tokens:
                        raise RuntimeError(f"{path}:{number}: component without a location: {stripped}")
                    design.unplaced += 1
                    continue
                design.index[name] = len(design.names)
                design.names.append(name)
                design.masters.append(tokens[2])
                design.x.append(location[0])
                design.y.append(location[1])
                design.orients.append(location[2])

            elif section == "NETS":
                if stripped.startswith("- "):
                    in_net = True
                    net_tokens = []
                    design.net_count += 1
                    tokens = stripped.split()[2:]
                else:
                    tokens = stripped.split()
                if in_net:
                    for i, token in enumerate(tokens):
                        if token == "(":
                            component = tokens[i + 1]
                            if component not in ("PIN", "*"):
                                found = design.index.get(component.replace("\\", ""))
                                if found is None:
                                    raise RuntimeError(f"{path}:{number}: net pin on unknown component {component}")
                                design.pin_comp.append(found)
                                design.pin_net.append(design.net_count - 1)
                        elif token == "+" or token == ";":
                            in_net = False
                            tokens = tokens[i:]
                            break
                if not in_net and "ROUTED" in tokens:
                    design.routed = True
                if with_wires and not in_net:
                    net_tokens.extend(tokens)
                    if tokens and tokens[-1] == ";":
                        wire_segments(net_tokens, design.wires)
                        net_tokens = []

    for key in ("COMPONENTS", "NETS"):
        if key not in design.sections:
            raise RuntimeError(f"{path}: no {key} section")
    if design.die is None:
        raise RuntimeError(f"{path}: no DIEAREA")
    return design


# Unit of every cell
def unit_of(name):
    if "." not in name:
        return -1
    prefix = name.split(".", 1)[0]
    for i, (unit, _) in enumerate(UNITS):
        if unit == prefix:
            return i
    return OTHER_UNIT


def infer_units(design, rounds):
    units = np.array([unit_of(name) for name in design.names], dtype=np.int64)
    named = units >= 0
    pin_comp = np.array(design.pin_comp, dtype=np.int64)
    pin_net = np.array(design.pin_net, dtype=np.int64)
    net_size = np.bincount(pin_net, minlength=design.net_count)
    weight = 1.0 / np.maximum(net_size[pin_net] - 1, 1)
    labels = OTHER_UNIT + 1
    found_in = np.zeros(len(units), dtype=np.int64)

    # A cell without a unit takes the most common unit of its net neighbours. A neighbour
    # counts 1 / (pins - 1), which keeps clock, reset and scan enable nets from deciding.
    for round_number in range(1, rounds + 1):
        known = units[pin_comp] >= 0
        per_net = np.zeros((design.net_count, labels))
        np.add.at(per_net, (pin_net[known], units[pin_comp[known]]), weight[known])
        votes = np.zeros((len(units), labels))
        np.add.at(votes, pin_comp, per_net[pin_net])
        open_cells = (units < 0) & (votes.sum(axis=1) > 0)
        units[open_cells] = votes[open_cells].argmax(axis=1)
        found_in[open_cells] = round_number
    return units, named, found_in


# Read inputs
macros, sites = read_lefs(lefs.split())
log(f"LEF: {len(macros)} macros from {len(lefs.split())} files")
design = read_def(def_file, draw_wires)
log(f"DEF: {len(design.names)} components, {design.net_count} nets, {len(design.pin_comp)} net pins, "
    f"{len(design.pins)} I/O pins, {len(design.wires)} wire segments, {design.unplaced} unplaced")

missing = sorted({master for master in design.masters if master not in macros})
if missing:
    raise RuntimeError(f"masters without a LEF macro: {' '.join(missing[:10])}")

units, named, found_in = infer_units(design, rounds)
log(f"units: {int(named.sum())} cells by name, "
    + ", ".join(f"{int((found_in == r).sum())} in round {r}" for r in range(1, rounds + 1))
    + f", {int((units < 0).sum())} without a unit")

dbu = design.dbu
die = pya.DBox(*(value / dbu for value in design.die))

# Core area from the rows
row_boxes = []
for tokens in design.rows:
    site_width, site_height = sites[tokens[2]]
    x, y = float(tokens[3]) / dbu, float(tokens[4]) / dbu
    count_x = int(tokens[7]) if len(tokens) > 7 and tokens[6] == "DO" else 1
    step_x = float(tokens[11]) / dbu if len(tokens) > 11 and tokens[10] == "STEP" else site_width
    row_boxes.append(pya.DBox(x, y, x + (count_x - 1) * step_x + site_width, y + site_height))
core = pya.DBox()
for box in row_boxes:
    core += box

# Picture frame in layout units
margin = 0.02 * die.width()
scale = (die.width() + 2 * margin) / image_width
line_height = 22 * scale
char_width = 11 * scale

# Layers in drawing order, the last on top
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def new_layer(color, fill=True, width=1, line_style=-1):
    number = len(styles) + 1
    styles.append((number, color, fill, width, line_style))
    return top.shapes(layout.layer(number, 0))


wire_layer = new_layer(0xd8d8e8, fill=False)
no_unit_layer = new_layer(NO_UNIT_COLOR)
other_layer = new_layer(OTHER_COLOR)
unit_layers = [new_layer(color) for _, color in UNITS]
core_layer = new_layer(0x707070, fill=False, line_style=2)
die_layer = new_layer(0x000000, fill=False, width=2)
sram_layer = new_layer(0xeeeeee)
bar_layer = new_layer(0x1b3a8a)
sram_edge_layer = new_layer(0x000000, fill=False, width=2)
io_layer = new_layer(0x303030)
path_layer = new_layer(PATH_COLOR, width=2)
spare_layer = new_layer(SPARE_COLOR)
spare_ring_layer = new_layer(SPARE_COLOR, fill=False, width=2)
backing_layer = new_layer(0xffffff)
text_layer = new_layer(0x000000)
path_text_layer = new_layer(PATH_COLOR)


def label(shapes, text, x, y, halign=pya.DText.HAlignLeft, valign=pya.DText.VAlignCenter, backing=False):
    item = pya.DText(text, pya.DTrans(x, y))
    item.halign = halign
    item.valign = valign
    shapes.insert(item)
    if backing:
        width = len(text) * char_width
        left = {pya.DText.HAlignLeft: x, pya.DText.HAlignCenter: x - width / 2}.get(halign, x - width)
        pad = 4 * scale
        backing_layer.insert(pya.DBox(left - pad, y - line_height / 2, left + width + pad, y + line_height / 2))


# Wiring
for x0, y0, x1, y1 in design.wires:
    wire_layer.insert(pya.DEdge(x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))

# Standard cells and SRAMs
centres = {}
outlines = {}
srams = []
fillers = 0
spare_boxes = {}
NO_UNIT = OTHER_UNIT + 1
counts = np.zeros(NO_UNIT + 1, dtype=np.int64)
for i, name in enumerate(design.names):
    macro = macros[design.masters[i]]
    if macro.kind == "CORE SPACER":
        fillers += 1
        continue
    key = (macro.name, design.orients[i])
    if key not in outlines:
        rotation = ORIENTATIONS[design.orients[i]]
        outlines[key] = (rotation, pya.DBox(0, 0, macro.width, macro.height).transformed(rotation))
    rotation, outline = outlines[key]
    shift = pya.DVector(design.x[i] / dbu - outline.left, design.y[i] / dbu - outline.bottom)
    box = outline.moved(shift)
    centres[name] = box.center()
    if macro.kind.startswith("BLOCK"):
        srams.append((name, macro, pya.DTrans(shift) * rotation, box))
        continue
    # Cells grow by half a pixel so that a filled row reads as filled at this scale
    box = box.enlarged(0.5 * scale, 0.5 * scale)
    cluster = SPARE_CLUSTER.match(name)
    if cluster:
        spare_layer.insert(box)
        spare_boxes[cluster.group(1)] = spare_boxes.get(cluster.group(1), pya.DBox()) + box
        continue
    unit = units[i]
    counts[unit if unit >= 0 else NO_UNIT] += 1
    if unit < 0:
        no_unit_layer.insert(box)
    elif unit == OTHER_UNIT:
        other_layer.insert(box)
    else:
        unit_layers[unit].insert(box)

# Spare clusters ringed, so that they read at the picture's scale
for box in spare_boxes.values():
    spare_ring_layer.insert(box.enlarged(6 * scale, 6 * scale))

for name, macro, trans, box in srams:
    sram_layer.insert(box)
    sram_edge_layer.insert(box)
    for bar in pin_bars(macro, 5 * scale):
        bar_layer.insert(bar.transformed(trans))
    short = macro.name
    for pattern, text in SRAM_NAMES:
        match = pattern.fullmatch(name)
        if match:
            short = text.format(match.group(1))
    label(text_layer, short, box.center().x, box.center().y, pya.DText.HAlignCenter)

log(f"cells: {int(counts.sum())} drawn, {len(srams)} SRAMs, {fillers} fillers and decaps left out")

# Outlines and I/O pins
core_layer.insert(core)
die_layer.insert(die)
pin_half = 2.5 * scale
for x, y in design.pins.values():
    io_layer.insert(pya.DBox(x / dbu - pin_half, y / dbu - pin_half, x / dbu + pin_half, y / dbu + pin_half))

# Path through named instances
path_points = []
if path_file:
    path_names = []
    with open(path_file) as handle:
        for line in handle:
            name = line.strip().replace("\\", "")
            if name and not name.startswith("#"):
                path_names.append(name)
    unknown = []
    for name in path_names:
        point = centres.get(name)
        if point is None and name in design.pins:
            point = pya.DPoint(design.pins[name][0] / dbu, design.pins[name][1] / dbu)
        if point is None and "/" in name:
            point = centres.get(name.rsplit("/", 1)[0])
        if point is None:
            unknown.append(name)
        elif not path_points or point != path_points[-1]:
            path_points.append(point)
    if unknown or not path_points:
        raise RuntimeError(f"{path_file}: {len(unknown)} names not in the DEF: {' '.join(unknown[:10])}")
    path_layer.insert(pya.DPath(path_points, 2 * scale))
    dot = 3 * scale
    for point in path_points:
        path_layer.insert(pya.DBox(point.x - dot, point.y - dot, point.x + dot, point.y + dot))
    for text, point in (("start " + path_names[0], path_points[0]), ("end " + path_names[-1], path_points[-1])):
        right_side = point.x < die.center().x
        offset = 8 * scale if right_side else -8 * scale
        align = pya.DText.HAlignLeft if right_side else pya.DText.HAlignRight
        label(path_text_layer, text, point.x + offset, point.y, align, backing=True)
    log(f"path: {len(path_points)} points from {path_file}")

# Title, generator and scale bar above the die
title_y = die.top + margin + 1.5 * line_height
run = os.path.relpath(def_file)
stage = "routed layout" if design.routed else "placement"
label(text_layer, f"ttp {stage}, {run}", die.left, title_y)
by_name = int(named.sum())
by_nets = int(((found_in > 0) & (units >= 0)).sum())
label(text_layer, f"{len(design.names)} components, {by_name} cells with a unit in the name, "
      f"{by_nets} from net neighbours ({rounds} rounds), flow/layout_image.py", die.left, title_y - line_height)

bar_length = min((10, 20, 50, 100, 200, 500, 1000, 2000), key=lambda length: abs(length - 0.12 * die.width()))
bar_right = die.right
bar_y = title_y - line_height / 2
bar_height = 0.35 * line_height
text_layer.insert(pya.DBox(bar_right - bar_length, bar_y - bar_height / 2, bar_right, bar_y + bar_height / 2))
label(text_layer, f"{bar_length} um", bar_right - bar_length - char_width, bar_y, pya.DText.HAlignRight)

# Legend below the die
entries = [(unit_layers[i], f"{unit} ({counts[i]})") for i, (unit, _) in enumerate(UNITS)]
if counts[OTHER_UNIT]:
    entries.append((other_layer, f"other units ({counts[OTHER_UNIT]})"))
entries.append((no_unit_layer, f"no unit found ({counts[NO_UNIT]})"))
if spare_boxes:
    spares = sum(1 for name in design.names if SPARE_CLUSTER.match(name))
    entries.append((spare_layer, f"spare cells ({spares} in {len(spare_boxes)} clusters)"))
entries.append((sram_layer, "SRAM"))
entries.append((bar_layer, "SRAM pin edge"))
entries.append((io_layer, "I/O pin"))
entries.append((core_layer, "core area"))
if path_points:
    entries.append((path_layer, f"path, {len(path_points)} points"))
if design.wires:
    entries.append((wire_layer, "wiring"))

columns = 4
column_width = die.width() / columns
swatch = 0.7 * line_height
legend_top = die.bottom - margin - line_height / 2
for n, (shapes, text) in enumerate(entries):
    x = die.left + (n % columns) * column_width
    y = legend_top - (n // columns) * line_height
    if shapes is sram_layer:
        sram_edge_layer.insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    if shapes is bar_layer:
        shapes.insert(pya.DBox(x, y - swatch / 6, x + swatch, y + swatch / 6))
    elif shapes is path_layer or shapes is wire_layer:
        shapes.insert(pya.DPath([pya.DPoint(x, y), pya.DPoint(x + swatch, y)], 2 * scale))
    else:
        shapes.insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    label(text_layer, text, x + swatch + char_width, y)
legend_bottom = legend_top - ((len(entries) - 1) // columns) * line_height - line_height

# Render
frame = pya.DBox(die.left - margin, legend_bottom - margin, die.right + margin, title_y + line_height)
image_height = int(round(image_width * frame.height() / frame.width()))
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, color, fill, width, line_style in styles:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if fill else 1
    node.width = width
    if line_style >= 0:
        node.line_style = line_style
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
# Font size 2 of the fixed font is 11 px a character and 12 px high, which the layout above assumes.
view.set_config("default-font-size", "2")
view.set_config("text-lazy-rendering", "false")
view.max_hier()
view.save_image_with_options(png, image_width, image_height, 0, 1, 0, frame, False)
log(f"wrote {png}, {image_width} x {image_height} px")
