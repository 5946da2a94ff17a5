#!/usr/bin/env python3
"""Write the front end's abstract layout, views/coax_frontend.gds.

The front end is a black box: its layout holds only what its LEF holds as
pins, on the metal's drawing, pin and text purposes, and its outline on the
kit's boundary layer, as the kit's SRAM abstracts do. No device is drawn.
Run with a Python that has the klayout module, after write_frontend_lef.py.
"""

import sys
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).parent))
from write_frontend_lef import SIZE, floorplan  # noqa: E402

# the kit's stream numbers (layer, purpose): drawing 0, pin 2, text 25
METAL = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
         "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, TEXT = 0, 2, 25
BOUNDARY = (189, 4)


def layout():
    ly = kdb.Layout()
    ly.dbu = 0.001
    cell = ly.create_cell("coax_frontend")
    cell.shapes(ly.layer(*BOUNDARY)).insert(kdb.DBox(0.0, 0.0, SIZE, SIZE))
    for name, (_direction, _use, shapes) in floorplan().items():
        for layer, (x0, y0, x1, y1) in shapes:
            box = kdb.DBox(x0, y0, x1, y1)
            number = METAL[layer]
            cell.shapes(ly.layer(number, DRAWING)).insert(box)
            cell.shapes(ly.layer(number, PIN)).insert(box)
            cell.shapes(ly.layer(number, TEXT)).insert(kdb.DText(name, box.center().x, box.center().y))
    return ly


def main():
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).with_name("coax_frontend.gds")
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout().write(str(target), options)


if __name__ == "__main__":
    main()
