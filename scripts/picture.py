# ----------------------------------------------------------------------------
# picture.py : draw a placed or routed level as PNG
# ----------------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(
    os.path.join(platform, "lef", name)
    for name in os.listdir(os.path.join(platform, "lef"))
    if name.startswith("asap7sc7p5t_28_") and name.endswith("_1x_220121a.lef")
)
lefs += [os.path.abspath(lef) for lef in os.environ.get("EXTRA_LEFS", "").split()]

options = db.LoadLayoutOptions()

options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

# The partitions' views name a foreign cell, whose GDS is not read here
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["DESIGN_DEF"], options, True)
view.max_hier()

# Outlines, cells and the signal metals; the power straps would hide the rest
shown = ("OUTLINE", "M1", "M2", "M3", "M4", "M5", "M6", "M7")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = any(name in properties.source for name in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ["PICTURE_PNG"], width, height)
