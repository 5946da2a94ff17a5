# usage: klayout -n sg13g2 -zz -r flow/active_fill.py -rd input=IN.gds -rd output=OUT.gds
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_layout import GRID, SQUARES_AND_BARS, FillLayout, is_standard_cell  # noqa: E402

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)

# each tile is a GatPoly square over an Activ square that it encloses by the
# 0.18 um of GFil.j, in three sizes, largest first. A tile's footprint is its
# GatPoly square grown by half the 0.8 um of GFil.c, so footprints that do not
# overlap keep every two tiles legal. The largest GatPoly square stays under
# the 5 um of GFil.a, and the smallest Activ square above the 1 um of AFil.a1.
GATPOLY_SQUARES = [4.9, 2.4, 1.4]
GATPOLY_ENCLOSURE = 0.18
HALF_SPACE = 0.4

# clearance from the GatPoly square to each drawn layer (GFil.d, GFil.e,
# GFil.f), which also covers the Activ square's AFil.c, AFil.c1, AFil.d and
# AFil.e. Fill stays outside NWell altogether, and 1.5 um from PWell:block
# for AFil.i. Cont is left out, because every contact sits on Activ or
# GatPoly, which keep the same clearance, and the pad cells' millions of
# contacts would take minutes to size.
CLEARANCES = {
    (1, 0): 1.1,
    (1, 2): 1.1,
    (5, 0): 1.1,
    (5, 2): 1.1,
    (7, 21): 1.1,
    (14, 0): 1.1,
    (26, 0): 1.1,
    (28, 0): 1.1,
    (31, 0): 1.1,
    (32, 0): 1.1,
    (44, 0): 1.1,
    (46, 21): 1.5,
    (1, 22): 1.0,
    (5, 22): 0.8,
    (1, 23): 0.0,
    (5, 23): 0.0,
}
SEAL_CLEARANCE = 1.5

# the macros are drawn only as their abstracts, so the fill keeps off their
# outlines, and the kit's metal fill off the layers that their own layouts
# hold (their LEF obstructions)
MACRO_CLEARANCE = 1.5
NO_FILL = {
    "coax_frontend": [(160, 0)],
    "RM_IHPSG13_2P_512x32_c2_bm_bist": [(8, 23), (10, 23), (30, 23), (50, 23)],
}

# Activ alone, in squares and then bars sized to the strips that the tiles
# leave, which is denser than the tiles, since no GatPoly needs room around
# it. Within NOTCH of the front end, where the windows lose up to half their
# area to its abstract, only these go, and the tiles go everywhere else
# first for the GatPoly density. The widths keep to AFil.a and AFil.a1, and
# a footprint reaches half the 0.42 um of AFil.b and 5 nm for the grid beyond
# the shape.
ACTIV_HALF_SPACE = 0.215
NOTCH = 40.0

# clearance from the Activ shape to each drawn layer (AFil.c, AFil.d,
# AFil.e, AFil.i) and to the fill already placed (AFil.b, and GFil.j's
# enclosure as a space, so that no GatPoly tile partly covers it). It stays
# 1.1 um from drawn Activ rather than the 0.42 um of AFil.c1, which keeps the
# 1.1 um of AFil.c from the contacts on it without sizing them, and outside
# NWell like the tiles.
ACTIV_CLEARANCES = {
    (1, 0): 1.1,
    (1, 2): 1.1,
    (5, 0): 1.1,
    (5, 2): 1.1,
    (26, 0): 1.0,
    (31, 0): 1.0,
    (32, 0): 1.0,
    (44, 0): 1.1,
    (46, 21): 1.5,
    (1, 22): 0.42,
    (5, 22): 0.18,
    (1, 23): 0.0,
}

chip = FillLayout(input)
layout = chip.layout
top = chip.top
scaled = chip.scaled


def grown(region, clearance, half_space, margin=0.0):
    # square corners, so that the clearance holds along the diagonals too
    value = max(clearance - half_space + margin, 0)
    return region.sized(scaled(value), scaled(value), 5) if value > 0 else region

