# usage: klayout -n sg13g2 -zz -r flow/metal_fill.py -rd threads=N -rd input=IN.gds -rd output=OUT.gds
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_layout import FillLayout  # noqa: E402

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWN = [0, 2]
FILLER = 22
NOFILL = 23
SLIT = 24
TRANS = 26
NO_METAL_FILLER = 160

# squares in two sizes, largest first, between the 1 um of MxFil.a1 and the
# 5 um of MxFil.a2. A square's footprint reaches half the 0.42 um of MxFil.b
# beyond it, so footprints that do not overlap keep every two squares legal.
# Metal5 takes the large squares only, because both sizes over the whole core
# would take it to about 60 % of the die, the most that M5.k allows.
SQUARES = {"Metal1": [4.5, 2.5], "Metal2": [4.5, 2.5], "Metal3": [4.5, 2.5], "Metal4": [4.5, 2.5], "Metal5": [4.5]}
HALF_SPACE = 0.21
METAL_CLEARANCE = 0.42
TRANS_CLEARANCE = 1.0

chip = FillLayout(input)
dbu = chip.dbu
scaled = chip.scaled

# the core only
# Outside it the pad cells' wide metal already reaches the windows' minimum,
# and this denser pattern could take a window near the pads past the 75 % of
# M1Fil.k to M4Fil.k, so the kit's own fill covers the pad ring.
core = chip.core()
print(f"metal fill: core {core.to_dtype(dbu)}")

core_region = pya.Region(core)

# free area of each layer, on tiles in parallel
# Flattening and sizing the rows' Metal1 and Metal2 takes minutes on one
# thread. Each tile sees its neighbours' shapes within its border.
for name, number in METALS.items():
    tiles = pya.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = int(threads)
    tiles.tile_size(400, 400)
    tiles.tile_border(2 * TRANS_CLEARANCE, 2 * TRANS_CLEARANCE)
    tiles.frame = core.to_dtype(dbu)
    for datatype in DRAWN + [FILLER, NOFILL, SLIT]:
        tiles.input(f"metal_{datatype}", chip.shapes(number, datatype))
    tiles.input("trans", chip.shapes(TRANS, 0))
    tiles.input("no_metal_filler", chip.shapes(NO_METAL_FILLER, 0))
    tiles.var("core", core_region)
    tiles.var("metal_clearance", scaled(METAL_CLEARANCE - HALF_SPACE))
    tiles.var("trans_clearance", scaled(TRANS_CLEARANCE - HALF_SPACE))
    area = pya.Region()
    tiles.output("area", area)
    tiles.queue("""
        var metal = (metal_0 + metal_2 + metal_22).sized(metal_clearance, metal_clearance, 5);
        var blocked = metal + metal_23 + metal_24 + trans.sized(trans_clearance, trans_clearance, 5) + no_metal_filler;
        _output(area, (core & _tile) - blocked)
    """)
    tiles.execute(f"{name} fill area")
    area.merge()

    sizes = [(side, side) for side in SQUARES[name]]
    counts, area = chip.place(area, f"{name.lower()}_fill", sizes, HALF_SPACE, [(chip.layer(number, FILLER), 0.0)])
    filled = sum(count * side ** 2 for count, side in zip(counts, SQUARES[name]))
    print(f"metal fill: {name} {' + '.join(str(count) for count in counts)} squares, {filled:.0f} um2")

chip.write(output)
