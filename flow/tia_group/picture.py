"""Draws the routed partition from its GDS into a PNG, with the kit's layer colours."""

import os
import sys

import klayout.lay as lay

gds_file, png_file = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1000)
print(f"picture: wrote {png_file}")
