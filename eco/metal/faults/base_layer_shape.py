# deliberate test bug: one Activ rectangle more in the metal-only change's sealed
# and filled GDS, a change below Metal1 that a metal-only change may not make
# usage: klayout -b -r eco/metal/faults/base_layer_shape.py [-rd final=6_final.gds]
import pya

path = globals().get("final", "build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/6_final.gds")
layout = pya.Layout()
layout.read(path)
top = layout.top_cell()
activ = layout.layer(1, 0)
# 2 by 2 um in the core, 1,500 um from the die's lower left corner
x = int(round(1500.0 / layout.dbu))
top.shapes(activ).insert(pya.Box(x, x, x + int(round(2.0 / layout.dbu)), x + int(round(2.0 / layout.dbu))))
layout.write(path)
print("base layer fault: Activ rectangle at (1500, 1500) um written into %s" % path)
