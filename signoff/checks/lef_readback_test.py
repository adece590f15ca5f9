#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_readback_test.py
# Small block and broken abstracts for the LEF read-back
# ------------------------------------------------------------------

# lef_readback_test.py block --lyt LYT DIR
#   writes DIR/block.def, DIR/block.gds and DIR/blocked.lef, the abstract
#   as the writer leaves it, with every layer blocked over the outline
# lef_readback_test.py break moved-pin|removed-obstruction IN.lef OUT.lef
#   prints the pin moved or the layer of the obstruction removed

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_readback import CheckError, read_layer_map

CELL   = "lef_test_block"
UNITS  = 1000
WIDTH  = 20000
HEIGHT = 10000
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# name, direction, layer, rectangle in nm
SIGNALS = [
    ("clk",      "INPUT",  "M4", (0, 2004, 84, 2028)),
    ("rst_n",    "INPUT",  "M4", (0, 2484, 84, 2508)),
    ("ready",    "OUTPUT", "M4", (0, 2964, 84, 2988)),
    ("data[0]",  "INPUT",  "M5", (4020, 0, 4044, 84)),
    ("data[1]",  "INPUT",  "M5", (4500, 0, 4524, 84)),
    ("valid",    "OUTPUT", "M5", (4980, 0, 5004, 84)),
]

# net, use, stripes on M9
SUPPLIES = [
    ("VDD", "POWER",  [(5000, 1000, 7000, 9000), (15000, 1000, 17000, 9000)]),
    ("VSS", "GROUND", [(10000, 1000, 12000, 9000)]),
]

# Pins move along their edge by two M4 tracks.
MOVE = 96


def microns(value):
    return f"{value / UNITS:g}"


def rect(box):
    return " ".join(microns(value) for value in box)


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

def write_def(path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {CELL} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;",
             f"PINS {len(SIGNALS) + len(SUPPLIES)} ;"]
    for name, direction, layer, (x0, y0, x1, y1) in SIGNALS:
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  f"      + PORT + LAYER {layer} ( {x0 - x} {y0 - y} ) ( {x1 - x} {y1 - y} )",
                  f"      + PLACED ( {x} {y} ) N ;"]
    for name, use, stripes in SUPPLIES:
        x, y = stripes[0][0], stripes[0][1]
        lines.append(f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append("      + PORT")
        for x0, y0, x1, y1 in stripes:
            lines.append(f"        + LAYER M9 ( {x0 - x} {y0 - y} ) ( {x1 - x} {y1 - y} )")
        lines.append(f"        + FIXED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append(f"SPECIALNETS {len(SUPPLIES)} ;")
    for name, use, stripes in SUPPLIES:
        routes = []
        for x0, y0, x1, y1 in stripes:
            middle = (x0 + x1) // 2
            routes.append(f"M9 {x1 - x0} + SHAPE STRIPE ( {middle} {y0} ) ( {middle} {y1} )")
        lines.append(f"    - {name} ( PIN {name} ) + USE {use}")
        lines.append("      + ROUTED " + "\n      NEW ".join(routes) + " ;")
    lines.append("END SPECIALNETS")
    lines.append(f"NETS {len(SIGNALS)} ;")
    for name, *_ in SIGNALS:
        lines.append(f"    - {name} ( PIN {name} ) ;")
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------
# LEF as the writer leaves it
# ------------------------------------------------------------------

def write_blocked_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", f"    DATABASE MICRONS {UNITS} ;", "END UNITS", "",
             f"MACRO {CELL}", f"  FOREIGN {CELL} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {microns(WIDTH)} BY {microns(HEIGHT)} ;"]
    for name, direction, layer, box in SIGNALS:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  {rect(box)} ;", "    END", f"  END {name}"]
    for name, use, stripes in SUPPLIES:
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;"]
        lines += [f"        RECT  {rect(box)} ;" for box in stripes]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in LAYERS:
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {microns(WIDTH)} {microns(HEIGHT)} ;"]
    lines += ["  END", f"END {CELL}", "END LIBRARY"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------
# GDS as the merge writes it
# ------------------------------------------------------------------

def write_gds(path, lyt):
    layers, net_property = read_layer_map(lyt)
    layout = db.Layout()
    layout.dbu = 1.0 / UNITS
    top = layout.create_cell(CELL)

    def index(name):
        return layout.layer(*layers[name])

    top.shapes(index("DIEAREA")).insert(db.Box(0, 0, WIDTH, HEIGHT))
    for name, _, layer, box in SIGNALS:
        shape = db.Box(*box)
        top.shapes(index(layer)).insert(shape)
        top.shapes(index(f"{layer}.PIN")).insert(shape)
        top.shapes(index(f"{layer}.LABEL")).insert(db.Text(name, db.Trans(shape.center())))
    for name, _, stripes in SUPPLIES:
        for box in stripes:
            shape = db.Box(*box)
            top.shapes(index("M9")).insert(shape).set_property(net_property, name)
            top.shapes(index("M9.PIN")).insert(shape).set_property(net_property, name)
        top.shapes(index("M9.LABEL")).insert(db.Text(name, db.Trans(db.Box(*stripes[0]).center())))
    layout.write(path)


# ------------------------------------------------------------------
# Broken abstracts
# ------------------------------------------------------------------

def break_lef(kind, source, target):
    lines = open(source).read().splitlines()
    size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
    width = round(float(size[1]) * UNITS)
    changed = None
    section = pin = layer = None
    for number, line in enumerate(lines):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "PIN":
            section, pin = "pin", fields[1]
        elif fields[0] == "OBS":
            section = "obs"
        elif fields[0] == "USE" and section == "pin" and fields[1] != "SIGNAL":
            section = "supply"
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and kind == "moved-pin" and section == "pin":
            box = [round(float(value) * UNITS) for value in fields[1:5]]
            along_x = 0 < box[0] and box[2] < width
            shift = (MOVE, 0) if along_x else (0, MOVE)
            moved = [box[0] + shift[0], box[1] + shift[1], box[2] + shift[0], box[3] + shift[1]]
            lines[number] = line[:line.index("RECT")] + f"RECT  {rect(moved)} ;"
            changed = pin
        elif fields[0] == "RECT" and kind == "removed-obstruction" and section == "obs" and layer == "M5":
            del lines[number]
            changed = layer
            break
        elif fields[0] == "END" and section == "pin" and changed:
            break
    if changed is None:
        raise CheckError(f"{source} has nothing to break for {kind}")
    with open(target, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(changed)


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    block = modes.add_parser("block")
    block.add_argument("--lyt", required=True)
    block.add_argument("directory")
    broken = modes.add_parser("break")
    broken.add_argument("kind", choices=["moved-pin", "removed-obstruction"])
    broken.add_argument("source")
    broken.add_argument("target")
    args = parser.parse_args()

    try:
        if args.mode == "block":
            os.makedirs(args.directory, exist_ok=True)
            write_def(os.path.join(args.directory, "block.def"))
            write_blocked_lef(os.path.join(args.directory, "blocked.lef"))
            write_gds(os.path.join(args.directory, "block.gds"), args.lyt)
        else:
            break_lef(args.kind, args.source, args.target)
    except (CheckError, OSError, StopIteration) as error:
        print(f"lef_readback_test: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
