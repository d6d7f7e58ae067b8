import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP_METAL2 = 134
TOP_VIA2 = 133


def fail(message):
    print("FAIL  " + message)
    sys.exit(1)


# LAYER NAMES
# Names come from the kit's layer properties where they can be read. They
# only label the report, so the check runs without them.
def kit_layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = {}
    try:
        for entry in ElementTree.parse(path).getroot().iter("properties"):
            name = entry.findtext("name")
            source = (entry.findtext("source") or "").split("@")[0]
            if name and "/" in source:
                layer, datatype = source.split("/")
                names[(int(layer), int(datatype))] = name
    except (OSError, ElementTree.ParseError, ValueError):
        pass
    return names


if len(sys.argv) != 3:
    fail("usage: check_gds.py GDS TOPCELL")
gds_path, top_name = sys.argv[1], sys.argv[2]

# LAYOUT
layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail("cannot read %s: %s" % (gds_path, error))
if not layout.has_cell(top_name):
    fail("%s has no cell %s" % (gds_path, top_name))
top = layout.cell(top_name)

# FLAT SHAPE COUNTS
# Each cell's own shapes are weighted by the number of times that it is
# placed under the top cell, which equals a count of the flattened top
# cell without building it.
placements = {top.cell_index(): 1}
for index in layout.each_cell_top_down():
    cell = layout.cell(index)
    for instance in cell.each_inst():
        child = instance.cell_index
        placements[child] = placements.get(child, 0) + placements.get(index, 0) * instance.size()

counts = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    total = 0
    for index, times in placements.items():
        total += layout.cell(index).shapes(layer_index).size() * times
    if total:
        counts[(info.layer, info.datatype)] = total

if not counts:
    fail("%s holds no shapes" % top_name)

names = kit_layer_names()
print("      %-10s %-22s %12s" % ("layer", "name", "shapes"))
for key in sorted(counts):
    print("      %-10s %-22s %12d" % ("%d/%d" % key, names.get(key, ""), counts[key]))

# TOPMETAL2
# TopVia2 is checked with TopMetal2, because it only lands on TopMetal2.
drawn = [key for key in sorted(counts) if key[0] in (TOP_METAL2, TOP_VIA2)]
if drawn:
    print("FAIL  %s draws TopMetal2 or TopVia2" % top_name)
    for key in drawn:
        print("        %d/%d %s: %d shapes" % (key[0], key[1], names.get(key, ""), counts[key]))
    sys.exit(1)
print("PASS  %s, flattened, holds no shape on layers %d (TopMetal2) and %d (TopVia2) in %d layers of %s" %
      (top_name, TOP_METAL2, TOP_VIA2, len(counts), os.path.basename(gds_path)))
