#!/usr/bin/env python3
# run with the Python that has the klayout module ($PYTHON_EXE)
import argparse
import os
import sys

import klayout.db as db

from frontend_window_density import MINIMUM, CheckError, frontend_windows

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from fill_layout import SQUARES_AND_BARS  # noqa: E402

BAND = 40.0
FILL_DATATYPE = 22

# Each rule's fill may lie only where the kit's rules leave room: a clearance
# from each drawn layer, none on the nofill layers, and a margin from the
# front end's outline, whose own layout is not in the GDS. Activ fill is
# counted without GatPoly over it, which the density rule does not need and
# which would only widen its clearances. Inside PWell:block the fill would
# need nSD:block and SalBlock around it (AFil.j), so that area is left out.
RULES = {
    "AFil.g2": {
        "layer": 1,
        "counted": [0, 20, 22],
        "slits": [],
        "clearances": {(1, 0): 0.42, (5, 0): 1.1, (6, 0): 1.1, (26, 0): 1.0, (32, 0): 1.0},
        "edges": {(31, 0): 1.0, (46, 21): 1.5},
        "inside": [(46, 21)],
        "blocked": [(1, 23)],
        "frontend": 1.5,
        "width": 1.0,
        "space": 0.42,
    },
    "M2Fil.h": {
        "layer": 10,
        "counted": [0, 22],
        "slits": [24],
        "clearances": {(10, 0): 0.42, (10, 2): 0.42, (26, 0): 1.0},
        "edges": {},
        "inside": [],
        "blocked": [(10, 23), (10, 24), (160, 0)],
        "frontend": 0.0,
        "width": 1.0,
        "space": 0.42,
    },
    "M3Fil.h": {
        "layer": 30,
        "counted": [0, 22],
        "slits": [24],
        "clearances": {(30, 0): 0.42, (30, 2): 0.42, (26, 0): 1.0},
        "edges": {},
        "inside": [],
        "blocked": [(30, 23), (30, 24), (160, 0)],
        "frontend": 0.0,
        "width": 1.0,
        "space": 0.42,
    },
}

# The densest pattern is the fill steps' own squares and bars at the rules'
# least space, each size in what the ones before left. The bars fit the
# channels between wires, whose width the routing pitch sets, so other sizes
# can do worse there. Filling every um2 of the room is the bound that no
# pattern passes.


class Chip:
    def __init__(self, path):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.top = self.layout.top_cell()
        self.dbu = self.layout.dbu

    def scaled(self, value):
        return round(value / self.dbu)

    def um2(self, region):
        return region.area() * self.dbu * self.dbu

    def shapes(self, layer, datatype, box):
        region = db.Region()
        index = self.layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(self.top.begin_shapes_rec_touching(index, box))
        return region & db.Region(box)

    def grown(self, region, value):
        region = region.merged()
        return region.sized(self.scaled(value), self.scaled(value), 2) if value > 0 else region


def pattern_area(chip, region, space):
    # each shape's footprint reaches half the space beyond it, so footprints
    # that do not overlap keep every two shapes legal, and footprints within
    # the room grown by as much keep the shapes in the room
    layout = chip.layout
    scratch = layout.create_cell("density_budget_pattern")
    marker = layout.layer(255, 0)
    half = space / 2
    area = region.sized(chip.scaled(half), chip.scaled(half), 2)
    filled = 0.0
    for width, height in SQUARES_AND_BARS:
        pattern = layout.create_cell(f"density_budget_{round(width * 1000)}_{round(height * 1000)}")
        pattern.shapes(marker).insert(db.DBox(half, half, half + width, half + height))
        parts = db.Region()
        unfilled = db.Region()
        footprint = db.DBox(0, 0, width + space, height + space).to_itype(chip.dbu)
        scratch.fill_region(area, pattern.cell_index(), footprint, None, parts, db.Vector(), unfilled)
        count = sum(max(1, instance.na) * max(1, instance.nb) for instance in scratch.each_inst())
        filled += count * width * height
        scratch.clear_insts()
        layout.delete_cell(pattern.cell_index())
        area = parts + unfilled
    layout.delete_cell(scratch.cell_index())
    return filled


