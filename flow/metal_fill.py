# usage: klayout -n sg13g2 -zz -r flow/metal_fill.py -rd threads=N -rd input=IN.gds -rd output=OUT.gds
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_layout import GRID, SQUARES_AND_BARS, FillLayout  # noqa: E402

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN = [0, 2]
FILLER = 22
NOFILL = 23
SLIT = 24
TRANS = 26
NO_METAL_FILLER = 160

# squares in two sizes, largest first, between the 1 um of MxFil.a1 and the
# 5 um of MxFil.a2. A square's footprint reaches half the 0.42 um of MxFil.b
# and 5 nm for the grid beyond it. The small Metal1 square is 2.49 um, whose
# footprint just fits between the rails of the fill cells' runs.
# Metal5 takes the large squares only, because both sizes over the whole core
# would take it to about 60 % of the die, the most that M5.k allows.
SIZES = {
    "Metal1": [(4.5, 4.5), (2.49, 2.49)],
    "Metal2": [(4.5, 4.5), (2.5, 2.5)],
    "Metal3": [(4.5, 4.5), (2.5, 2.5)],
    "Metal4": [(4.5, 4.5), (2.5, 2.5)],
    "Metal5": [(4.5, 4.5)],
}
HALF_SPACE = 0.215

# Within NEAR of the front end, half a window, Metal2 and Metal3 take
# squares and bars, which fill the channels between the wires. The windows
# that take in the front end lose up to half their area to its abstract and
# need nearly all the room that is left (R31), while the same pattern over
# the whole die would take Metal3 past the 60 % of M3.k.
NEAR = 400.0
DENSE = ["Metal2", "Metal3"]
METAL_CLEARANCE = 0.42
TRANS_CLEARANCE = 1.0

chip = FillLayout(input)
dbu = chip.dbu
scaled = chip.scaled

# the core, and for Metal2 the pad ring too
# Outside the core the pad cells' wide metal already reaches the windows'
# minimum on most layers, and the kit's own fill covers the pad ring. The pad
# cells leave much of Metal2 free, which the kit's sparse pattern fills only
# in part. Metal3 goes into the pad ring only within NEAR of the front end,
# because in the whole pad ring it took Metal3 to 57.99 % of the die (R31).
core = chip.core()
print(f"metal fill: core {core.to_dtype(dbu)}")
near = pya.Region(chip.frontend().enlarged(scaled(NEAR), scaled(NEAR)))
frames = {name: pya.Region(core) for name in METALS}
frames["Metal2"] = chip.seal_inside()
frames["Metal3"] = pya.Region(core) + (chip.seal_inside() & near)

# free area of each layer, on tiles in parallel
# Flattening and sizing the rows' Metal1 and Metal2 takes minutes on one
# thread. Each tile sees its neighbours' shapes within its border.
for name, number in METALS.items():
    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = int(threads)
    tiles.tile_size(400, 400)
    tiles.tile_border(2 * TRANS_CLEARANCE, 2 * TRANS_CLEARANCE)
    tiles.frame = frames[name].bbox().to_dtype(dbu)
    for datatype in DRAWN + [FILLER, NOFILL, SLIT]:
        tiles.input(f"metal_{datatype}", chip.shapes(number, datatype))
    tiles.input("trans", chip.shapes(TRANS, 0))
    tiles.input("no_metal_filler", chip.shapes(NO_METAL_FILLER, 0))
    tiles.var("frame", frames[name])
    tiles.var("metal_clearance", scaled(METAL_CLEARANCE - HALF_SPACE + GRID))
    tiles.var("trans_clearance", scaled(TRANS_CLEARANCE - HALF_SPACE + GRID))
    area = pya.Region()
    tiles.output("area", area)
    tiles.queue("""
        var metal = (metal_0 + metal_2 + metal_22).sized(metal_clearance, metal_clearance, 5);
        var blocked = metal + metal_23 + metal_24 + trans.sized(trans_clearance, trans_clearance, 5) + no_metal_filler;
        _output(area, (frame & _tile) - blocked)
    """)
    tiles.execute(f"{name} fill area")
    area.merge()

    filler = [(chip.layer(number, FILLER), 0.0)]
    parts = [(area - near if name in DENSE else area, SIZES[name])]
    if name in DENSE:
        parts.append((area & near, SQUARES_AND_BARS))
    for part, sizes in parts:
        counts, _ = chip.place(part, f"{name.lower()}_fill", sizes, HALF_SPACE, filler)
        filled = sum(count * width * height for count, (width, height) in zip(counts, sizes))
        print(f"metal fill: {name} {' + '.join(str(count) for count in counts)} shapes, {filled:.0f} um2")

chip.write(output)
