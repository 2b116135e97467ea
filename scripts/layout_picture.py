# -----------------------------------------------------------------------------
# layout_picture.py : small PNG of a placed or routed DEF
# -----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd png=X.png
#         -rd lefs="a.lef b.lef" [-rd width=800] [-rd levels=1] [-rd routing=0]
import os

import klayout.db as db
import klayout.lay as lay

names = {name: value for name, value in globals().items() if isinstance(value, str)}
lefs = [os.path.expandvars(path) for path in names.get("lefs", "").split()]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_routing_blockages = False

# A placed picture of a routed database leaves the signal wires out and keeps
# the supply grid
if names.get("routing", "1") == "0":
    options.lefdef_config.produce_routing = False
    options.lefdef_config.produce_special_routing = True

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(names["def"], options, True)

# A routed DEF is drawn to one level only, so that fill cells don't hide the wires
if "levels" in names:
    view.max_hier_levels = int(names["levels"])
else:
    view.max_hier()
view.zoom_fit()

width = int(names.get("width", "800"))
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(names["png"], width, height)
