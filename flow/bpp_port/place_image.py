import os

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(kit, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in os.environ["PORT_VT"].replace("VT", "").split()]

view = pya.LayoutView()
view.load_layout("build/port/place/3_place.def", options, 0)
layout = view.cellview(0).layout()
top = layout.top_cell()

# each placed cell becomes a box: flops, clock gates, taps and the rest apart
kinds = {name: layout.layer(number, 0, name) for number, name in ((100, "flops"), (101, "gates"), (102, "taps"), (103, "logic"))}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    kind = "flops" if name.startswith(("SDFH", "DFF")) else "gates" if name.startswith("ICG") else "taps" if name.startswith("TAP") else "logic"
    top.shapes(kinds[kind]).insert(instance.bbox())
top.clear_insts()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.clear_layers()
for source, color, dither in (("logic 103/0", 0xb5c7de, 0), ("flops 100/0", 0x2e5c8a, 0), ("gates 101/0", 0xc0392b, 0),
                              ("taps 102/0", 0x999999, 0), ("M5 20/0", 0xd9a441, 0), ("M5.PIN 20/2", 0xd9a441, 0),
                              ("M3.PIN 16/2", 0x1e8449, 0), ("REGIONS 32/0", 0xc0392b, 1)):
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = dither
    layer.width = 2 if dither else 1
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PORT_IMAGE"], 1200, 720)
