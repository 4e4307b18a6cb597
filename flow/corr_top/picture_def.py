import os

import pya

# An unrouted top has no GDS, so its DEF is drawn over the LEF views.
options = pya.LoadLayoutOptions()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
options.lefdef_config.lef_files = [
    os.path.join(platform, "sg13g2_tech.lef"),
    os.path.join(platform, "sg13g2_stdcell.lef"),
    os.path.join(srams, "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(srams, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    part_lef,
]
options.lefdef_config.read_lef_with_def = False

layout_view = pya.LayoutView()
layout_view.load_layout(def_file, options, 0)
layout_view.set_config("text-visible", "false")
layout_view.max_hier()
layout_view.zoom_fit()
layout_view.save_image(png, 180, 700)
print(f"picture: {png}")
