import os

import pya

view = pya.LayoutView()
view.load_layout("build/port/final/6_final.gds", 0)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.clear_layers()

# the routing layers M2 to M5 alone, solid, the higher ones drawn over the lower
for source, color in (("20/0", 0x9ec5e8), ("30/0", 0x7fbf7f), ("40/0", 0xe8b36b), ("50/0", 0xc0392b)):
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PORT_IMAGE"], 960, 576)
