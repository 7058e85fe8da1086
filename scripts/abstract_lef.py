#!/usr/bin/env python3
"""Abstract LEF of the block with reachable pins, from the flow's abstract and the layout."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# GDS drawing and pin datatypes of each routing layer
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DATATYPES = (0, 2)

# The layer above each pin layer and the widest metal pad of a plain via onto it
VIA_ABOVE = {"Metal2": ("Metal3", "Via2"), "Metal3": ("Metal4", "Via3"), "Metal4": ("Metal5", "Via4")}

# Extension windows grow by this much until the pin's metal stops inside one
WINDOW_STEP = 20.0


def read_spacing(tech):
    """Minimum spacing of each routing layer, and the largest plain via pad on each layer."""
    spacing, pads = {}, {}
    layer = None
    for line in tech.read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
        elif layer and words[:1] == ["SPACING"] and layer not in spacing:
            spacing[layer] = float(words[1])
        elif layer and words[:2] == ["WIDTH", "0.00"] and layer not in spacing:
            spacing[layer] = float(words[2])

    # Plain single-cut vias: the pads that a via on a pin can put on the layer above
    for via in re.finditer(r"^Via\s+(\w+)\s+DEFAULT\n(.*?)^\s*END \1", tech.read_text(), re.S | re.M):
        if via.group(1).endswith("_s"):
            continue
        current = None
        for line in via.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pads[current] = max(pads.get(current, 0.0), -x1, -y1, x2, y2)
    return spacing, pads


def parse_abstract(path):
    text = path.read_text()
    units = int(re.search(r"DATABASE MICRONS (\d+) ;", text).group(1))
    head, macro = text.split("MACRO ", 1)
    name = macro.split(None, 1)[0]
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro, re.S | re.M):
        shapes, layer = [], None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value) * units) for value in words[1:5])))
        use = re.search(r"USE (\S+) ;", pin.group(2))
        pins.append({"name": pin.group(1), "text": pin.group(0), "shapes": shapes,
                     "use": use.group(1) if use else "SIGNAL"})
    envelopes = {}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", macro, re.S | re.M)
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            box = db.Box(*(round(float(value) * units) for value in words[1:5]))
            envelopes[layer] = envelopes.get(layer, db.Box()) + box
    prefix = macro[:macro.index("  PIN ")]
    return {"head": head, "name": name, "units": units, "pins": pins, "envelopes": envelopes, "prefix": prefix}


class Layout:
    def __init__(self, path, units):
        self.layout = db.Layout()
        self.layout.read(str(path))
        self.top = self.layout.top_cell()
        self.scale = round(1 / self.layout.dbu) / units
        if self.scale != 1:
            raise ValueError(f"{path.name}: database unit {self.layout.dbu} differs from the LEF's")

    # Region() of an iterator drops the net names that the stream puts on wires, which
    # would keep a wire and its via pad apart in a merge.
    def shapes(self, layer, box):
        region = db.Region()
        for datatype in DATATYPES:
            index = self.layout.find_layer(GDS_LAYERS[layer], datatype)
            if index is not None:
                region += db.Region(self.top.begin_shapes_rec_touching(index, box))
        region.merge()
        return region

    def bbox(self, layer):
        box = db.Box()
        for datatype in DATATYPES:
            index = self.layout.find_layer(GDS_LAYERS[layer], datatype)
            if index is not None:
                box += self.top.bbox_per_layer(index)
        return box

    def connected(self, layer, box):
        """The metal on a layer that touches a pin shape, grown until it stops inside the window."""
        step = round(WINDOW_STEP * 1000)
        window = box.enlarged(step, step)
        while True:
            region = self.shapes(layer, window).interacting(db.Region(box))
            reach = region.bbox()
            if reach.empty():
                return db.Region(box)
            inner = window.enlarged(-1, -1)
            if inner.contains(reach.p1) and inner.contains(reach.p2):
                return region + db.Region(box)
            window = window.enlarged(step, step)


def rectangles(region):
    boxes = []
    for polygon in region.merged().each():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = part.bbox()
            if db.Polygon(box) != db.Polygon(part):
                raise ValueError(f"obstruction piece {part} is not a rectangle")
            boxes.append(box)
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def microns(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def rect_line(box, units, indent):
    return f"{indent}RECT  {' '.join(microns(v, units) for v in (box.left, box.bottom, box.right, box.top))} ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="LEF from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="final.odb", help="name of the database in the header line")
    args = parser.parse_args()

    spacing, pads = read_spacing(Path(args.tech))
    abstract = parse_abstract(Path(args.abstract))
    units = abstract["units"]
    layout = Layout(Path(args.gds), units)

    # Pins with the metal of their own net that touches them
    pin_regions = {layer: db.Region() for layer in GDS_LAYERS}
    via_rooms = {layer: db.Region() for layer in GDS_LAYERS}
    pin_texts = []
    extended = 0
    for pin in abstract["pins"]:
        extra = {}
        for layer, box in pin["shapes"]:
            if layer not in GDS_LAYERS:
                raise ValueError(f"pin {pin['name']} on {layer}, which the abstract does not cover")
            shape = db.Box(*box)
            pin_regions[layer].insert(shape)
            if pin["use"] in ("POWER", "GROUND"):
                continue
            own = layout.connected(layer, shape) - db.Region(shape)
            if not own.is_empty():
                extra.setdefault(layer, db.Region()).insert(own)
                pin_regions[layer].insert(own)
            if layer in VIA_ABOVE:
                above, _ = VIA_ABOVE[layer]
                room = round((pads[above] + spacing[above]) * units)
                via_rooms[above].insert(db.Region(shape).sized(room))
        text = pin["text"]
        if extra:
            extended += 1
            lines = []
            for layer, region in extra.items():
                lines.append(f"      LAYER {layer} ;")
                lines += [rect_line(box, units, "        ") for box in rectangles(region)]
            text = text.replace("    END\n", "\n".join(lines) + "\n    END\n", 1)
        pin_texts.append(text)

    # Obstructions: everything of the layer's extent, less a corridor around every pin
    obstruction_lines = ["  OBS"]
    counts = []
    for layer, envelope in abstract["envelopes"].items():
        drawn = layout.bbox(layer)
        if not envelope.contains(drawn.p1) or not envelope.contains(drawn.p2):
            envelope = envelope + drawn
        clearance = round(spacing[layer] * units)
        region = db.Region(envelope) - pin_regions[layer].sized(clearance) - via_rooms[layer]

        # The sized corridor reaches a little past the spacing at its corners, where
        # another net's metal may stand at the spacing. That metal is obstructed again.
        open_area = db.Region(envelope) - region - pin_regions[layer]
        if not open_area.is_empty():
            intruders = layout.shapes(layer, open_area.bbox()).interacting(open_area).not_interacting(pin_regions[layer])
            region = region + intruders
        boxes = rectangles(region)
        counts.append(f"{layer} {len(boxes)}")
        obstruction_lines.append(f"    LAYER {layer} ;")
        obstruction_lines += [rect_line(box, units, "     ") for box in boxes]
    obstruction_lines.append("  END")

    header = (f"# Generated by scripts/abstract_lef.py from the abstract and the GDS of {args.source}\n"
              + re.sub(r"^#.*\n", "", abstract["head"], flags=re.M))
    body = (header + "MACRO " + abstract["prefix"] + "".join(pin_texts) + "\n".join(obstruction_lines) + "\n"
            + f"END {abstract['name']}\nEND LIBRARY\n")
    Path(args.out).write_text(body)
    print(f"abstract_lef: {len(pin_texts)} pins, {extended} with their own metal added, obstructions "
          + ", ".join(counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