def budget(chip, rule, settings, windows, frontend, seal_inside):
    reach = db.DBox()
    for window in windows:
        reach += window
    reach_box = reach.enlarged(10.0, 10.0).to_itype(chip.dbu)
    reach_region = db.Region(reach.to_itype(chip.dbu))
    layer = settings["layer"]
    frontend_region = db.Region(frontend.to_itype(chip.dbu))

    counted = db.Region()
    for datatype in settings["counted"]:
        counted += chip.shapes(layer, datatype, reach_box)
    for datatype in settings["slits"]:
        counted -= chip.shapes(layer, datatype, reach_box)
    counted = (counted - frontend_region).merged()
    fill = chip.shapes(layer, FILL_DATATYPE, reach_box).merged() - frontend_region
    drawn = counted - fill

    # room for fill
    blocked = chip.grown(frontend_region, settings["frontend"])
    for (number, datatype), clearance in settings["clearances"].items():
        blocked += chip.grown(chip.shapes(number, datatype, reach_box), clearance)
    for (number, datatype), clearance in settings["edges"].items():
        shapes = chip.shapes(number, datatype, reach_box).merged()
        blocked += chip.grown(shapes, clearance) - shapes.sized(-chip.scaled(clearance), -chip.scaled(clearance), 2)
    for number, datatype in settings["inside"] + settings["blocked"]:
        blocked += chip.shapes(number, datatype, reach_box)
    room = (seal_inside & reach_region) - blocked
    half_width = chip.scaled(settings["width"] / 2)
    room = room.sized(-half_width, -half_width, 2).sized(half_width, half_width, 2) & room
    room.merge()

    band = db.Region(db.DBox(frontend.left, frontend.bottom - BAND, frontend.right + BAND, frontend.bottom)
                     .to_itype(chip.dbu))
    band += db.Region(db.DBox(frontend.right, frontend.bottom, frontend.right + BAND, frontend.top)
                      .to_itype(chip.dbu))

    rows = []
    for window in windows:
        window_region = db.Region(window.to_itype(chip.dbu))
        window_area = window.area()
        frontend_area = (window & frontend).area()
        window_room = room & window_region
        room_area = chip.um2(window_room)
        band_room = chip.um2(window_room & band)
        drawn_area = chip.um2(drawn & window_region)
        fill_area = chip.um2(fill & window_region)
        pattern = pattern_area(chip, window_room, settings["space"])
        rows.append({
            "rule": rule,
            "window": window,
            "area": window_area,
            "frontend": frontend_area,
            "room": room_area,
            "band": band_room,
            "coverage": 100.0 * pattern / room_area if room_area else 0.0,
            "drawn": drawn_area,
            "best": 100.0 * (drawn_area + pattern) / window_area,
            "best_without_band": 100.0 * (drawn_area + pattern * (1.0 - band_room / room_area if room_area else 0.0))
            / window_area,
            "bound": 100.0 * (drawn_area + room_area) / window_area,
            "now": 100.0 * (drawn_area + fill_area) / window_area,
        })
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="sealed and filled GDS")
    parser.add_argument("--rule", action="append", choices=sorted(RULES), help="rules to budget, all by default")
    arguments = parser.parse_args()

    chip = Chip(arguments.gds)
    frontend, windows = frontend_windows(chip.layout, chip.top)
    seal = chip.shapes(39, 0, chip.top.bbox()).merged()
    if seal.is_empty():
        raise CheckError("no seal ring in " + arguments.gds)
    seal_inside = seal.holes()

    print(f"front end at {frontend}, {len(windows)} windows over it; areas in um2, densities in %")
    print("rule      window (um)          area     front end  room     band    pattern %  drawn    best %  "
          "no band %  bound %  now %")
    short = 0
    for rule in arguments.rule or sorted(RULES):
        for row in budget(chip, rule, RULES[rule], windows, frontend, seal_inside):
            window = row["window"]
            verdict = "reachable" if row["best"] >= MINIMUM else "out of reach"
            short += row["best"] < MINIMUM
            print(f"{rule:9s} ({window.left:4.0f}, {window.bottom:4.0f}) {row['area']:9.0f} {row['frontend']:9.0f} "
                  f"{row['room']:9.0f} {row['band']:7.0f} {row['coverage']:7.2f} {row['drawn']:9.0f} "
                  f"{row['best']:7.2f} {row['best_without_band']:8.2f} {row['bound']:8.2f} {row['now']:6.2f}  {verdict}")
    print(f"density budget: {short} windows out of reach of legal fill outside the front end")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"density budget: FAIL, {error}")
        sys.exit(1)
