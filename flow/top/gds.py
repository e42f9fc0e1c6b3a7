# ============================================================================
# gds.py : top level GDS from the routed DEF and block layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

design = os.environ["GDS_TOP"]
black_boxes = os.environ.get("GDS_BLACK_BOXES", "").split()

technology = db.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
options.lefdef_config.read_lef_with_def = False
# The reader takes relative LEF paths from the DEF's folder. A LEF that it
# does not find becomes an empty macro, and a mirrored tile was then placed
# a tile's height too low, which sign-off reported as tiles out of place.

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in the DEF")
missing_lefs = [path for path in options.lefdef_config.lef_files if not os.path.isfile(path)]
if missing_lefs:
    sys.exit("gds: no LEF file " + " ".join(missing_lefs))

# ----------------------------------------------------------------------------
# Cells emptied of their LEF views
# ----------------------------------------------------------------------------
# The LEF views are read for their sizes, which place mirrored tiles, and
# then cleared. The DEF reader's via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
# The cell libraries fill the empty cells. A block's GDS comes last and
# overwrites the cells that it shares with them, which are the same
# layouts, so no shape is drawn twice.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in os.environ["GDS_FILES"].split():
    layout.read(path, merge)
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ.get("GDS_BLOCKS", "").split():
    layout.read(path, merge)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
missing = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() and cell.name not in black_boxes:
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for " + " ".join(sorted(set(missing))))

# Every instance lies inside the die (DIEAREA of the DEF): a block that
# the reader placed without its size lies partly outside.
units = None
with open(os.environ["GDS_DEF"]) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            break
    else:
        sys.exit("gds: the DEF has no DIEAREA")
if units is None:
    sys.exit("gds: the DEF has no UNITS before its DIEAREA")
die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[-2] / units, numbers[-1] / units)
outside = sorted({inst.cell.name for inst in top.each_inst()
                  if not inst.dbbox().empty() and not inst.dbbox().inside(die.enlarged(0.05, 0.05))})
if outside:
    sys.exit("gds: instances reach outside the die: " + " ".join(outside))

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(os.environ["GDS_OUT"])
print(f"gds: {design} written to {os.environ['GDS_OUT']}, "
      f"{top.child_instances()} instances, black boxes: {' '.join(black_boxes) or 'none'}")
