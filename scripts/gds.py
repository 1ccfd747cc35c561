# GDS of the final layout: the DEF's wires, vias and pins with the cells' and SRAMs' own layouts.
#
# Run as: klayout -zz -r scripts/gds.py -rd design=DEF -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..." -rd out=GDS

import os
import sys

import pya

# The technology's layer map and reader options, with the LEF files named in full, since the
# technology file would look for them relative to the DEF.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# The DEF reader draws each cell from its LEF abstract. Those abstracts are emptied, and the cells'
# own layouts are read into them by name. The SRAMs share their bit cells, which are written once.
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)
for cell in layout.each_cell():
    if cell.name in placed and not cell.name.startswith("VIA_"):
        cell.clear()

cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for library in cells.split():
    layout.read(library, cell_options)

empty = sorted(name for name in placed if not name.startswith("VIA_") and layout.cell(name).is_empty())
if empty:
    print("cells without a layout: " + " ".join(empty))
    sys.exit(1)

# Only the design's own hierarchy is written, not the cells that the libraries bring besides.
save_options = pya.SaveLayoutOptions()
save_options.select_cell(top.cell_index())
layout.write(out, save_options)
print("wrote %s, top cell %s with %d cells below it" % (out, top.name, len(top.called_cells())))
