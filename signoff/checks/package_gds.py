#!/usr/bin/env python3
# ------------------------------------------------------------------
# package_gds.py
# Hand-off GDS read back against the kit
# ------------------------------------------------------------------

# package_gds.py --kit KLAYOUT_DIR --top CELL FILE.gds

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The kit gives its SRAM macros a LEF, a Liberty and no GDS, so the merge
# leaves them as references to cells that the file does not define. The
# integrator's merge puts in the memory compiler's layout by these names.
# Every other cell without layout fails.
NO_LAYOUT = {
    "fakeram_256x64": "the kit's SRAM macro, which has no layout in the kit",
    "fakeram7_64x21": "the kit's SRAM macro, which has no layout in the kit",
}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Kit layers
# ------------------------------------------------------------------

# The layer properties give every drawn layer, and the technology's
# LEF/DEF layer map adds the ones the router writes (die area, pins).
def kit_layers(kit):
    layers = set()
    try:
        properties = ElementTree.parse(f"{kit}/asap7.lyp")
        technology = ElementTree.parse(f"{kit}/asap7.lyt")
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer map in {kit}: {error}")
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source", ""))
        if source:
            layers.add((int(source[1]), int(source[2])))
    for layer_map in technology.iter("layer-map"):
        for layer, datatype in re.findall(r"'[^':;]+:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            layers.add((int(layer), int(datatype)))
    if not layers:
        raise CheckError(f"the kit's layer map in {kit} defines no layer")
    return layers


# ------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------

def check(path, top_name, layers):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    misses = []

    tops = [cell.name for cell in layout.top_cells()]
    print(f"{path}: top cells {', '.join(tops) or 'none'}, {layout.cells()} cells")
    if tops != [top_name]:
        misses.append(f"the top cells are {', '.join(tops) or 'none'}, the package's is {top_name} alone")
    top = layout.cell(top_name)
    if top is None:
        return misses

    # Undefined cells, and defined cells with nothing in them or below
    placed = [layout.cell(index) for index in sorted(top.called_cells())]
    allowed, bare = [], []
    for cell in placed:
        if cell.is_ghost_cell():
            state = "referenced, not defined"
        elif cell.bbox().empty():
            state = "defined empty"
        else:
            continue
        if cell.name in NO_LAYOUT:
            allowed.append(f"{cell.name} ({state}: {NO_LAYOUT[cell.name]})")
        else:
            bare.append(f"{cell.name} ({state})")
    print(f"{path}: {len(placed)} cells placed under {top_name}, "
          f"{len(placed) - len(allowed) - len(bare)} with layout")
    for entry in allowed:
        print(f"PACKAGE GDS NOTE: no layout, allowed by name: {entry}")
    if bare:
        misses.append(f"{len(bare)} placed cells have no layout: {', '.join(bare[:10])}")

    used = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    foreign = sorted(used - layers)
    print(f"{path}: {len(used)} layers drawn, "
          f"{' '.join(f'{layer}/{datatype}' for layer, datatype in sorted(used))}")
    if foreign:
        misses.append("layers that the kit does not define: "
                      + " ".join(f"{layer}/{datatype}" for layer, datatype in foreign))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("gds")
    options = parser.parse_args()
    try:
        misses = check(options.gds, options.top, kit_layers(options.kit))
    except CheckError as error:
        misses = [str(error)]
    for miss in misses:
        print(f"PACKAGE GDS FAIL: {options.gds}: {miss}")
    if misses:
        return 1
    print(f"PACKAGE GDS PASS: {options.gds}: one top cell {options.top}, every placed cell with layout "
          f"or named as the kit's SRAM, kit layers only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
