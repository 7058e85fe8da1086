#!/usr/bin/env python3
"""Compares two GDS files of ttp layer by layer, to show that a release changes metal and vias only."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LAYER_PROPERTIES = Path(PDK_ROOT) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Layers that a metal-only release may change
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                "TopMetal1": 126, "TopMetal2": 134}
VIA_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
# Drawing, label, pin, filler, nofill and text
METAL_DATATYPES = (0, 1, 2, 22, 23, 25)

# Every other datatype on a metal layer (slit, res, OPC and the rest) is treated as a base layer,
# so a change there fails and has to be looked at before the masks are ordered.
METAL_PAIRS = {(number, datatype) for number in [*METAL_LAYERS.values(), *VIA_LAYERS.values()]
               for datatype in METAL_DATATYPES}

SHOWN = 5
# XOR tile edge, um
TILE_UM = 200


class CompareError(Exception):
    pass


def layer_names(path):
    """Layer and datatype to name, such as (1, 0) to Activ.drawing, from the kit's layer properties."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"layer properties {path}: {error}")
    names = {}
    for node in tree.getroot().iter("properties"):
        name, source = node.findtext("name"), node.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise CompareError(f"layer properties {path}: no layer names")
    return names


def load(path, role):
    if not path.is_file():
        raise CompareError(f"{role} GDS {path} not found")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{role} GDS {path} unreadable: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops[:SHOWN]) or "none"
        raise CompareError(f"{role} GDS {path} has {len(tops)} top cells ({names}), not one")
    top = tops[0]
    if top.bbox().empty():
        raise CompareError(f"{role} GDS {path}: top cell {top.name} is empty")
    return layout, top


def is_metal(pair):
    return pair in METAL_PAIRS


# Geometry

