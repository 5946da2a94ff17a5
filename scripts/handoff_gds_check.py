# usage: $PYTHON_EXE scripts/handoff_gds_check.py GDS CELL REFERENCE
import sys

import klayout.db as kdb

BOND_PAD = "bondpad_70x70"


def fail(message):
    print(f"handoff check: FAIL gds: {message}")
    sys.exit(1)


def reference_figures(path, cell):
    size = None
    bond_pads = None
    with open(path) as reference:
        for line in reference:
            fields = line.split()
            if fields[:2] == ["design", cell]:
                size = (float(fields[2]), float(fields[3]))
            elif fields[:1] == ["bond_pads"]:
                bond_pads = int(fields[1])
    if size is None:
        fail(f"reference {path} has no size of {cell}")
    return size, bond_pads


def main():
    if len(sys.argv) != 4:
        fail("usage: handoff_gds_check.py GDS CELL REFERENCE")
    path, cell, reference = sys.argv[1:]
    size, bond_pads = reference_figures(reference, cell)

    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read ({error})")

    problems = []
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        problems.append(f"top cells {tops}, expected [{cell}]")
    top = layout.cell(cell)
    if top is None:
        fail(f"{path} has no cell {cell}")

    # the seal ring lies on the die edge, so the outline is the die
    box = top.dbbox()
    drawn = (round(box.width(), 3), round(box.height(), 3))
    if drawn != size:
        problems.append(f"outline {drawn[0]} by {drawn[1]} um, the database has {size[0]} by {size[1]}")

    # bond pads counted through the whole hierarchy
    count = 0
    pad = layout.cell_by_name(BOND_PAD) if layout.has_cell(BOND_PAD) else None
    if pad is not None:
        iterator = top.begin_instances_rec()
        iterator.targets = [pad]
        while not iterator.at_end():
            count += 1
            iterator.next()
    if cell == "mookaite_chip":
        if bond_pads is None:
            fail(f"reference {reference} has no bond pad count")
        if count != bond_pads:
            problems.append(f"{count} bond pads, the database has {bond_pads}")
    elif count != 0:
        problems.append(f"{count} bond pads in a macro's abstract")

    for problem in problems:
        print(f"handoff check: {problem}")
    if problems:
        fail(path)
    print(f"handoff check: PASS gds {path.split('/')[-1]}, top cell {cell}, "
          f"{drawn[0]} by {drawn[1]} um, {count} bond pads")


if __name__ == "__main__":
    main()
