import os

import pya

layout_view = pya.LayoutView()
layout_view.load_layout(gds, 0)
layout_view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp"))
layout_view.max_hier()
layout_view.zoom_fit()

# The die is about four times taller than wide, so the picture follows its aspect.
box = layout_view.active_cellview().cell.dbbox()
height = int(globals().get("height", 1600))
width = int(round(height * box.width() / box.height()))
layout_view.save_image(png, width, height)
print(f"picture: {png}, {width} x {height} px")
