# Writes two small layouts for the strict antenna check
# (scripts/antenna_strict.sh), into the folder given as ANTENNA_CASES:
#   long_wire.gds:  an inverter whose input carries a Metal2 wire of about
#                   300 times its gate area, with no diode. It must fail.
#   with_diode.gds: the same wire with an sg13g2_antennanp joined to it on
#                   Metal1 and Metal2 beside the gate. It must pass.
# Run with: klayout -zz -r tests/cases/antenna_cases.py
# The kit's cell GDS is read at run time; nothing of it is copied here.
import os

import klayout.db as db

out = os.environ["ANTENNA_CASES"]
cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)


def um(value):
    return int(round(value * 1000))


def case(name, with_diode):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(cells)
    top = layout.create_cell("antenna_case")
    metal1 = layout.layer(*METAL1)
    via1 = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)
    top.insert(db.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.Trans(0, 0)))
    # The input pin's Metal1 (0.31 to 0.625, 1.52 to 1.85 in the cell's
    # abstract) takes a via to a Metal2 wire 0.3 um wide and 242 um long:
    # 72.6 um2 against the inverter's 0.2418 um2 of gate.
    top.shapes(via1).insert(db.Box(um(0.37), um(1.59), um(0.56), um(1.78)))
    top.shapes(metal2).insert(db.Box(um(0.315), um(1.535), um(0.615), um(243.5)))
    if with_diode:
        # The diode's pin Metal1 (0.38 to 0.98, 2.08 to 2.68) sits just
        # above the inverter, and a Metal2 jog joins it to the wire.
        diode_y = 3.78
        top.insert(db.CellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.Trans(0, um(diode_y))))
        top.shapes(via1).insert(db.Box(um(0.585), um(diode_y + 2.285), um(0.775), um(diode_y + 2.475)))
        top.shapes(metal2).insert(db.Box(um(0.315), um(diode_y + 2.23), um(0.83), um(diode_y + 2.53)))
    # Only the case's own cell and the two cells that it places are kept.
    for index in [i for i in layout.each_top_cell() if i != top.cell_index()]:
        layout.prune_cell(index, -1)
    layout.write(os.path.join(out, name), db.SaveLayoutOptions())


case("long_wire.gds", False)
case("with_diode.gds", True)
