import os
import re
import sys
import pya

platform = os.environ["PLATFORM"]
top_name = "riom_tpu"

# LEF AND DEF
# The technology file names its LEF files relative to the DEF's folder, so
# they are given here with absolute paths to keep every via.
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["MACRO_LEF"]]
lefdef.map_file = platform + "/sg13g2.map"

layout = pya.Layout()
layout.read(os.environ["FINAL_DEF"], options)
top_index = layout.cell(top_name).cell_index()

# CELL AND MACRO LAYOUTS
# The LEF abstracts are cleared and replaced by the kit's own layouts. Vias
# that the DEF read made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in [os.environ["CELL_GDS"], os.environ["MACRO_GDS"]]:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# CHECKS
# The macro's own layout holds a few empty placeholder cells of its bit
# cell kit.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = []
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        errors.append("cell %s has no layout" % cell.name)
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append("cell %s is not placed" % cell.name)

# The chip draws TopMetal2, so the block's own shapes never use it.
top_metal2 = result.find_layer(134, 0)
if top_metal2 is not None:
    for cell in result.each_cell():
        if cell.name == top_name or cell.name.startswith("VIA_"):
            if not cell.shapes(top_metal2).is_empty():
                errors.append("%s draws TopMetal2" % cell.name)

if errors:
    print("\n".join(errors))
    sys.exit(1)

result.write(os.environ["FINAL_GDS"])
print("wrote %s, %d cells" % (os.environ["FINAL_GDS"], result.cells()))
