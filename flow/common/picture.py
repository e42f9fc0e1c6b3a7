# ============================================================================
# picture.py : layout picture of a saved DEF
# ============================================================================
# KLayout draws the picture: cell outlines, the straps on the upper layers
# and the pins. PICTURE_LAYERS names the layers to show.

import os

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

shown = os.environ.get("PICTURE_LAYERS", "OUTLINE M3.PIN M5.PIN M5 M6").split()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    properties.visible = any(properties.source.startswith(item + " ") or name == item for item in shown)
    layer.next()

box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
width = int(os.environ.get("PICTURE_WIDTH", "500"))
view.save_image(os.environ["PICTURE_PNG"], width, int(width * box.height() / box.width()))
