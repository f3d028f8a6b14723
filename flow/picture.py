import os
import sys

import klayout.lay as lay

build = sys.argv[1]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(os.path.join(build, "6_final.gds"), True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# routing above the M2 rails and the cell outlines only, since the rails and the cells' own shapes
# cover everything at this size
colors = {(30, 0): 0x2060c0, (40, 0): 0xc03030, (50, 0): 0x30a040, (60, 0): 0xe08000, (70, 0): 0x8040b0, (235, 0): 0x404040}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    key = (node.source_layer, node.source_datatype)
    node.visible = key in colors
    if key in colors:
        node.fill_color = colors[key]
        node.frame_color = colors[key]
        node.dither_pattern = 0 if key != (235, 0) else 1
    layers.next()

view.save_image(os.path.join(build, "aralia_foht.png"), 700, 840)
