# usage: klayout -n sg13g2 -zz -r flow/active_fill.py -rd input=IN.gds -rd output=OUT.gds
import pya

ACTIV_FILL = (1, 22)
EDGE_SEAL = (39, 0)
SQUARE = 3.4
PITCH = 5.0
# the kit's AFil.c and AFil.d clearances, rounded up
CLEARANCE = 1.5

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
if seal.is_empty():
    raise SystemExit("no seal ring in " + input)

inside = seal.merged().holes()
area = inside.sized(-round(CLEARANCE / dbu)) - outlines.merged().sized(round(CLEARANCE / dbu))

pattern = layout.create_cell("activ_fill")
pattern.shapes(layout.layer(*ACTIV_FILL)).insert(pya.Box(0, 0, round(SQUARE / dbu), round(SQUARE / dbu)))
step = round(PITCH / dbu)
top.fill_region(area, pattern.cell_index(), pya.Box(0, 0, step, step), None)

count = sum(max(1, instance.na) * max(1, instance.nb) for instance in top.each_inst()
            if instance.cell_index == pattern.cell_index())
print(f"activ fill: {count} squares of {SQUARE} um at a {PITCH} um pitch")
layout.write(output)
