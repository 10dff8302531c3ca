#!/usr/bin/env python3
# Bad input for the strict antenna check
"""Write a GDS with one inverter whose input carries a 500 um Metal2 wire.

Generated input, not a design file: run with $PYTHON_EXE (KLayout's Python
module) as  antenna_long_wire.py OUT.gds . The wire gives a Metal2 ratio of
about 620 on the inverter's gate, against the kit's limit of 200, and the
net has no diode, so the strict antenna check must report it.
"""
import os
import sys

import klayout.db as db

out = sys.argv[1]
kit_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

# Read the kit's inverter
layout = db.Layout()
layout.read(kit_gds)
layout.dbu = 0.001
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit("antenna_long_wire: sg13g2_inv_1 not found in the kit's GDS")

# Place it under a new top cell
top = layout.create_cell("antenna_long_wire")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))

# Add a via on pin A and a long Metal2 wire from it
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
top.shapes(metal1).insert(db.DBox(0.31, 1.52, 0.625, 1.85))
top.shapes(via1).insert(db.DBox(0.37, 1.59, 0.56, 1.78))
top.shapes(metal2).insert(db.DBox(0.30, 1.535, 500.30, 1.835))

# Keep only the top cell's tree
for cell_index in list(layout.each_top_cell()):
    if cell_index != top.cell_index():
        layout.delete_cell_rec(cell_index)
layout.write(out)
print(f"antenna_long_wire: wrote {out}")
