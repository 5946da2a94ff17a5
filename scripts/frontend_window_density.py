#!/usr/bin/env python3
# run with the Python that has the klayout module ($PYTHON_EXE)
import argparse
import sys

import klayout.db as db

FRONTEND = "coax_frontend"
WINDOW = 800.0
STEP = 400.0
MINIMUM = 25.0
FRONTEND_DENSITY = 35.0

# drawn, filler and mask datatypes add up, slits subtract, as in the kit's
# density rules (AFil.g2, M1Fil.h to M5Fil.h)
RULES = [
    ("AFil.g2", 1, [0, 20, 22], []),
    ("M1Fil.h", 8, [0, 22], [24]),
    ("M2Fil.h", 10, [0, 22], [24]),
    ("M3Fil.h", 30, [0, 22], [24]),
    ("M4Fil.h", 50, [0, 22], [24]),
    ("M5Fil.h", 67, [0, 22], [24]),
]


class CheckError(Exception):
    pass


def window_starts(low, high):
    count = max(1, 1 + int((high - low - WINDOW) // STEP))
    starts = [low + index * STEP for index in range(count)]
    if high - low > WINDOW + (count - 1) * STEP:
        starts.append(high - WINDOW)
    return starts


def frontend_windows(layout, top):
    die = top.dbbox()
    frontends = [instance.dbbox() for instance in top.each_inst()
                 if layout.cell(instance.cell_index).name == FRONTEND]
    if len(frontends) != 1:
        raise CheckError(f"{len(frontends)} instances of {FRONTEND} in {top.name}")
    frontend = frontends[0]
    windows = []
    for left in window_starts(die.left, die.right):
        for bottom in window_starts(die.bottom, die.top):
            window = db.DBox(left, bottom, left + WINDOW, bottom + WINDOW) & die
            if (window & frontend).area() > 0:
                windows.append(window)
    if not windows:
        raise CheckError("no density window overlaps the front end")
    return frontend, windows


def layer_region(layout, top, number, datatypes):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--frontend-density", type=float, default=FRONTEND_DENSITY,
                        help="density in percent assumed for the front end's own layout")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise CheckError(f"cannot read {arguments.gds}: {error}")
    top = layout.top_cell()
    dbu = layout.dbu
    frontend, windows = frontend_windows(layout, top)
    print(f"front end at {frontend}, die {top.dbbox()}, front end counted at {arguments.frontend_density:.1f} %")
    reach = db.DBox()
    for window in windows:
        reach += window
    reach = db.Region(reach.to_itype(dbu))
    frontend_region = db.Region(frontend.to_itype(dbu))

    failures = 0
    for rule, number, datatypes, slits in RULES:
        shapes = layer_region(layout, top, number, datatypes) & reach
        shapes -= layer_region(layout, top, number, slits)
        shapes -= frontend_region
        if shapes.is_empty():
            raise CheckError(f"{rule}: no shapes on layer {number} around the front end")
        shapes.merge()
        for window in windows:
            window_area = window.area()
            overlap = (window & frontend).area()
            outside = (shapes & db.Region(window.to_itype(dbu))).area() * dbu * dbu
            density = 100.0 * (outside + overlap * arguments.frontend_density / 100.0) / window_area
            needed = 100.0 * (MINIMUM / 100.0 * window_area - outside) / overlap
            verdict = "pass" if density >= MINIMUM else "FAIL"
            failures += verdict == "FAIL"
            print(f"{rule} window ({window.left:.0f}, {window.bottom:.0f}) to ({window.right:.0f}, {window.top:.0f}): "
                  f"front end {100.0 * overlap / window_area:.1f} % of it, "
                  f"rest {100.0 * outside / window_area:.2f} %, with the front end {density:.2f} % "
                  f"(front end needs {max(needed, 0.0):.1f} %): {verdict}")

    if failures:
        print(f"front-end windows: FAIL, {failures} below {MINIMUM:.0f} %")
        return 1
    print(f"front-end windows: PASS, {len(windows)} windows for each of {len(RULES)} rules")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"front-end windows: FAIL, {error}")
        sys.exit(1)
