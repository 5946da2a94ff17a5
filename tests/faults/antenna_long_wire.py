# deliberate test bug: two inverter inputs on 300 um Metal2 wires, one undriven, one driven only through Metal3
import os
import sys

import klayout.db as db

output = sys.argv[1] if len(sys.argv) > 1 else "build/faults/antenna_long_wire.gds"
library = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds")

layout = db.Layout()
layout.read(library)
inverter = layout.cell("sg13g2_inv_1")
for cell in [cell for cell in layout.each_cell() if cell.cell_index() != inverter.cell_index()]:
    cell.delete()
top = layout.create_cell("antenna_fault")

metal1_via = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
metal2_via = layout.layer(29, 0)
metal3 = layout.layer(30, 0)


def rectangle(layer, left, bottom, right, upper):
    top.shapes(layer).insert(db.DBox(left, bottom, right, upper))


def cut(layer, x, y):
    rectangle(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


# pin A lies at (0.48, 1.68) and pin Y at (0.97, 1.69) inside the cell
for x, y in [(0, 0), (0, 20), (310, 20)]:
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(x, y))))

# undriven input
cut(metal1_via, 0.48, 1.685)
rectangle(metal2, 0.38, 1.435, 300.38, 1.935)

# input whose driver joins only on Metal3, which the kit's deck counts as a diode
cut(metal1_via, 0.48, 21.685)
rectangle(metal2, 0.38, 21.435, 300.38, 21.935)
cut(metal2_via, 300.0, 21.685)
rectangle(metal3, 299.8, 21.435, 311.17, 21.935)
cut(metal2_via, 310.97, 21.685)
rectangle(metal2, 310.77, 21.435, 311.17, 21.935)
cut(metal1_via, 310.97, 21.685)

os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
layout.write(output)
