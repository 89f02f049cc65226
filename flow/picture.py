# ==============================================================================
# picture.py : PNG of a placed DEF, rendered by KLayout
# ==============================================================================
# klayout -zz -r flow/picture.py -rd layout=X.def -rd lefs=A.lef,B.lef -rd png=X.png [-rd width=800]

import os

import klayout.db as db
import klayout.lay as lay

# LEF paths would otherwise count from the DEF's folder
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split(",")]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_blockages = False
options.lefdef_config.produce_obstructions = False

view = lay.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
# The README's picture is half the width of the run pictures
width = int(globals().get("width", 1600))
view.save_image(png, width, width * 41 // 80)
print(f"picture: {png}")
