import re
import sys

import pya

# READ DEF
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split(",")
layout = pya.Layout()
layout.read(in_def, options)

# CELL LAYOUTS
# The DEF gives every cell as an abstract. They are emptied and filled again from the kit's GDS, and the vias that
# KLayout made from the LEF stay.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds.split(","):
    layout.read(name)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# The SRAM's GDS holds a few placeholder cells that are empty on purpose.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {top}")
        errors += 1
vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("ERROR the layout holds no vias, so the LEFs were not read with the DEF")
    errors += 1

stream.write(out_gds)
print(f"wrote {out_gds}: {sum(1 for _ in stream.each_cell())} cells, {vias} via cells, {errors} errors")
sys.exit(1 if errors else 0)
