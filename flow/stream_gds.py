# GDS of a routed DEF, with the kit's cell and SRAM layouts merged in
import re
import sys

import pya

platform = f"{flow_home}/platforms/ihp-sg13g2"

# LEFs are named here, since the technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(f"{platform}/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell abstracts give way to the layouts; the vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# Only the top's tree is written
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

# The SRAM layouts hold a few empty placeholder cells by design.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top.name and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

# Nothing may be drawn on TopMetal2 (134/0) or its via (133/0)
for layer, datatype in ((134, 0), (133, 0)):
    index = result.find_layer(layer, datatype)
    if index is not None and not result.top_cell().begin_shapes_rec(index).at_end():
        print(f"stream: shapes on layer {layer}/{datatype}")
        errors += 1

# Zero dates, so that two builds of one layout give the same file
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
result.write(gds, save_options)
print(f"stream: {gds}, {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
