# usage: klayout -zz -r scripts/layout_picture.py -rd input=GDS -rd output=PNG [-rd size=PIXELS]
#        [-rd marks=FILE] [-rd margin=UM]
# With marks, a file of lines "name master x0 y0 x1 y1" in um, the picture
# shows the region that holds the middle 90% of those boxes on each axis, and
# draws each box in solid white.
import os

import pya

size = int(globals().get("size", 1100))
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

view = pya.LayoutView()
view.load_layout(input, True)
view.load_layer_props(properties)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# marked cells on a layer of their own, drawn over the layout
if globals().get("marks"):
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    layer = layout.layer(pya.LayerInfo(1000, 0, "marks"))
    boxes = []
    with open(marks) as file:
        for line in file:
            fields = line.split()
            boxes.append(pya.DBox(*[float(value) for value in fields[2:6]]))
    for box in boxes:
        top.shapes(layer).insert(box)
    xs = sorted(box.center().x for box in boxes)
    ys = sorted(box.center().y for box in boxes)
    cut = len(boxes) // 20
    region = pya.DBox(xs[cut], ys[cut], xs[-1 - cut], ys[-1 - cut])
    node = pya.LayerPropertiesNode()
    node.source = "1000/0@1"
    node.frame_color = 0xFFFFFF
    node.fill_color = 0xFFFFFF
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
    view.zoom_box(region.enlarged(float(globals().get("margin", 20))))

view.save_image(output, size, size)
