# ============================================================================
# gds.py : routed DEF merged with the cells' GDS
# ============================================================================
# KLayout reads the DEF with the platform's layer map and leaves every
# standard cell as an empty cell of its name, which the cells' own GDS then
# fills. A cell left without a layout stops the merge.

import os
import sys

import klayout.db as db

technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(os.environ["GDS_TOP"])
if top is None:
    sys.exit("gds: the DEF holds no cell " + os.environ["GDS_TOP"])

for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

# Library cells that the design does not use
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty()]
if empty:
    sys.exit("gds: no layout for " + " ".join(sorted(empty)[:20]))

# No time stamps, so that the same layout gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["GDS_OUT"], save)
print("gds: %s, %d cells, %d instances in %s" % (os.environ["GDS_OUT"], layout.cells() - 1,
                                                top.child_instances(), top.name))
