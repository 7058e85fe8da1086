# Connectivity, strap feeds and obstruction clearance of the routed chip (openroad -python)

import math
import os
import sys

import odb
from openroad import Design, Tech

out = os.environ["CHIP_OUT"]
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(out, "chip.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
macro = block.findInst("block")
origin_x, origin_y = macro.getLocation()
if macro.getOrient() != "R0":
    sys.exit(f"layout check: the block is placed {macro.getOrient()}, not R0")


def placed(box):
    return (box.xMin() + origin_x, box.yMin() + origin_y, box.xMax() + origin_x, box.yMax() + origin_y)


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def via_boxes(via, x_offset, y_offset):
    found = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            found.append((layer.getName(), (box.xMin() + x_offset, box.yMin() + y_offset,
                                            box.xMax() + x_offset, box.yMax() + y_offset)))
    return found


def wire_shapes(net):
    """Each shape of the net's wire as a list of (layer, rect); a via gives one entry per metal layer."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                bbox = via.getBBox()
                shapes.append(via_boxes(via, item.xMin() - bbox.xMin(), item.yMin() - bbox.yMin()))
            else:
                shapes.append([(shape.layer.getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax()))])
    return shapes


def pin_shapes(net):
    shapes = []
    for iterm in net.getITerms():
        boxes = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    boxes.append((box.getTechLayer().getName(), placed(box)))
        shapes.append((f"block/{iterm.getMTerm().getName()}", boxes))
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        shapes.append((bterm.getName(), boxes))
    return shapes


# Obstructions of the block, as placed
obstructions = {}
for box in macro.getMaster().getObstructions():
    layer = box.getTechLayer()
    if layer is not None:
        obstructions.setdefault(layer.getName(), []).append(placed(box))

# Signal nets
nets = 0
opens = []
crowded = []
wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    nets += 1
    pins = pin_shapes(net)
    shapes = wire_shapes(net)
    wires += len(shapes)
    nodes = [boxes for name, boxes in pins] + shapes
    parent = list(range(len(nodes)))
    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if any(layer_a == layer_b and touch(rect_a, rect_b)
                   for layer_a, rect_a in nodes[first] for layer_b, rect_b in nodes[second]):
                parent[find(parent, first)] = find(parent, second)
    groups = {find(parent, index) for index in range(len(pins))}
    if len(pins) < 2 or len(groups) > 1 or any(not boxes for name, boxes in pins):
        opens.append(f"{net.getName()} ({len(pins)} pins, {len(groups)} groups)")

    # We hold every wire to the layer's minimum spacing from the block's obstructions,
    # because the router lets a wire touch an obstruction that covers the pin it lands on.
    for layer_rects in shapes:
        for layer, rect in layer_rects:
            spacing = tech.getDB().getTech().findLayer(layer).getSpacing()
            closest = min((gap(rect, other) for other in obstructions.get(layer, [])), default=None)
            if closest is not None and closest < spacing:
                crowded.append(f"{net.getName()} {layer} {closest / dbu:.3f} um")
                break

print(f"figure nets {nets}")
print(f"figure wire_shapes {wires}")
print(f"figure open_nets {len(opens)}")
for item in opens:
    print(f"problem open {item}")
print(f"figure nets_near_obstruction {len(crowded)}")
for item in crowded[:10]:
    print(f"problem near_obstruction {item}")

# Supply straps and their feeds
# Rectangles of one pin that overlap are a single strap (the LEF repeats each strap's ends).
straps = {}
for name in ("VDD", "VSS"):
    rects = []
    for mterm in macro.getMaster().getMTerms():
        if mterm.getName() != name:
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal1":
                    rects.append(placed(box))
    parent = list(range(len(rects)))
    for first in range(len(rects)):
        for second in range(first + 1, len(rects)):
            if touch(rects[first], rects[second]):
                parent[find(parent, first)] = find(parent, second)
    merged = {}
    for index, rect in enumerate(rects):
        merged.setdefault(find(parent, index), []).append(rect)
    straps[name] = sorted(merged.values(), key=lambda group: min(rect[0] for rect in group))

feeds = {}
rows = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    feeds[name] = []
    rows[name] = []
    if net is None:
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                if via.getBottomLayer().getName() == "TopMetal1" and via.getTopLayer().getName() == "TopMetal2":
                    feeds[name].append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
            elif sbox.getTechLayer().getName() == "TopMetal2":
                rows[name].append(((sbox.yMin() + sbox.yMax()) / 2 - origin_y) / dbu)

height = macro.getMaster().getHeight() / dbu
for name, first in (("VDD", 50.0), ("VSS", 150.0)):
    expected = []
    row = first
    while row < height:
        expected.append(row)
        row += 200.0
    found = sorted(round(row, 3) for row in rows[name])
    print(f"figure {name}_rows {len(found)}")
    print(f"figure {name}_rows_um {' '.join(f'{row:g}' for row in found)}")
    if found != expected:
        print(f"problem rows {name} straps at {found}, expected {expected}")

for name, other in (("VDD", "VSS"), ("VSS", "VDD")):
    unfed = []
    for group in straps[name]:
        own = sum(1 for via in feeds[name] if any(overlap(via, rect) for rect in group))
        foreign = sum(1 for via in feeds[other] if any(overlap(via, rect) for rect in group))
        centre = ((group[0][0] + group[0][2]) / 2 - origin_x) / dbu
        if own == 0:
            unfed.append(f"{centre:.1f}")
        if foreign:
            print(f"problem short {other} via on the {name} strap at x = {centre:.1f} um")
    print(f"figure {name}_straps {len(straps[name])}")
    print(f"figure {name}_feeds {len(feeds[name])}")
    print(f"figure {name}_unfed {len(unfed)}")
    if unfed:
        print(f"problem unfed {name} straps at x = {' '.join(unfed)} um")
    if not straps[name]:
        print(f"problem unfed the block has no {name} strap on TopMetal1")

print("layout check: done")
