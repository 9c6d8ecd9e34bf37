import os
import sys

import pya

# usage: klayout -zz -r flow/gds.py -rd source_def=... -rd out=... -rd top=... -rd lefs="..." -rd gds="..." -rd lyt=...
layer_file = lyt
tech = pya.Technology()
tech.load(layer_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
# placement blockages guide the placer only and are no layout
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(source_def, options)
top_index = layout.cell(top).cell_index()

# cells from the def are outlines only, their layout comes from the libraries
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# every cell but the srams, whose kit ships no layout, must have shapes
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
for name in empty:
    print("empty cell:", name)
for name in orphans:
    print("orphan cell:", name)
if empty or orphans:
    sys.exit(1)

# no time stamps, so that two builds of one commit write the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print("wrote", out)
