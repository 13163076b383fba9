# Layout picture from a DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# Read the DEF with the kit's LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
options.lefdef_config = lefdef

# Draw every layer and save
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
print(f"picture: writing {png_path}")
view.save_image(png_path, 900, 600)
