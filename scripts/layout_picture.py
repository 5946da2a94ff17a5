# usage: klayout -zz -r scripts/layout_picture.py -rd input=GDS -rd output=PNG [-rd size=PIXELS]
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
view.save_image(output, size, size)