def flat_texts(layout, top, index):
    texts = db.Texts(top.begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def differences(base_shapes, new_shapes, dbu, threads):
    """Merged polygons only in new and only in base, from an XOR done in tiles on several threads."""
    processor = db.TilingProcessor()
    processor.input("base", base_shapes)
    processor.input("new", new_shapes)
    processor.dbu = dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    only_new, only_base = db.Region(), db.Region()
    processor.output("only_new", only_new)
    processor.output("only_base", only_base)
    processor.queue("_output(only_new, new - base); _output(only_base, base - new)")
    processor.execute("XOR")

    # The results are cut at the tile borders, so they are merged again to count whole polygons.
    return [0 if region.is_empty() else region.merged().count() for region in (only_new, only_base)]


def compare_layer(base, new, info, threads):
    """Flat shape counts, and merged polygons plus texts found only in new and only in base."""
    shapes, polygons, texts = [], [], []
    for layout, top in (base, new):
        # A layer that one file lacks is added to it empty.
        index = layout.layer(info)
        shapes.append(top.begin_shapes_rec(index))
        polygons.append(db.Region(top.begin_shapes_rec(index)).count())
        texts.append(flat_texts(layout, top, index))
    base_texts, new_texts = texts

    only_new, only_base = 0, 0
    if any(polygons):
        only_new, only_base = differences(*shapes, base[0].dbu, threads)
    only_new += sum((new_texts - base_texts).values())
    only_base += sum((base_texts - new_texts).values())
    return polygons[0] + sum(base_texts.values()), polygons[1] + sum(new_texts.values()), only_new, only_base


# Cell instances

def cells_with_base_layers(layout):
    base_indexes = [index for index in layout.layer_indexes()
                    if not is_metal((layout.get_info(index).layer, layout.get_info(index).datatype))]
    carrying = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(child in carrying for child in cell.each_child_cell()) \
                or any(not cell.shapes(index).is_empty() for index in base_indexes):
            carrying.add(cell_index)
    return carrying


def instance_key(layout, instance):
    transform = instance.cplx_trans
    key = (layout.cell(instance.cell_index).name, transform.disp.x, transform.disp.y,
           transform.angle, transform.is_mirror(), transform.mag)
    if instance.is_regular_array():
        key += (instance.a.x, instance.a.y, instance.na, instance.b.x, instance.b.y, instance.nb)
    return key


def top_instances(layout, top):
    """Instances of cells that carry base layers, and a count of the rest (vias and routing)."""
    carrying = cells_with_base_layers(layout)
    placed, routing = collections.Counter(), 0
    for instance in top.each_inst():
        if instance.cell_index in carrying:
            placed[instance_key(layout, instance)] += 1
        else:
            routing += instance.size()
    return placed, routing


def compare_instances(base_placed, new_placed):
    added = new_placed - base_placed
    removed = base_placed - new_placed
    added_by_cell, removed_by_cell = collections.Counter(), collections.Counter()
    for key, count in added.items():
        added_by_cell[key[0]] += count
    for key, count in removed.items():
        removed_by_cell[key[0]] += count

    # An instance of a cell that is gone from one place and found at another counts as moved.
    moved = sum(min(count, added_by_cell[name]) for name, count in removed_by_cell.items())
    return sum(added.values()) - moved, sum(removed.values()) - moved, moved, added, removed


def describe(key):
    name, x, y, angle, mirror = key[:5]
    text = f"{name} at ({x}, {y}) r{angle:g}{' mirrored' if mirror else ''}"
    return text + (" (array)" if len(key) > 6 else "")


# Report

def table(rows):
    header = ("Layer", "L/D", "Class", "Base shapes", "New shapes", "Equal", "Only new", "Only base", "Time s")
    lines = [f"{header[0]:<20} {header[1]:>7}  {header[2]:<5} {header[3]:>12} {header[4]:>12} "
             f"{header[5]:<5} {header[6]:>9} {header[7]:>9} {header[8]:>7}"]
    for row in rows:
        equal = "error" if row["error"] else ("yes" if row["equal"] else "NO")
        lines.append(f"{row['name']:<20} {row['pair']:>7}  {row['class']:<5} {row['base']:>12} {row['new']:>12} "
                     f"{equal:<5} {row['only_new']:>9} {row['only_base']:>9} {row['seconds']:>7.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, type=Path, help="GDS of the new release")
    parser.add_argument("--base", required=True, type=Path, help="GDS of the release whose base layers are kept")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    report_path = args.out / "masks.txt"
    start = time.time()

    try:
        names = layer_names(LAYER_PROPERTIES)
        base = load(args.base, "base")
        new = load(args.new, "new")
        if base[0].dbu != new[0].dbu:
            raise CompareError(f"database units differ: base {base[0].dbu} um, new {new[0].dbu} um")
        if base[1].name != new[1].name:
            raise CompareError(f"top cells differ: base {base[1].name}, new {new[1].name}")
    except CompareError as error:
        lines = [f"MASKS FAIL: {error}"]
        print(lines[0])
        report_path.write_text("\n".join(lines) + "\n")
        return 1
    print(f"read both files in {time.time() - start:.1f} s")

    # Layers
    pairs = set()
    for layout, _ in (base, new):
        pairs |= {(info.layer, info.datatype) for info in layout.layer_infos()}
    rows = []
    for pair in sorted(pairs):
        row = {"name": names.get(pair, "unnamed"), "pair": f"{pair[0]}/{pair[1]}",
               "class": "metal" if is_metal(pair) else "base", "error": None}
        layer_start = time.time()
        try:
            row["base"], row["new"], row["only_new"], row["only_base"] = \
                compare_layer(base, new, db.LayerInfo(*pair), args.threads)
            row["equal"] = row["only_new"] == 0 and row["only_base"] == 0
        except RuntimeError as error:
            row.update(base="-", new="-", only_new="-", only_base="-", equal=False, error=str(error))
        row["seconds"] = time.time() - layer_start
        rows.append(row)
        state = "error" if row["error"] else ("equal" if row["equal"] else "differs")
        print(f"{row['name']} ({row['pair']}): {state}, {row['seconds']:.1f} s", flush=True)

    # Instances
    instance_start = time.time()
    base_placed, base_routing = top_instances(*base)
    new_placed, new_routing = top_instances(*new)
    added, removed, moved, added_keys, removed_keys = compare_instances(base_placed, new_placed)
    print(f"instances compared in {time.time() - instance_start:.1f} s")

    failures = []
    for row in rows:
        if row["error"]:
            failures.append(f"MASKS FAIL: layer {row['name']} ({row['pair']}) could not be compared: {row['error']}")
        elif row["class"] == "base" and not row["equal"]:
            failures.append(f"MASKS FAIL: base layer {row['name']} ({row['pair']}) differs")
    if added or removed or moved:
        failures.append(f"MASKS FAIL: cell instances in {base[1].name} differ "
                        f"({added} added, {removed} removed, {moved} moved)")
    changed = [row for row in rows if row["class"] == "metal" and not row["equal"] and not row["error"]]

    report = [f"Mask comparison of {args.new} (new) with {args.base} (base), top cell {base[1].name}", "",
              "Shapes are flat counts of polygons and texts. Only new and only base count the merged",
              "polygons of the XOR plus the texts found in one file alone.", ""]
    report += table(rows)
    report += ["", f"Instances in {base[1].name} of cells that carry base layers",
               f"  base {sum(base_placed.values())}, new {sum(new_placed.values())}, "
               f"added {added}, removed {removed}, moved {moved}",
               f"Instances of via and routing cells: base {base_routing}, new {new_routing}"]
    for title, keys in (("Only in new", added_keys), ("Only in base", removed_keys)):
        if keys:
            report += [f"  {title}:"] + [f"    {describe(key)}" for key in sorted(keys)[:SHOWN]]
            if len(keys) > SHOWN:
                report.append(f"    and {len(keys) - SHOWN} more")
    report.append("")

    if failures:
        report += failures
    else:
        report.append("MASKS PASS")
        report.append("Metal and via layers changed, for the mask order:" if changed
                      else "No metal or via layer changed.")
        for row in changed:
            report.append(f"  {row['name']} ({row['pair']}): {row['base']} shapes in base, {row['new']} in new, "
                          f"{row['only_new']} only in new, {row['only_base']} only in base")
    report.append(f"Run time {time.time() - start:.0f} s")

    report_path.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
