#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_layers_test.py
# Small GDS pairs for the layer comparison
# ------------------------------------------------------------------

# gds_layers_test.py KIND DIR writes DIR/a.gds and DIR/b.gds, top cell
# test_top. KIND is one of the names in PAIRS.

import os
import sys

import klayout.db as db

# ASAP7 layers, as the kit's layer properties number them
GATE     = (7, 0)
ACTIVE   = (11, 0)
M1       = (19, 0)
M2       = (20, 0)
M2_LABEL = (20, 2)
V1       = (21, 0)
M3       = (30, 0)
BOUNDARY = (100, 0)
UNNAMED  = (5, 0)

PAIRS = ("same", "metal", "moved", "macro", "base", "unnamed")

CELL_WIDTH  = 864
CELL_HEIGHT = 1080


# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

# Each cell gathers its shapes and instances first, so revision B can
# write them in the opposite order.
class Builder:
    def __init__(self, layout, name):
        self.layout = layout
        self.cell = layout.create_cell(name)
        self.items = []

    def box(self, layer, left, bottom, right, top):
        self.items.append(("shape", layer, db.Box(left, bottom, right, top)))

    def shape(self, layer, shape):
        self.items.append(("shape", layer, shape))

    def place(self, child, trans, columns=1, rows=1):
        if columns * rows > 1:
            array = db.CellInstArray(child.cell_index(), trans, db.Vector(CELL_WIDTH, 0),
                                     db.Vector(0, CELL_HEIGHT), columns, rows)
        else:
            array = db.CellInstArray(child.cell_index(), trans)
        self.items.append(("instance", None, array))

    def write(self, reverse):
        for kind, layer, item in reversed(self.items) if reverse else self.items:
            if kind == "shape":
                self.cell.shapes(self.layout.layer(*layer)).insert(item)
            else:
                self.cell.insert(item)
        return self.cell


def build(revision):
    reverse = revision == "same"
    layout = db.Layout()
    layout.dbu = 0.00025

    # standard cell
    inverter = Builder(layout, "INVx1_TEST")
    inverter.box(BOUNDARY, 0, 0, CELL_WIDTH, CELL_HEIGHT)
    inverter.box(ACTIVE, 72, 216, 792, 432)
    inverter.box(ACTIVE, 72, 648, 792, 864)
    gate_right = 504 if revision == "base" else 468
    inverter.box(GATE, 396, 0, gate_right, CELL_HEIGHT)
    inverter.box(M1, 288, 144, 360, 936)
    inverter = inverter.write(reverse)

    # via
    via = Builder(layout, "VIA12_TEST")
    via.box(M1, -36, -36, 36, 36)
    via.box(V1, -36, -36, 36, 36)
    via.box(M2, -36, -36, 36, 36)
    via = via.write(reverse)

    # macro shell without layout
    macro = layout.create_cell("fakeram_test")

    # block
    block = Builder(layout, "test_block")
    macro_y = 5400 if revision == "macro" else 5184
    block.place(macro, db.Trans(db.Vector(0, macro_y)))
    moved_x = CELL_WIDTH if revision == "moved" else 0
    block.place(inverter, db.Trans(db.Vector(moved_x, 0)))
    block.place(inverter, db.Trans(db.Trans.M0, db.Vector(CELL_WIDTH, 2 * CELL_HEIGHT)))
    block.place(inverter, db.Trans(db.Vector(0, 3 * CELL_HEIGHT)), columns=3)
    block.place(via, db.Trans(db.Vector(324, 540)))
    block.place(via, db.Trans(db.Vector(2052, 540)))
    wire = [db.Point(324, 540), db.Point(2052, 540), db.Point(2052, 1620)]
    if reverse:
        wire.reverse()
    block.shape(M2, db.Path(wire, 72))
    via_x = 3600 if revision == "metal" else 3456
    block.box(V1, via_x, 540, via_x + 72, 612)
    block = block.write(reverse)

    # top
    top = Builder(layout, "test_top")
    top.place(block, db.Trans(db.Vector(0, 0)))
    top.place(block, db.Trans(db.Trans.M0, db.Vector(0, 20000)))
    top.shape(M3, db.Path([db.Point(0, 10000), db.Point(8000, 10000)], 96))
    top.shape(M2_LABEL, db.Text("out", db.Trans(db.Vector(8000, 10000))))
    strap_y = 12160 if revision == "metal" else 12000
    strap = db.Box(0, strap_y, 8000, strap_y + 72)
    top.shape(M2, db.Polygon(strap) if reverse else strap)
    if revision == "unnamed":
        top.box(UNNAMED, 0, 0, 100, 100)
    top.write(reverse)
    return layout


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in PAIRS:
        sys.exit(f"usage: gds_layers_test.py {{{'|'.join(PAIRS)}}} DIR")
    kind, folder = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)
    build("a").write(os.path.join(folder, "a.gds"))
    build(kind).write(os.path.join(folder, "b.gds"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
