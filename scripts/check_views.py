#!/usr/bin/env python3
"""Checks each hand-off view against the database that it came from."""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

SPEF_SCALE = {"slow": "1.12", "typ": "1", "fast": "0.88"}
MODES = ("func", "shift", "capture")
GROUPS = ("files", "lef", "gds", "pins", "spef", "liberty", "sdc", "netlist")
OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
CLOCK_PINS = ("core_clk", "ctrl_clk")

# Inputs without arcs in the functional model: held by case analysis, or ignored address bits
UNTIMED_INPUTS = {"scan_en", "scan_mode", "axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"}
LAYER_ABOVE = {"Metal1": "Metal2", "Metal2": "Metal3", "Metal3": "Metal4", "Metal4": "Metal5", "Metal5": "TopMetal1"}
VOLTAGE = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
SRAMS = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")

# A few ports of each interface, with the clock that times them
CHECKED_PORTS = [
    ("input", "px_valid", "core_clk"),
    ("input", "px_sol", "core_clk"),
    ("input", "px_data[0]", "core_clk"),
    ("input", "px_data[23]", "core_clk"),
    ("input", "res_tready", "core_clk"),
    ("output", "res_tvalid", "core_clk"),
    ("output", "res_tlast", "core_clk"),
    ("output", "res_tdata[0]", "core_clk"),
    ("output", "res_tdata[31]", "core_clk"),
    ("input", "axil_awvalid", "ctrl_clk"),
    ("input", "axil_awaddr[2]", "ctrl_clk"),
    ("input", "axil_wdata[31]", "ctrl_clk"),
    ("input", "axil_arvalid", "ctrl_clk"),
    ("input", "axil_rready", "ctrl_clk"),
    ("output", "axil_awready", "ctrl_clk"),
    ("output", "axil_bvalid", "ctrl_clk"),
    ("output", "axil_rdata[0]", "ctrl_clk"),
    ("output", "axil_rdata[31]", "ctrl_clk"),
    ("output", "axil_rvalid", "ctrl_clk"),
]

# A model figure may differ from the block's own by 5 ps or 1%, whichever is larger.
TOLERANCE_NS = 0.005
TOLERANCE_FRACTION = 0.01

# The views' SPEF must give sign-off's slack to within a few ps. The SDC view takes one
# reference register per clock for both corners and sign-off one per corner, which moves
# the input ports' hold at fast by a few ps.
SLACK_TOLERANCE_NS = 0.005

# Capacitances are written with six significant digits.
SPEF_RELATIVE_TOLERANCE = 6e-6
OUTPUT_LOAD_PF = 0.020

# Lines of a session log that make the session fail
COMPLAINT = re.compile(r"^\s*(\[(ERROR|WARNING)\b|(Error|Warning)\b|ERROR\b)", re.M)

failures = 0


def result(passed, name, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def check(name):
    """Runs a check; a check that raises fails with the reason."""
    def wrap(function):
        def run(*args, **kwargs):
            try:
                return function(*args, **kwargs)
            except Exception as error:
                where = [frame for frame in traceback.extract_tb(error.__traceback__)
                         if frame.filename == __file__][-1]
                result(False, name(*args) if callable(name) else name,
                       f"could not run ({type(error).__name__}: {error}, line {where.lineno})")
        return run
    return wrap


class Session:
    """One tool run, its log and the figures that it printed."""

    def __init__(self, label, command, work, env=None, timeout=1800):
        self.label = label
        self.log = work / f"{label}.log"
        with open(self.log, "w") as out:
            completed = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                       env=env, timeout=timeout)
        self.code = completed.returncode
        self.text = self.log.read_text(errors="replace")
        self.complaints = [m.group(0).strip() + self.text[m.end():].split("\n", 1)[0]
                           for m in COMPLAINT.finditer(self.text)]
        self.figures = {}
        for line in self.text.splitlines():
            if line.startswith("figure "):
                words = line.split()
                self.figures[tuple(words[1:-1])] = words[-1]

    def clean(self):
        return self.code == 0 and not self.complaints

    def trouble(self):
        if self.code != 0:
            return f"exit {self.code}, see {self.log}"
        return f"{len(self.complaints)} complaints, first: {self.complaints[0]}"

    def number(self, *key):
        if key not in self.figures:
            raise ValueError(f"{self.label} printed no figure {' '.join(key)}")
        if self.figures[key] == "none":
            raise ValueError(f"{self.label} found no path for {' '.join(key)}")
        return float(self.figures[key])


# Readers

def to_dbu(value, units):
    return round(float(value) * units)


