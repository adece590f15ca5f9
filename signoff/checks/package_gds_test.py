#!/usr/bin/env python3
# ------------------------------------------------------------------
# package_gds_test.py
# Small GDS files for the package GDS read-back
# ------------------------------------------------------------------

# package_gds_test.py CASE OUT.gds [SOURCE.gds]

import sys

import klayout.db as db

M1        = (19, 0)
V1        = (21, 0)
UNDEFINED = (255, 0)


def box(layout, cell, layer, x, y):
    cell.shapes(layout.layer(*layer)).insert(db.Box(x, y, x + 100, y + 100))


def place(cell, child, x):
    cell.insert(db.CellInstArray(child.cell_index(), db.Trans(x, 0)))


# A top cell that places one cell with layout, and the case's change
def small(case):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("test_top")
    child = layout.create_cell("test_cell")
    box(layout, child, M1, 0, 0)
    box(layout, child, V1, 20, 20)
    place(top, child, 0)
    box(layout, top, M1, 500, 0)

    if case == "sram":
        sram = layout.create_cell("fakeram_256x64")
        sram.ghost_cell = True
        place(top, sram, 1000)
    elif case == "extra_layer":
        box(layout, child, UNDEFINED, 0, 200)
    elif case == "missing_cell":
        missing = layout.create_cell("test_missing")
        missing.ghost_cell = True
        place(top, missing, 1000)
    elif case == "empty_cell":
        place(top, layout.create_cell("test_empty"), 1000)
    elif case == "two_tops":
        other = layout.create_cell("test_other")
        box(layout, other, M1, 0, 0)
    elif case != "good":
        raise SystemExit(f"unknown case {case}")
    return layout


# A copy of a real GDS with one box on a layer that the kit does not define
def extra_layer_copy(source):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    box(layout, top, UNDEFINED, 0, 0)
    return layout


def main():
    case, out = sys.argv[1], sys.argv[2]
    layout = extra_layer_copy(sys.argv[3]) if len(sys.argv) > 3 else small(case)
    layout.write(out)
    print(f"wrote {out} ({case})")


if __name__ == "__main__":
    main()
