# ============================================================================
# layout_picture.py : PNG of a DEF through KLayout
# ============================================================================
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(platform + "/sg13g2.lyp")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1800, 1400)
if not os.path.getsize(png):
    raise SystemExit(f"layout_picture: {png} is empty")
