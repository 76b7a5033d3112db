# Small layout picture for the run records: klayout -zz -r flow/layout_png.py -rd layout=X.def -rd png=X.png
import glob
import os

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
srams = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + sorted(glob.glob(f"{srams}/*.lef"))
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, "")
view.load_layer_props(f"{platform}/sg13g2.lyp")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png, 900, 600)
