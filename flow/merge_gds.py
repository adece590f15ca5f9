# ------------------------------------------------------------------
# merge_gds.py
# Final DEF streamed to GDS with the kit's cells
# ------------------------------------------------------------------

# klayout -zz -r flow/merge_gds.py -rd design=DEF -rd gds=OUT -rd lefs="..."
#   -rd cells="..." -rd tech=LYT -rd allow_empty=REGEX

import re
import sys

import pya

# ------------------------------------------------------------------
# Design from the DEF
# ------------------------------------------------------------------

# The LEF paths are given whole. The technology file's own paths count
# from the DEF's folder, and a wrong one loses the vias with a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# Each cell that the DEF placed is an empty shell until the kit's GDS
# gives it its layout. The cells stay instances of the top cell.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, merge)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    print("merge_gds: no layout for " + ", ".join(sorted(empty)))
    sys.exit(1)

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The DEF's pins come out on the pin datatype alone. They are drawn in
# metal too, so that the top's wires meet the slice's pins in the GDS.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    top.shapes(metal).insert(top.shapes(index))

# ------------------------------------------------------------------
# Stream out
# ------------------------------------------------------------------

# The library and cell dates are written as zero, so the same layout
# always streams to the same bytes and its checksum stays put.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds, save)
print("merge_gds: %s, %d cells" % (gds, len(list(top.called_cells()))))
