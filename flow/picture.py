import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEF views for a DEF: technology first, then the cells and the macros
options = db.LoadLayoutOptions()
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for name in sorted(os.listdir(os.path.join(platform, "lef"))):
    if name.startswith(("asap7sc7p5t_28_", "fakeram")):
        lefs.append(os.path.join(platform, "lef", name))
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()

# Supply mesh, threshold implants and M1 hidden, so that the signal routing
# on M2 to M7 and the macros show
hidden = ("M8", "M9", "V8", "M1", "V1", "LVT", "RVT", "SLVT")
for layer in view.each_layer():
    if layer.source_name.startswith(hidden):
        layer.visible = False
view.zoom_fit()
view.save_image(picture, 1200, 880)