def parse_lef(path):
    text = path.read_text()
    units = int(re.search(r"DATABASE MICRONS (\d+) ;", text).group(1))
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path.name} has no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    lef = {"name": macro.group(1), "units": units, "pins": {}, "obstructions": {},
           "size": (to_dbu(size.group(1), units), to_dbu(size.group(2), units))}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        entry = {"direction": None, "use": None, "shapes": set()}
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("DIRECTION", "USE"):
                entry[words[0].lower()] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                entry["shapes"].add((layer, *(to_dbu(v, units) for v in words[1:5])))
            elif words[0] not in ("PORT", "END"):
                raise ValueError(f"{path.name}: unread line in pin {pin.group(1)}: {line.strip()}")
        lef["pins"][pin.group(1)] = entry
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    layer = None
    for line in (obstruction.group(1).splitlines() if obstruction else []):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            lef["obstructions"].setdefault(layer, [])
        elif words[0] == "RECT":
            lef["obstructions"][layer].append(tuple(to_dbu(v, units) for v in words[1:5]))
        else:
            raise ValueError(f"{path.name}: unread line in OBS: {line.strip()}")
    lef["text"] = text
    return lef


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def parse_def_pins(path):
    """DIEAREA and the PINS section, pin shapes placed in the die's frame."""
    die, units, components, pins, current, shapes = None, None, None, {}, None, []
    inside, counting, masters = False, False, {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                die = tuple(int(v) for v in re.findall(r"-?\d+", line)[:4])
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                components = int(line.split()[1])
                counting = True
            elif line.startswith("END COMPONENTS"):
                counting = False
            elif counting and line.lstrip().startswith("- "):
                words = line.split()
                masters[words[2]] = masters.get(words[2], 0) + 1
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                head = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                if head:
                    current = {"direction": None, "use": None, "shapes": set()}
                    pins[head.group(1)] = current
                for key in ("DIRECTION", "USE"):
                    found = re.search(rf"\+ {key} (\S+)", line)
                    if found:
                        current[key.lower()] = found.group(1)
                layer = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    shapes.append((layer.group(1), *(int(v) for v in layer.groups()[1:])))
                place = re.match(r"\s*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                    for name, x1, y1, x2, y2 in shapes:
                        ax, ay = orient(x1, y1, orientation)
                        bx, by = orient(x2, y2, orientation)
                        current["shapes"].add((name, x0 + min(ax, bx), y0 + min(ay, by),
                                               x0 + max(ax, bx), y0 + max(ay, by)))
                    shapes = []
                if re.match(r"\s*\+ (?:LAYER|POLYGON|VIA)", line) and not layer:
                    raise ValueError(f"{path.name}: unread pin line: {line.strip()}")
    if None in (die, units, components) or not pins:
        raise ValueError(f"{path.name}: no DIEAREA, UNITS, COMPONENTS or PINS section")
    if sum(masters.values()) != components:
        raise ValueError(f"{path.name}: {sum(masters.values())} component lines for COMPONENTS {components}")
    return {"die": die, "units": units, "pins": pins, "components": components, "masters": masters}


def read_technology(path):
    """Minimum spacing of each routing layer and the largest pad of a plain single-cut via on it."""
    text = path.read_text()
    spacing, pads, layer = {}, {}, None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
        elif layer and layer not in spacing and (words[:1] == ["SPACING"] or words[:2] == ["WIDTH", "0.00"]):
            spacing[layer] = float(words[1] if words[0] == "SPACING" else words[2])
    for via in re.finditer(r"^Via\s+(\w+)\s+DEFAULT\n(.*?)^\s*END \1", text, re.S | re.M):
        if via.group(1).endswith("_s"):
            continue
        current = None
        for line in via.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"]:
                pads[current] = max([pads.get(current, 0.0)] + [abs(float(value)) for value in words[1:5]])
    missing = [layer for layer in OBSTRUCTION_LAYERS if layer not in spacing]
    if missing or not pads:
        raise ValueError(f"{path.name}: no spacing for {missing} or no via pads")
    return spacing, pads


def spacer_masters(path):
    """Cells of the library that are physical only (CLASS CORE SPACER: fill and decap)."""
    return set(re.findall(r"^MACRO (\S+)\n(?:(?!^END).*\n)*?\s*CLASS CORE SPACER ;", path.read_text(), re.M))


def expand_pin_order(path):
    bits = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = -1 if first > last else 1
            bits += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        elif re.fullmatch(r"\w+", line):
            bits.append(line)
        else:
            raise ValueError(f"{path.name}: unread line '{line}'")
    return bits


def netlist_ports(path):
    """The port declarations at the head of a netlist written by write_verilog."""
    ports = []
    with open(path) as lines:
        for line in lines:
            declaration = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if declaration:
                ports.append((declaration.group(1), (declaration.group(2) or "").strip(), declaration.group(3)))
            elif ports and re.match(r"\s*(wire|\S+\s+\\?\S+\s*\()", line):
                break
    if not ports:
        raise ValueError(f"{path.name}: no port declarations")
    return ports


def port_bits(width):
    if not width:
        return 1
    first, last = (int(value) for value in width[1:-1].split(":"))
    return abs(first - last) + 1


# Checks

class Views:
    def __init__(self, args):
        self.views = Path(args.views).resolve()
        self.build = Path(args.build).resolve()
        self.work = Path(args.work).resolve()
        self.work.mkdir(parents=True, exist_ok=True)
        self.corners = args.corners
        self.pin_order = Path(args.pin_order).resolve()
        self.constraints = Path(args.constraints).resolve()
        self.env = dict(os.environ, CHECK_VIEWS=str(self.views), CHECK_ODB=str(self.build / "final.odb"),
                        CHECK_LOAD=str(OUTPUT_LOAD_PF))
        self.env.setdefault("FLOW_THREADS", "4")
        self.tcl = Path(__file__).with_suffix(".tcl").resolve()
        self._lef = self._def = None
        self._runs = {}
        self.record = Path(args.record).resolve()

    def lef(self):
        if self._lef is None:
            self._lef = parse_lef(self.views / "ttp.lef")
        return self._lef

    def def_pins(self):
        if self._def is None:
            self._def = parse_def_pins(self.build / "final.def")
        return self._def

    def session(self, label, tool, **env):
        command = {"openroad": ["openroad", "-no_init", "-no_splash", "-exit", str(self.tcl)],
                   "sta": ["sta", "-no_init", "-no_splash", "-exit", str(self.tcl)]}[tool]
        return Session(label, command, self.work, dict(self.env, **env))

    # Every view is there and says how it was made
    def files(self):
        expected = ["ttp.gds", "ttp.lef", "ttp.v", "ttp_pg.v", "ttp_pins.txt"]
        expected += [f"ttp_{corner}.{kind}" for corner in SPEF_SCALE for kind in ("lib", "spef")]
        expected += [f"ttp_{mode}.sdc" for mode in MODES]
        for name in expected:
            self.one_file(name)
        for name in ("final.odb", "final.def", "final.gds"):
            path = self.build / name
            result(path.is_file() and path.stat().st_size > 0, f"database {name}",
                   f"{path.stat().st_size} bytes" if path.is_file() else f"{path} is missing")

    @check(lambda self, name: f"file {name}")
    def one_file(self, name):
        path = self.views / name
        if not path.is_file() or path.stat().st_size == 0:
            result(False, f"file {name}", f"{path} is missing or empty")
            return
        if name.endswith(".gds"):
            result(True, f"file {name}", f"{path.stat().st_size} bytes (binary, no header line)")
            return
        with open(path, errors="replace") as text:
            first = text.readline().strip()
        made_by = {"ttp_pins.txt": "views.mk", "ttp.lef": "scripts/abstract_lef.py"}.get(name, "flow/views.tcl")
        result(f"Generated by {made_by}" in first, f"file {name}",
               f"{path.stat().st_size} bytes, first line '{first[:90]}'")

    # Abstract LEF against the DEF and the technology
    def lef_checks(self):
        self.lef_read()
        self.lef_size()
        self.lef_pins()
        self.lef_use()
        self.lef_edges()
        self.lef_obstructions()
        self.lef_layout()

    @check("lef read by openroad")
    def lef_read(self):
        session = self.session("lef_read", "openroad", CHECK_STEP="lef")
        if not session.clean():
            result(False, "lef read by openroad", session.trouble())
            return
        lef = self.lef()
        pins = int(session.number("pins"))
        size = (round(session.number("width") * lef["units"]), round(session.number("height") * lef["units"]))
        result(pins == len(lef["pins"]) and size == lef["size"], "lef read by openroad",
               f"master ttp of {size[0] / lef['units']} x {size[1] / lef['units']} um with {pins} pins, "
               f"{len(lef['pins'])} in the file")

    @check("lef size")
    def lef_size(self):
        lef, design = self.lef(), self.def_pins()
        x1, y1, x2, y2 = design["die"]
        passed = (x1, y1) == (0, 0) and lef["size"] == (x2, y2) and lef["units"] == design["units"]
        result(passed, "lef size", f"{lef['size'][0] / lef['units']} x {lef['size'][1] / lef['units']} um, "
               f"DEF die ({x1} {y1}) ({x2} {y2}) at {design['units']} per um")

    # A LEF pin holds the DEF's pin shapes and may add metal of its own net, which
    # the layout check below finds drawn and joined to them.
    @check("lef pins against final.def")
    def lef_pins(self):
        lef, design = self.lef(), self.def_pins()
        misses, added = [], 0
        for name in sorted(set(lef["pins"]) | set(design["pins"])):
            mine, theirs = lef["pins"].get(name), design["pins"].get(name)
            if mine is None or theirs is None:
                misses.append(f"{name} only in the {'DEF' if mine is None else 'LEF'}")
                continue
            if mine["direction"] != theirs["direction"]:
                misses.append(f"{name} direction: LEF {mine['direction']}, DEF {theirs['direction']}")
            if not theirs["shapes"] <= mine["shapes"]:
                misses.append(f"{name} lacks the DEF shapes {sorted(theirs['shapes'] - mine['shapes'])[:2]}")
            if mine["use"] in ("POWER", "GROUND") and mine["shapes"] != theirs["shapes"]:
                misses.append(f"{name} supply shapes differ from the DEF's")
            added += len(mine["shapes"] - theirs["shapes"])
        shapes = sum(len(pin["shapes"]) for pin in design["pins"].values())
        result(not misses, "lef pins against final.def",
               f"{len(lef['pins'])} pins, the DEF's {shapes} rectangles and {added} more of the pins' own metal"
               + (f"; {len(misses)} differ: " + "; ".join(misses[:4]) if misses else ", names and directions equal"))

    @check("lef pin use")
    def lef_use(self):
        lef, design = self.lef(), self.def_pins()
        misses = []
        for name, pin in lef["pins"].items():
            expected = "CLOCK" if name in CLOCK_PINS else design["pins"].get(name, {}).get("use")
            if pin["use"] != expected:
                misses.append(f"{name} USE {pin['use']}, expected {expected}")
        uses = {}
        for pin in lef["pins"].values():
            uses[pin["use"]] = uses.get(pin["use"], 0) + 1
        result(not misses, "lef pin use", ", ".join(f"{count} {use}" for use, count in sorted(uses.items()))
               + f", {' and '.join(CLOCK_PINS)} CLOCK" + ("; " + "; ".join(misses[:4]) if misses else ""))

    @check("lef pin edges and layers")
    def lef_edges(self):
        lef = self.lef()
        width, height = lef["size"]
        misses, signal, supply_layers = [], 0, set()
        for name, pin in lef["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                supply_layers |= {shape[0] for shape in pin["shapes"]}
                continue
            signal += 1
            edge = [shape for shape in pin["shapes"] if shape[2] == 0 and shape[1] >= 0 and shape[3] <= width]
            if not edge:
                misses.append(f"{name} has no shape on the south edge")
            if any(x1 < 0 or y1 < 0 or x2 > width or y2 > height for _, x1, y1, x2, y2 in pin["shapes"]):
                misses.append(f"{name} reaches outside the block")
        supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND"))
        if supplies != ["VDD", "VSS"] or supply_layers != {"TopMetal1"}:
            misses.append(f"supply pins {supplies} on {sorted(supply_layers)}")
        result(not misses, "lef pin edges and layers",
               f"{signal} signal pins on the south edge, supply pins {supplies} on {sorted(supply_layers)}"
               + ("; " + "; ".join(misses[:4]) if misses else ""))

    @check("lef obstructions")
    def lef_obstructions(self):
        lef = self.lef()
        layers = list(lef["obstructions"])
        top_metal2 = re.search(r"LAYER TopMetal2\b", lef["text"]) is not None
        counts = ", ".join(f"{layer} {len(rects)}" for layer, rects in lef["obstructions"].items())
        result(layers == OBSTRUCTION_LAYERS and not top_metal2, "lef obstructions",
               f"layers {' '.join(layers)}, {'something' if top_metal2 else 'nothing'} on TopMetal2, "
               f"rectangles {counts}")

    # Obstructions and pins against the layout: every drawn shape is under one of them,
    # each pin's metal is drawn, no obstruction comes within the layer's spacing of a
    # pin, and each signal pin leaves room for a via pad on the layer above.
    def lef_layout(self):
        import klayout.db as db

        technology = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
        spacing, pads = read_technology(technology)
        layout = db.Layout()
        layout.read(str(self.build / "final.gds"))
        top = layout.cell(self.lef()["name"])
        if round(1 / layout.dbu) != self.lef()["units"]:
            raise ValueError(f"final.gds has {round(1 / layout.dbu)} units per um, the LEF {self.lef()['units']}")
        lef = self.lef()
        obstructions = {layer: db.Region([db.Box(*rect) for rect in rects]) for layer, rects in lef["obstructions"].items()}
        pins = {layer: db.Region() for layer in GDS_LAYERS}
        for pin in lef["pins"].values():
            for layer, *rect in pin["shapes"]:
                pins.setdefault(layer, db.Region()).insert(db.Box(*rect))
        for layer in GDS_LAYERS:
            self.lef_layer(layout, top, layer, obstructions.get(layer, db.Region()), pins[layer], spacing)
        self.lef_pin_metal(layout, top)
        self.lef_via_room(obstructions, spacing, pads)

    @staticmethod
    def drawn(layout, top, layer, box=None):
        import klayout.db as db

        region = db.Region()
        for datatype in (0, 2):
            index = layout.find_layer(GDS_LAYERS[layer], datatype)
            if index is not None:
                # Region() of an iterator drops the net names that the stream puts on wires,
                # which would keep a wire and its via pad apart in a merge
                region += db.Region(top.begin_shapes_rec(index) if box is None
                                    else top.begin_shapes_rec_touching(index, box))
        return region

    @check(lambda self, layout, top, layer, *rest: f"lef covers final.gds on {layer}")
    def lef_layer(self, layout, top, layer, obstructions, pins, spacing):
        import klayout.db as db

        name = f"lef covers final.gds on {layer}"
        covered = obstructions + pins
        covered.merge()
        frame = covered.bbox()
        shapes = self.drawn(layout, top, layer)
        outside = shapes - db.Region(frame)
        holes = db.Region(frame) - covered
        uncovered = outside + (self.drawn(layout, top, layer, holes.bbox()) & holes) if not holes.is_empty() else outside
        uncovered.merge()
        clearance = round(spacing[layer] * self.lef()["units"])
        overlap = obstructions & pins
        near = obstructions.separation_check(pins, clearance)
        close = overlap + near.polygons()
        units = self.lef()["units"]

        def where(region):
            boxes = [polygon.bbox() for polygon in list(region.each())[:2]]
            return [f"({box.left / units} {box.bottom / units}) ({box.right / units} {box.top / units})" for box in boxes]

        result(uncovered.is_empty() and close.is_empty(), name,
               f"{shapes.count()} shapes, {uncovered.count()} outside every obstruction and pin {where(uncovered)}, "
               f"{close.count()} obstruction pieces within {spacing[layer]} um of a pin {where(close)}")

    @check("lef pin metal is drawn and joined")
    def lef_pin_metal(self, layout, top):
        import klayout.db as db

        design = self.def_pins()
        misses, checked = [], 0
        for name, pin in self.lef()["pins"].items():
            for layer in {shape[0] for shape in pin["shapes"]}:
                mine = db.Region([db.Box(*rect) for shape_layer, *rect in pin["shapes"] if shape_layer == layer])
                mine.merge()
                anchor = db.Region([db.Box(*rect) for shape_layer, *rect in design["pins"][name]["shapes"]
                                    if shape_layer == layer])
                drawn = self.drawn(layout, top, layer, mine.bbox())
                drawn.merge()
                checked += 1
                if not (mine - drawn).is_empty():
                    misses.append(f"{name} on {layer} claims metal that is not drawn")
                if not (mine - mine.interacting(anchor)).is_empty():
                    misses.append(f"{name} on {layer} has metal apart from its DEF shape")
        result(not misses, "lef pin metal is drawn and joined",
               f"{checked} pin layers checked" + ("; " + "; ".join(misses[:4]) if misses else ", all drawn in final.gds "
                                                  "and joined to the DEF's pin shape"))

    @check("lef via room above the signal pins")
    def lef_via_room(self, obstructions, spacing, pads):
        import klayout.db as db

        units = self.lef()["units"]
        misses, checked = [], 0
        for name, pin in self.def_pins()["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, *rect in pin["shapes"]:
                above = LAYER_ABOVE[layer]
                room = round((pads[above] + spacing[above]) * units)
                checked += 1
                if not (obstructions.get(above, db.Region()) & db.Region(db.Box(*rect)).sized(room)).is_empty():
                    misses.append(f"{name}: {above} obstruction within {room / units} um of the pin")
        result(not misses and checked > 0, "lef via room above the signal pins",
               f"{checked} pins, a via pad and its spacing clear on the layer above"
               + (f"; {len(misses)} blocked: " + "; ".join(misses[:3]) if misses else ""))

    # GDS: the build's own stream, with its cells and pin labels
    def gds_checks(self):
        self.gds_copy()
        self.gds_cells_and_pins()

    @check("gds equals final.gds")
    def gds_copy(self):
        digests = []
        for path in (self.views / "ttp.gds", self.build / "final.gds"):
            digest = hashlib.sha256()
            with open(path, "rb") as data:
                for block in iter(lambda: data.read(1 << 20), b""):
                    digest.update(block)
            digests.append(digest.hexdigest())
        result(digests[0] == digests[1], "gds equals final.gds", f"sha256 {digests[0][:16]}, {digests[1][:16]}")

    @check("gds cells and pins")
    def gds_cells_and_pins(self):
        import klayout.db as db

        layout = db.Layout()
        layout.read(str(self.views / "ttp.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        top = layout.cell(self.lef()["name"])
        self.gds_cells(layout, tops, top)
        self.gds_pins(layout, top)

    def gds_cells(self, layout, tops, top):
        instances = {}
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            instances[name] = instances.get(name, 0) + 1
        metal1 = layout.find_layer(8, 0)
        details, passed = [], tops == ["ttp"]
        for sram in SRAMS:
            cell = layout.cell(sram)
            shapes = 0
            if cell is not None and metal1 is not None:
                iterator = cell.begin_shapes_rec(metal1)
                while not iterator.at_end() and shapes < 1000:
                    shapes += 1
                    iterator.next()
            count = instances.get(sram, 0)
            passed &= cell is not None and shapes >= 1000 and count > 0
            details.append(f"{sram} x{count} ({'layout' if shapes >= 1000 else 'no layout'})")
        stdcells = [cell for cell in layout.each_cell() if cell.name.startswith("sg13g2_")]
        empty = [cell.name for cell in stdcells if cell.is_empty()]
        passed &= not empty and len(stdcells) > 0
        result(passed, "gds cells", f"top {tops}, {layout.cells()} cells; " + ", ".join(details)
               + f"; {len(stdcells)} standard cells, {len(empty)} of them empty {empty[:3]}")

    def gds_pins(self, layout, top):
        pin_layer, label_layer = {}, {}
        for line in (Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/sg13g2.map").read_text().splitlines():
            words = line.split()
            if len(words) == 4 and words[1] == "PIN,LEFPIN":
                pin_layer[words[0]] = (int(words[2]), int(words[3]))
            elif len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
                label_layer[words[1][:-4]] = (int(words[2]), int(words[3]))
        scale = round(1 / layout.dbu) / self.lef()["units"]
        boxes, labels = {}, {}
        for layer in set(pin_layer) | set(label_layer):
            if layer in pin_layer and layout.find_layer(*pin_layer[layer]) is not None:
                for shape in top.shapes(layout.find_layer(*pin_layer[layer])).each():
                    box = shape.bbox()
                    boxes.setdefault(layer, set()).add((box.left, box.bottom, box.right, box.top))
            if layer in label_layer and layout.find_layer(*label_layer[layer]) is not None:
                for shape in top.shapes(layout.find_layer(*label_layer[layer])).each():
                    if shape.is_text():
                        labels.setdefault(shape.text_string, []).append((layer, shape.text_pos.x, shape.text_pos.y))
        misses, used = [], set()
        design = self.def_pins()["pins"]
        for name, pin in self.lef()["pins"].items():
            for layer, x1, y1, x2, y2 in design[name]["shapes"] if name in design else pin["shapes"]:
                box = tuple(round(v * scale) for v in (x1, y1, x2, y2))
                if box not in boxes.get(layer, set()):
                    misses.append(f"{name} has no pin shape {box} on {layer} {pin_layer.get(layer)}")
                used.add((layer, box))
            inside = [label for label in labels.get(name, []) if any(
                layer == label[0] and x1 * scale <= label[1] <= x2 * scale and y1 * scale <= label[2] <= y2 * scale
                for layer, x1, y1, x2, y2 in pin["shapes"])]
            if not inside:
                misses.append(f"{name} has no label on its pin shapes (labels at {labels.get(name, [])[:2]})")
        strays = [name for name in labels if name not in self.lef()["pins"]]
        strays += [f"{layer} {box}" for layer in boxes for box in boxes[layer] if (layer, box) not in used]
        count = sum(len(found) for found in labels.values())
        layers = sorted({f"{layer} {pin_layer[layer][0]}/{pin_layer[layer][1]}, label {label_layer[layer][0]}/"
                         f"{label_layer[layer][1]}" for layer in boxes})
        result(not misses and not strays, "gds pins against the lef",
               f"{len(self.lef()['pins'])} pins, {count} labels, {sum(len(found) for found in boxes.values())} pin "
               f"shapes on {'; '.join(layers)}"
               + (f"; {len(misses)} missing: " + "; ".join(misses[:3]) if misses else "")
               + (f"; {len(strays)} not in the LEF: " + "; ".join(strays[:3]) if strays else ""))

    # Pin order view against the LEF
    @check("pin order")
    def pins(self):
        view = self.views / "ttp_pins.txt"
        body = view.read_text().split("\n", 1)[1]
        order = expand_pin_order(view)
        lef = self.lef()
        signal = [name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
        west_to_east = sorted(signal, key=lambda name: min(shape[1] for shape in lef["pins"][name]["shapes"] if shape[2] == 0))
        misses = []
        if body != self.pin_order.read_text():
            misses.append(f"differs from {self.pin_order.name}")
        if order != west_to_east:
            first = next((index for index, (a, b) in enumerate(zip(order, west_to_east)) if a != b),
                         min(len(order), len(west_to_east)))
            misses.append(f"position {first}: file {order[first:first + 2]}, LEF {west_to_east[first:first + 2]}")
        result(not misses, "pin order", f"{len(order)} bits in the file, {len(west_to_east)} LEF signal pins "
               f"west to east from {west_to_east[0]} to {west_to_east[-1]}" + ("; " + "; ".join(misses) if misses else ""))

    # Parasitics: standard units, the corner's scale on one extraction, and sign-off's
    # slack from the netlist with each corner's SPEF
    def spef_checks(self):
        for corner in self.corners:
            self.spef_unit(corner)
        for corner in self.corners:
            if corner != "typ":
                self.spef_scaled(corner)
        for corner, figure in (("slow", "setup"), ("fast", "hold")):
            if corner in self.corners:
                self.spef_slack(corner, figure)

    @check(lambda self, corner: f"spef {corner} unit")
    def spef_unit(self, corner):
        units = []
        with open(self.views / f"ttp_{corner}.spef") as lines:
            for line in lines:
                if line.startswith("*C_UNIT"):
                    units.append(line.strip())
                elif line.startswith("*NAME_MAP"):
                    break
        result(units == ["*C_UNIT 1 PF"], f"spef {corner} unit", f"{'; '.join(units) or 'no *C_UNIT line'}")

    @check(lambda self, corner: f"spef {corner} scaled from typ")
    def spef_scaled(self, corner):
        """Every line as in the typical SPEF, with each capacitance times the corner's scale."""
        scale = float(SPEF_SCALE[corner])
        section, values, worst, misses = "", 0, 0.0, []
        with open(self.views / "ttp_typ.spef") as nominal, open(self.views / f"ttp_{corner}.spef") as scaled:
            for number, (plain, line) in enumerate(zip(nominal, scaled), 1):
                if plain.startswith(("//", "*DATE")) and line.startswith(("//", "*DATE")):
                    continue
                if plain.startswith("*"):
                    section = plain.split(None, 1)[0]
                mine, theirs = plain.split(), line.split()
                capacitance = section == "*D_NET" and len(mine) == 3 or section == "*CAP" and len(mine) in (3, 4)
                if capacitance and mine[:-1] == theirs[:-1] and len(theirs) == len(mine):
                    expected, found = float(mine[-1]) * scale, float(theirs[-1])
                    error = abs(found - expected)
                    worst = max(worst, error / max(abs(expected), 1e-9))
                    values += 1
                    if error > SPEF_RELATIVE_TOLERANCE * abs(expected) + 1e-12:
                        misses.append(f"line {number}: {theirs[-1]} for {mine[-1]} x {scale}")
                elif mine != theirs:
                    misses.append(f"line {number} differs: '{line.strip()[:60]}'")
                if len(misses) > 3:
                    break
            if nominal.readline() or scaled.readline():
                misses.append("the files differ in length")
        result(not misses and values > 0, f"spef {corner} scaled from typ",
               f"{values} capacitances, each {scale} x the typical one (largest relative error {worst:.1e}), "
               f"names, connections and resistances equal" if not misses else "; ".join(misses[:4]))

    @check(lambda self, corner, figure: f"spef {corner} {figure} slack against sign-off")
    def spef_slack(self, corner, figure):
        name = f"spef {corner} {figure} slack against sign-off"
        record = {row["figure"]: float(row["value"]) for row in csv.DictReader(open(self.record))}
        reference = record[f"{figure}_slack_ns"]
        run = self.netlist_run(corner, "func")
        if not run.clean():
            result(False, name, run.trouble())
            return
        slack = run.number(f"{figure}_slack")
        result(abs(slack - reference) <= SLACK_TOLERANCE_NS, name,
               f"ttp.v, the {corner} cell libraries, ttp_{corner}.spef and ttp_func.sdc: {slack:.5f} ns, sign-off "
               f"{reference:.6f} ns in {self.record.name} (difference {abs(slack - reference) * 1000:.1f} ps, "
               f"{SLACK_TOLERANCE_NS * 1000:.0f} ps allowed)")

    # Liberty models against the block's own timing at the same corner
    def liberty_checks(self):
        wrapper = self.write_wrapper()
        for corner in self.corners:
            self.liberty_supply(corner)
            self.liberty_yosys(corner)
            self.liberty_corner(corner, wrapper)
            self.liberty_inputs(corner, wrapper)

    @check(lambda self, corner: f"liberty {corner} supply pins")
    def liberty_supply(self, corner):
        text = (self.views / f"ttp_{corner}.lib").read_text()
        voltages = dict(re.findall(r"^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)\s*;", text, re.M))
        supplies = {name: dict(re.findall(r"(\w+)\s*:\s*(\w+)\s*;", body))
                    for name, body in re.findall(r"\bpg_pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text)}
        misses = []
        if {name: float(value) for name, value in voltages.items()} != {"VDD": VOLTAGE[corner], "VSS": 0.0}:
            misses.append(f"voltage_map {voltages}, expected VDD {VOLTAGE[corner]} and VSS 0")
        for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
            if supplies.get(name) != {"voltage_name": name, "pg_type": kind}:
                misses.append(f"pg_pin {name} {supplies.get(name)}")
        signals = re.findall(r"(?<![\w])pin\(\"([^\"]+)\"\)\s*\{\n((?:\s+\w+ : [^;{}]+;\n)*)", text)
        plain_supplies = [name for name, _ in signals if name in ("VDD", "VSS")]
        unrelated = [name for name, head in signals if not (re.search(r"related_power_pin : VDD;", head)
                                                            and re.search(r"related_ground_pin : VSS;", head))]
        lef_signals = {name for name, pin in self.lef()["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        if plain_supplies:
            misses.append(f"VDD or VSS still a plain pin")
        if unrelated:
            misses.append(f"{len(unrelated)} pins without related supply pins, first {unrelated[:2]}")
        if {name for name, _ in signals} != lef_signals:
            misses.append(f"signal pins differ from the LEF's by {len({name for name, _ in signals} ^ lef_signals)}")
        result(not misses, f"liberty {corner} supply pins",
               f"voltage_map VDD {voltages.get('VDD')} V, VSS {voltages.get('VSS')} V; pg_pin "
               + ", ".join(f"{name} {body.get('pg_type')}" for name, body in sorted(supplies.items()))
               + f"; {len(signals)} signal pins, {len(signals) - len(unrelated)} related to VDD and VSS"
               + ("; " + "; ".join(misses) if misses else ""))

    @check(lambda self, corner: f"yosys reads ttp_{corner}.lib")
    def liberty_yosys(self, corner):
        log = self.work / f"yosys_lib_{corner}.log"
        run = Session(f"yosys_lib_{corner}", ["yosys", "-p", f"read_liberty -lib {self.views / f'ttp_{corner}.lib'}; "
                                              "hierarchy -top ttp; stat", "-l", str(log)], self.work)
        text = log.read_text()
        ports = re.search(r"Number of ports:\s+(\d+)|^\s+(\d+)\s+ports\s*$", text, re.M)
        warnings = re.findall(r"^Warning:.*$", text, re.M)
        passed = run.code == 0 and not warnings and "ttp" in text
        result(passed, f"yosys reads ttp_{corner}.lib", f"exit {run.code}, {len(warnings)} warnings"
               + (f", first: {warnings[0][:100]}" if warnings else ", cell ttp read as a black box"))

    # Every constrained input's setup and hold in the model, and the largest of each
    @check(lambda self, corner, wrapper: f"liberty {corner} input requirements")
    def liberty_inputs(self, corner, wrapper):
        name = f"liberty {corner} input requirements"
        sdc = (self.views / "ttp_func.sdc").read_text()
        pairs = re.findall(r"^set_input_delay .*?-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]$", sdc, re.M)
        ports = {port: clock for clock, port in pairs}
        if not ports:
            raise ValueError("ttp_func.sdc sets no input delay")
        listing = " ".join(f"input {{{port}}} {clock}" for port, clock in sorted(ports.items()))
        model = self.session(f"inputs_{corner}", "sta", CHECK_STEP="model", CHECK_CORNER=corner,
                             CHECK_WRAPPER=str(wrapper), CHECK_PORTS=listing)
        if not model.clean():
            result(False, name, model.trouble())
            return
        worst, missing = {}, []
        for port in sorted(ports):
            for figure in ("setup", "hold"):
                values = [model.figures.get((figure, port, edge)) for edge in ("rise", "fall")]
                values = [float(value) for value in values if value not in (None, "none")]
                if not values:
                    missing.append(port)
                    continue
                if figure not in worst or max(values) > worst[figure][0]:
                    worst[figure] = (max(values), port)
        missing = sorted(set(missing))
        passed = set(missing) == UNTIMED_INPUTS and "hold" in worst and "setup" in worst
        result(passed, name, f"{len(ports)} constrained inputs, {len(ports) - len(missing)} with setup and hold arcs; "
               f"largest setup {worst['setup'][0]:.4f} ns at {worst['setup'][1]}, largest hold "
               f"{worst['hold'][0]:.4f} ns at {worst['hold'][1]}; without arcs {', '.join(missing)}"
               if "hold" in worst and "setup" in worst else f"no figure read; without arcs {missing[:4]}")

    def write_wrapper(self):
        ports = [port for port in netlist_ports(self.views / "ttp.v")]
        names = [name for _, _, name in ports]
        lines = ["// Generated by scripts/check_views.py from ttp.v",
                 f"module ttp_wrapper ({', '.join(names)});"]
        lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
        lines.append("  ttp u_ttp (" + ", ".join(f".{name}({name})" for name in names) + ");")
        lines.append("endmodule")
        path = self.work / "ttp_wrapper.v"
        path.write_text("\n".join(lines) + "\n")
        return path

    def reference_sdc(self, mode):
        """The written SDC without port delays, drivers, loads or derates."""
        dropped = ("set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_timing_derate")
        lines = [line for line in (self.views / f"ttp_{mode}.sdc").read_text().splitlines()
                 if not line.startswith(dropped)]
        path = self.work / f"reference_{mode}.sdc"
        path.write_text(f"# Generated by scripts/check_views.py from ttp_{mode}.sdc\n" + "\n".join(lines) + "\n")
        return path

    @check(lambda self, corner, wrapper: f"liberty {corner}")
    def liberty_corner(self, corner, wrapper):
        ports = " ".join(f"{direction} {{{port}}} {clock}" for direction, port, clock in CHECKED_PORTS)
        model = self.session(f"model_{corner}", "sta", CHECK_STEP="model", CHECK_CORNER=corner,
                             CHECK_WRAPPER=str(wrapper), CHECK_PORTS=ports)
        text = (self.views / f"ttp_{corner}.lib").read_text()
        library = re.search(r"^library \((\S+)\)", text, re.M)
        cell = re.search(r"^\s*cell \(\"?(\w+)\"?\)", text, re.M)
        pins = set(re.findall(r"pin\(\"([^\"]+)\"\)", text))
        lef_pins = set(self.lef()["pins"])
        if re.search(r"^\s*area : [0-9.]+\s*$", text, re.M):
            raise ValueError(f"ttp_{corner}.lib has an area without a semicolon")
        arcs = {kind: len(re.findall(rf"timing_type : {kind};", text))
                for kind in ("setup_rising", "hold_rising", "rising_edge", "max_clock_tree_path")}
        result(model.clean() and library and library.group(1) == f"ttp_{corner}" and cell and cell.group(1) == "ttp"
               and pins == lef_pins, f"liberty {corner} read by sta",
               (f"library {library.group(1) if library else None}, cell {cell.group(1) if cell else None}, "
                f"{len(pins)} pins ({len(pins ^ lef_pins)} differ from the LEF), "
                + ", ".join(f"{count} {kind}" for kind, count in arcs.items()) + " arcs")
               + ("" if model.clean() else f"; {model.trouble()}"))

        own = self.session(f"own_{corner}", "openroad", CHECK_STEP="own", CHECK_CORNER=corner,
                           CHECK_SDC=str(self.reference_sdc("func")), CHECK_PORTS=ports)
        if not own.clean():
            result(False, f"liberty {corner} block timing", own.trouble())
            return
        for direction, port, clock in CHECKED_PORTS:
            for figure in (("setup", "hold") if direction == "input" else ("clock_to_output",)):
                name = f"liberty {corner} {figure.replace('_', ' ')} {port}"
                try:
                    pairs = [(model.number(figure, port, edge), own.number(figure, port, edge))
                             for edge in ("rise", "fall")]
                except ValueError as error:
                    result(False, name, str(error))
                    continue
                passed = all(abs(a - b) <= max(TOLERANCE_NS, TOLERANCE_FRACTION * abs(b)) for a, b in pairs)
                result(passed, name, f"model {pairs[0][0]:.4f}/{pairs[1][0]:.4f}, block {pairs[0][1]:.4f}/"
                       f"{pairs[1][1]:.4f} ns (rise/fall, {clock} rising"
                       + (f", {OUTPUT_LOAD_PF * 1000:.0f} fF load)" if direction == "output" else ")"))

    # SDC: self-contained, read by a plain STA, and equal to the committed constraints
    def sdc_checks(self):
        for mode in MODES:
            self.sdc_contained(mode)
            self.sdc_same(mode)

    @check(lambda self, mode: f"sdc {mode} self-contained")
    def sdc_contained(self, mode):
        text = (self.views / f"ttp_{mode}.sdc").read_text()
        found = [line for line in text.splitlines() if re.match(r"\s*source\b", line)
                 or "/opt/signoff" in line or "at_mean_arrival" in line]
        counts = {command: len(re.findall(rf"^{command}\b", text, re.M))
                  for command in ("create_clock", "set_input_delay", "set_output_delay", "set_case_analysis")}
        result(not found and counts["create_clock"] == 2, f"sdc {mode} self-contained",
               ", ".join(f"{count} {command}" for command, count in counts.items())
               + (f"; helper lines: {found[:2]}" if found else ", no source line"))

    @check(lambda self, mode: f"sdc {mode} equals constraints/{mode}.sdc")
    def sdc_same(self, mode):
        name = f"sdc {mode} equals constraints/{mode}.sdc"
        runs = [self.session(f"slacks_{mode}_{kind}", "openroad", CHECK_STEP="slacks", CHECK_SDC=str(path))
                for kind, path in (("constraints", self.constraints / f"{mode}.sdc"),
                                   ("view", self.views / f"ttp_{mode}.sdc"))]
        for run in runs:
            if not run.clean():
                result(False, name, run.trouble())
                return
        source, view = (run.figures for run in runs)
        worst = max((abs(float(source[key]) - float(view[key])) for key in source if key in view), default=None)
        passed = source.keys() == view.keys() and len(source) > 0 and worst is not None and worst <= 0.0005
        result(passed, name, f"{len(source)} and {len(view)} worst endpoints at slow and fast, setup and hold, "
               f"{len(source.keys() ^ view.keys())} differ by name, largest slack difference "
               f"{'none' if worst is None else f'{worst:.4f}'} ns")

    # Netlists and the other views by their readers
    def netlist_checks(self):
        design = self.def_pins()
        for corner in self.corners:
            for mode in MODES:
                self.netlist_sta(corner, mode, design)
        for name in ("ttp.v", "ttp_pg.v"):
            self.netlist_yosys(name, design)

    def physical_only(self, design):
        """Placed instances of fill and decap, which only the supply netlist carries."""
        library = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
        spacers = spacer_masters(library)
        if not spacers:
            raise ValueError(f"{library.name} names no CLASS CORE SPACER cell")
        return sum(count for master, count in design["masters"].items() if master in spacers)

    def netlist_run(self, corner, mode):
        key = (corner, mode)
        if key not in self._runs:
            self._runs[key] = self.session(f"netlist_{corner}_{mode}", "sta", CHECK_STEP="netlist", CHECK_CORNER=corner,
                                           CHECK_SDC=str(self.views / f"ttp_{mode}.sdc"),
                                           CHECK_SPEF=str(self.views / f"ttp_{corner}.spef"))
        return self._runs[key]

    @check(lambda self, corner, mode, design: f"netlist at {corner} with ttp_{mode}.sdc")
    def netlist_sta(self, corner, mode, design):
        run = self.netlist_run(corner, mode)
        name = f"sta reads ttp.v, ttp_{corner}.lib's corner, ttp_{mode}.sdc and ttp_{corner}.spef"
        if not run.clean():
            result(False, name, run.trouble())
            return
        logic = design["components"] - self.physical_only(design)
        instances, clocks = int(run.number("instances")), int(run.number("clocks"))
        detail = (f"{instances} instances ({design['components']} DEF components less "
                  f"{design['components'] - logic} fill and decap), {clocks} clocks")
        passed = instances == logic and clocks == 2
        partial = re.search(r"Found (\d+) partially unannotated drivers", run.text)
        if not partial:
            raise ValueError("no annotation report in the log")
        loaded, unloaded = int(run.number("unannotated_loaded")), int(run.number("unannotated_unloaded"))
        passed &= loaded == 0 and int(partial.group(1)) == 0
        detail += (f", {loaded} unannotated drivers with loads, {partial.group(1)} partly annotated, "
                   f"{unloaded} without loads (no wire), worst setup {run.number('setup_slack'):.4f} ns, "
                   f"worst hold {run.number('hold_slack'):.4f} ns, {int(run.number('diodes'))} antenna diodes, "
                   f"{int(run.number('inputs_with_diode'))} inputs with one on their net")
        result(passed, name, detail)

    @check(lambda self, name, design: f"yosys reads {name}")
    def netlist_yosys(self, name, design):
        script = f"read_verilog {self.views / name}; hierarchy -top ttp; stat"
        run = Session(f"yosys_{name}", ["yosys", "-q", "-p", script, "-l", str(self.work / f"yosys_{name}.stat")],
                      self.work)
        stat = (self.work / f"yosys_{name}.stat").read_text()
        cells = re.search(r"^\s+(\d+)\s+cells\s*$", stat, re.M) or re.search(r"Number of cells:\s+(\d+)", stat)
        ports = sum(port_bits(width) for _, width, _ in netlist_ports(self.views / name))
        if run.code != 0 or not cells:
            result(False, f"yosys reads {name}", f"exit {run.code}, no cell count in {run.log}")
            return
        supply = name == "ttp_pg.v"
        expected_cells = design["components"] - (0 if supply else self.physical_only(design))
        expected_ports = len(self.lef()["pins"]) - (0 if supply else 2)
        complaints = COMPLAINT.findall(stat)
        passed = int(cells.group(1)) == expected_cells and ports == expected_ports and not complaints
        result(passed, f"yosys reads {name}", f"{cells.group(1)} cells ({expected_cells} expected: "
               + ("every DEF component" if supply else "the DEF components less fill and decap")
               + f"), {ports} port bits ({expected_ports} expected), {len(complaints)} warnings")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/flow/views")
    parser.add_argument("--build", default="build/flow", help="folder with final.odb, final.def and final.gds")
    parser.add_argument("--work", help="scratch folder for logs (default: BUILD/views_check)")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--record", default="runs/signoff.csv", help="sign-off's recorded figures")
    parser.add_argument("--only", help=f"comma-separated groups of {','.join(GROUPS)}")
    args = parser.parse_args()
    args.work = args.work or str(Path(args.build) / "views_check")
    args.corners = args.corners.split(",")
    groups = args.only.split(",") if args.only else list(GROUPS)
    unknown = set(groups) - set(GROUPS) | set(args.corners) - set(SPEF_SCALE)
    if unknown:
        parser.error(f"unknown group or corner {sorted(unknown)}")

    views = Views(args)
    for group in groups:
        try:
            {"files": views.files, "lef": views.lef_checks, "gds": views.gds_checks, "pins": views.pins,
             "spef": views.spef_checks, "liberty": views.liberty_checks, "sdc": views.sdc_checks,
             "netlist": views.netlist_checks}[group]()
        except Exception as error:
            result(False, f"{group} checks", f"stopped ({type(error).__name__}: {error})")

    left_out = [group for group in GROUPS if group not in groups]
    left_out += [f"corner {corner}" for corner in SPEF_SCALE if corner not in args.corners]
    if left_out:
        print(f"NOTE partial run, not checked: {', '.join(left_out)}")
    print(f"views check: {failures} failed" + (", partial" if left_out else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
