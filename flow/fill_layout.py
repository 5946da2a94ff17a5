import pya

GRID = 0.005
EDGE_SEAL = (39, 0)
FRONTEND = "coax_frontend"

# squares under the 5 um maximum width of the fill rules, then bars down to
# their 1 um minimum, which fit the strips and channels that the squares leave
SQUARES_AND_BARS = [(4.9, 4.9), (4.9, 2.9), (2.9, 4.9), (4.9, 1.9), (1.9, 4.9), (4.9, 1.4), (1.4, 4.9),
                    (4.9, 1.0), (1.0, 4.9), (2.9, 2.9), (2.9, 1.0), (1.0, 2.9), (1.9, 1.9), (1.4, 1.4), (1.0, 1.0)]


def is_standard_cell(name):
    return name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner"))


def is_macro(name):
    return name.startswith("RM_") or name == FRONTEND


class FillLayout:
    def __init__(self, path):
        self.layout = pya.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cell()
        self.dbu = self.layout.dbu

    def scaled(self, value):
        return round(value / self.dbu)

    def layer(self, number, datatype):
        return self.layout.layer(number, datatype)

    def shapes(self, number, datatype):
        index = self.layout.find_layer(number, datatype)
        if index is None:
            return pya.RecursiveShapeIterator()
        return self.top.begin_shapes_rec(index)

    def region(self, number, datatype):
        return pya.Region(self.shapes(number, datatype))

    def cell_name(self, instance):
        return self.layout.cell(instance.cell_index).name

    def seal_inside(self):
        seal = self.region(*EDGE_SEAL)
        if seal.is_empty():
            raise SystemExit("no seal ring in the layout")
        return seal.merged().holes()

    def core(self):
        box = pya.Box()
        for instance in self.top.each_inst():
            name = self.cell_name(instance)
            if is_macro(name) or is_standard_cell(name):
                box += instance.bbox()
        if box.empty():
            raise SystemExit("no core cells in the layout")
        return box

    def frontend(self):
        boxes = [instance.bbox() for instance in self.top.each_inst() if self.cell_name(instance) == FRONTEND]
        if len(boxes) != 1:
            raise SystemExit(f"{len(boxes)} instances of {FRONTEND} in the layout")
        return boxes[0]

    # Each shape's footprint reaches half_space beyond it, so footprints that
    # do not overlap keep every two shapes legal. Sizes go largest first, each
    # into what the ones before left. A free origin in each polygon can put
    # the shapes off the 5 nm grid (R17), so every placed array is moved onto
    # it, and the callers' spaces carry the 5 nm that this can take from a
    # space.
    def place(self, area, name, sizes, half_space, layers, origin=None):
        counts = []
        for width, height in sizes:
            pattern = self.layout.create_cell(f"{name}_{round(width * 1000)}x{round(height * 1000)}")
            for index, inset in layers:
                pattern.shapes(index).insert(pya.DBox(half_space + inset, half_space + inset,
                                                      half_space + width - inset, half_space + height - inset))
            footprint = pya.Box(0, 0, self.scaled(width + 2 * half_space), self.scaled(height + 2 * half_space))
            parts = pya.Region()
            unfilled = pya.Region()
            self.top.fill_region(area, pattern.cell_index(), footprint, origin, parts, pya.Vector(), unfilled)
            grid = self.scaled(GRID)
            count = 0
            for parent in list(pattern.each_parent_inst()):
                instance = parent.child_inst()
                shift = instance.trans.disp
                snapped = pya.Vector(round(shift.x / grid) * grid, round(shift.y / grid) * grid)
                if snapped != shift:
                    instance.transform(pya.Trans(snapped - shift))
                count += max(1, instance.na) * max(1, instance.nb)
            counts.append(count)
            if count == 0:
                self.layout.delete_cell(pattern.cell_index())
            area = parts + unfilled
        return counts, area

    def write(self, path):
        self.layout.write(path)
