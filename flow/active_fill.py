# usage: klayout -n sg13g2 -zz -r flow/active_fill.py -rd input=IN.gds -rd output=OUT.gds
import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
PITCH = 5.0
# the cells leave Activ at 27.8% and GatPoly at 9.2% (R06), so each tile has
# an Activ square under a GatPoly square that encloses it by the 0.18 um of
# GFil.j, and the GatPoly squares stand 0.84 um apart against the 0.8 um of
# GFil.c
ACTIV_SQUARE = (0.18, 0.18, 3.98, 3.98)
GATPOLY_SQUARE = (0.0, 0.0, 4.16, 4.16)
# the kit's AFil.c, AFil.d, GFil.d and GFil.e clearances, rounded up
CLEARANCE = 1.5

# the macros are drawn only as their abstracts, so the kit's metal fill must
# keep off the layers that their own layouts hold (their LEF obstructions)
NO_FILL = {
    "coax_frontend": [(160, 0)],
    "RM_IHPSG13_2P_512x32_c2_bm_bist": [(8, 23), (10, 23), (30, 23), (50, 23)],
}

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

seal = pya.Region()
outlines = pya.Region()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if "sealring" in cell.name.lower():
        seal_layer = layout.find_layer(*EDGE_SEAL)
        seal.insert(cell.begin_shapes_rec(seal_layer), instance.cplx_trans)
    else:
        outlines.insert(instance.bbox())
    for marker in NO_FILL.get(cell.name, []):
        top.shapes(layout.layer(*marker)).insert(instance.bbox())
if seal.is_empty():
    raise SystemExit("no seal ring in " + input)

inside = seal.merged().holes()
area = inside.sized(-round(CLEARANCE / dbu)) - outlines.merged().sized(round(CLEARANCE / dbu))

def box(corners):
    return pya.Box(*[round(value / dbu) for value in corners])


pattern = layout.create_cell("activ_poly_fill")
pattern.shapes(layout.layer(*ACTIV_FILL)).insert(box(ACTIV_SQUARE))
pattern.shapes(layout.layer(*GATPOLY_FILL)).insert(box(GATPOLY_SQUARE))
step = round(PITCH / dbu)
top.fill_region(area, pattern.cell_index(), pya.Box(0, 0, step, step), None)

count = sum(max(1, instance.na) * max(1, instance.nb) for instance in top.each_inst()
            if instance.cell_index == pattern.cell_index())
print(f"activ and poly fill: {count} tiles at a {PITCH} um pitch")
layout.write(output)
