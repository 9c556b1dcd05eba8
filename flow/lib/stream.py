# Streams a routed DEF to GDS with KLayout, filling in the layouts of cells, SRAMs and partitions.
# Run as: klayout -zz -r stream.py -rd tech=LYT -rd def_file=DEF -rd out=GDS -rd lefs="..." -rd gds="..."
import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The technology's LEF paths count from the DEF's folder. LEFs that lie beside the DEF, such as
# a partition's own abstract, are not read with it.
def_folder = os.path.dirname(os.path.realpath(def_file))
options.lefdef_config.lef_files = [os.path.relpath(path, def_folder) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), options.lefdef_config.map_file)

layout = pya.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"stream: expected one top cell, found {[cell.name for cell in top_cells]}")
top = top_cells[0]

# cells drawn from their abstracts are emptied; vias stay as the DEF gave them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Each layout replaces the cells of its names, so a cell found in two files (a partition's
# cells and the kit's) is not drawn twice.
layouts = pya.LoadLayoutOptions()
layouts.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in reversed(gds.split()):
    layout.read(path, layouts)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(layout.cell(top.name))

empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and not cell.name.startswith(("RM_IHPSG13_1P_BITKIT", "RM_IHPSG13_2P_BITKIT"))]
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout, such as {empty[:5]}")
result.write(out)
print(f"stream: wrote {out} with {result.cells()} cells")
