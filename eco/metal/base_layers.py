# usage: klayout -b -r eco/metal/base_layers.py -rd start=START.gds -rd final=FINAL.gds [-rd threads=4]
# A metal-only change may differ from its start on Metal1 to Metal5 and Via1
# to Via4 only (every datatype: drawing, pin, fill). Every other layer of the
# two GDS files, below Metal1 and above Metal5, is compared by XOR over the
# whole top cell, hierarchically, and any difference fails.
import sys
import time
import pya

metal_layers = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
                49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5"}

def fail(text):
    print("base layers: FAIL (%s)" % text)
    sys.exit(1)

try:
    start_file = start
    final_file = final
except NameError:
    fail("start and final must be given with -rd")
threads = int(globals().get("threads", "4"))

began = time.time()
layouts = []
for path in (start_file, final_file):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail("cannot read %s: %s" % (path, error))
    if len(layout.top_cells()) != 1:
        fail("%s has %d top cells" % (path, len(layout.top_cells())))
    layouts.append(layout)
start_layout, final_layout = layouts
start_top, final_top = start_layout.top_cell(), final_layout.top_cell()
if start_top.name != final_top.name:
    fail("top cells %s and %s differ" % (start_top.name, final_top.name))
if start_top.bbox() != final_top.bbox():
    fail("outlines %s and %s differ" % (start_top.bbox(), final_top.bbox()))

def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((i, layout.get_info(i)) for i in layout.layer_indexes())}

start_map, final_map = layer_map(start_layout), layer_map(final_layout)
keys = sorted(set(start_map) | set(final_map))
store = pya.DeepShapeStore()
store.threads = threads
compared = 0
skipped = 0
faults = []
changed_masks = []
for key in keys:
    regions = []
    for layout, top, table in ((start_layout, start_top, start_map), (final_layout, final_top, final_map)):
        if key in table:
            regions.append(pya.Region(top.begin_shapes_rec(table[key]), store))
        else:
            regions.append(pya.Region())
    difference = regions[0] ^ regions[1]
    # the routing masks may change; which of them do is reported
    if key[0] in metal_layers:
        skipped += 1
        state = "identical" if difference.is_empty() else "changed over %.3f um2" % (difference.area() * start_layout.dbu ** 2)
        print("note  %s %d/%d %s" % (metal_layers[key[0]], key[0], key[1], state))
        if not difference.is_empty() and metal_layers[key[0]] not in changed_masks:
            changed_masks.append(metal_layers[key[0]])
        continue
    compared += 1
    if not difference.is_empty():
        box = difference.bbox()
        faults.append("layer %d/%d differs over %s um2, first at %s" %
                      (key[0], key[1], "%.3f" % (difference.area() * start_layout.dbu ** 2),
                       "(%.3f, %.3f)" % (box.left * start_layout.dbu, box.bottom * start_layout.dbu)))
        print("FAIL  " + faults[-1])
    else:
        print("ok    layer %d/%d identical" % key)

print("base layers: %d layers compared, %d Metal1 to Metal5 and Via1 to Via4 layers left out, of whose masks %s change, %.0f s" %
      (compared, skipped, ", ".join(changed_masks) if changed_masks else "none", time.time() - began))
if compared == 0:
    fail("no layer compared")
if faults:
    fail("%d layers differ" % len(faults))
print("base layers: PASS")
