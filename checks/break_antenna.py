"""Writes a GDS that breaks the antenna rule, for the strict antenna check's
bad-input run: the kit's sg13g2_inv_1 with a Metal1 strip of 300 x 0.33 um
on its input, about 100 um2 of metal on a 0.24 um2 gate, and a
sg13g2_antennanp 10 um away that only a Metal2 bridge joins to the net. The
Metal1 is etched before the bridge exists, so the diode does not protect
the gate then; the kit's own deck counts it all the same.

    python3 checks/break_antenna.py CELL_GDS OUT_GDS   (a Python with the klayout module)
"""

import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def main():
    cells, out = sys.argv[1:3]
    kit = db.Layout()
    kit.read(cells)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("bad_antenna")
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(kit.cell("sg13g2_inv_1"))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    diode = layout.create_cell("sg13g2_antennanp")
    diode.copy_tree(kit.cell("sg13g2_antennanp"))
    top.insert(db.CellInstArray(diode.cell_index(), db.Trans(db.Point(int(round(10.0 / layout.dbu)), 0))))
    metal1 = layout.layer(*METAL1)
    via1 = layout.layer(*VIA1)
    metal2 = layout.layer(*METAL2)
    # The inverter's input pin A is Metal1 from (0.31, 1.52) to (0.625, 1.85),
    # the diode's pin A has a strip from (0.38, 1.13) to (0.63, 2.68)
    top.shapes(metal1).insert(db.DBox(-300.0, 1.52, 0.625, 1.85))
    top.shapes(via1).insert(db.DBox(0.38, 1.59, 0.57, 1.78))
    top.shapes(via1).insert(db.DBox(10.41, 1.59, 10.60, 1.78))
    top.shapes(metal2).insert(db.DBox(0.33, 1.54, 10.65, 1.83))
    layout.write(out)


if __name__ == "__main__":
    main()
