# usage: klayout -n sg13g2 -zz -r flow/metal_fill.py -rd threads=N -rd input=IN.gds -rd output=OUT.gds
import pya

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

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def scaled(value):
    return round(value / dbu)


def layer(number, datatype):
    return top.begin_shapes_rec(layout.layer(number, datatype))

# the core only
# Outside it the pad cells' wide metal already reaches the windows' minimum,
# and this denser pattern could take a window near the pads past the 75 % of
# M1Fil.k to M4Fil.k, so the kit's own fill covers the pad ring.
core = pya.Box()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("RM_") or name == "coax_frontend" or (
            name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner"))):
        core += instance.bbox()
if core.empty():
    raise SystemExit("no core cells in " + input)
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
        tiles.input(f"metal_{datatype}", layer(number, datatype))
    tiles.input("trans", layer(TRANS, 0))
    tiles.input("no_metal_filler", layer(NO_METAL_FILLER, 0))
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

    filler = layout.layer(number, FILLER)
    counts = []
    for side in SQUARES[name]:
        pattern = layout.create_cell(f"{name.lower()}_fill_{round(side * 1000)}")
        pitch = side + 2 * HALF_SPACE
        pattern.shapes(filler).insert(pya.Box(scaled(HALF_SPACE), scaled(HALF_SPACE),
                                             scaled(HALF_SPACE + side), scaled(HALF_SPACE + side)))
        parts = pya.Region()
        unfilled = pya.Region()
        top.fill_region(area, pattern.cell_index(), pya.Box(0, 0, scaled(pitch), scaled(pitch)), None,
                        parts, pya.Vector(), unfilled)
        counts.append(sum(max(1, instance.na) * max(1, instance.nb) for instance in top.each_inst()
                          if instance.cell_index == pattern.cell_index()))
        if counts[-1] == 0:
            layout.delete_cell(pattern.cell_index())
        area = parts + unfilled
    filled = sum(count * side ** 2 for count, side in zip(counts, SQUARES[name]))
    print(f"metal fill: {name} {' + '.join(str(count) for count in counts)} squares, {filled:.0f} um2")

layout.write(output)