# outlines: standard cells and macros by their boxes, the rest by shapes
# The rows are packed with cells and fill cells whose NWell and pSD reach
# their boxes, so the boxes cost no tiles and save flattening every cell. Via
# cells hold metal only and take no part.
boxes = pya.Region()
macros = pya.Region()
shaped = []
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    name = cell.name
    if name in NO_FILL:
        macros.insert(instance.bbox())
        for marker in NO_FILL[name]:
            top.shapes(layout.layer(*marker)).insert(instance.bbox())
    elif name.startswith("VIA"):
        continue
    elif is_standard_cell(name):
        boxes.insert(instance.bbox())
    else:
        shaped.append(instance)

# drawn layers, flattened once for both kinds of fill
drawn = {}
for number, datatype in sorted(set(CLEARANCES) | set(ACTIV_CLEARANCES)):
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    shapes = pya.Region(top.shapes(index))
    for instance in shaped:
        for transformation in instance.cell_inst.each_cplx_trans():
            shapes.insert(layout.cell(instance.cell_index).begin_shapes_rec(index), transformation)
    drawn[(number, datatype)] = shapes.merged()

# footprint region
# The clearances hold for the GatPoly squares, and a footprint reaches
# HALF_SPACE beyond its square, so every clearance shrinks by that much.
blocked = grown(boxes.merged(), max(CLEARANCES.values()), HALF_SPACE)
blocked += grown(macros.merged(), MACRO_CLEARANCE, HALF_SPACE)
for layer, clearance in CLEARANCES.items():
    if layer in drawn:
        blocked += grown(drawn[layer], clearance, HALF_SPACE)

inside = chip.seal_inside()
notch = pya.Region(chip.frontend().enlarged(scaled(NOTCH), scaled(NOTCH)))
area = inside.sized(-scaled(SEAL_CLEARANCE - HALF_SPACE)) - blocked - notch
area.merge()

# tiles, largest first, each size filling what the one before left
# A free origin put tiles off the 5 nm grid (activ_filler_Offgrid, R17), so
# the tiles are placed from a fixed one.
activ_layer = chip.layer(*ACTIV_FILL)
gatpoly_layer = chip.layer(*GATPOLY_FILL)
counts, area = chip.place(area, "activ_poly_fill", [(side, side) for side in GATPOLY_SQUARES], HALF_SPACE,
                          [(gatpoly_layer, 0.0), (activ_layer, GATPOLY_ENCLOSURE)], pya.Point(0, 0))
for count, side in zip(counts, GATPOLY_SQUARES):
    print(f"activ and poly fill: {count} tiles of {side} um GatPoly at a {side + 2 * HALF_SPACE:.1f} um pitch")

activ = sum(count * (side - 2 * GATPOLY_ENCLOSURE) ** 2 for count, side in zip(counts, GATPOLY_SQUARES))
print(f"activ and poly fill: {sum(counts)} tiles, {activ:.0f} um2 of Activ")

# Activ alone, in the room that the tiles left
for layer in [ACTIV_FILL, GATPOLY_FILL]:
    drawn[layer] = chip.region(*layer).merged()
blocked = grown(boxes.merged(), max(CLEARANCES.values()), ACTIV_HALF_SPACE, GRID)
blocked += grown(macros.merged(), MACRO_CLEARANCE, ACTIV_HALF_SPACE, GRID)
for layer, clearance in ACTIV_CLEARANCES.items():
    if layer in drawn:
        blocked += grown(drawn[layer], clearance, ACTIV_HALF_SPACE, GRID)
area = inside.sized(-scaled(SEAL_CLEARANCE - ACTIV_HALF_SPACE + GRID)) - blocked
area.merge()
counts, area = chip.place(area, "activ_fill", SQUARES_AND_BARS, ACTIV_HALF_SPACE, [(activ_layer, 0.0)])
alone = sum(count * width * height for count, (width, height) in zip(counts, SQUARES_AND_BARS))
print(f"activ fill alone: {sum(counts)} squares and bars ({' + '.join(str(count) for count in counts)}), "
      f"{alone:.0f} um2 of Activ")
print(f"activ fill: {activ + alone:.0f} um2 of Activ")
chip.write(output)
