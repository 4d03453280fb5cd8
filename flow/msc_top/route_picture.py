# ============================================================================
# route_picture.py  Routed top layout picture from its GDS
# ============================================================================

import os

import pya

# Run as: klayout -zz -rd gds=FILE -rd image=FILE -r route_picture.py
gds_file = gds  # noqa: F821 (set by klayout -rd)
image_file = image  # noqa: F821
width_px = 800
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Signal layers M2 to M7 only, so the supply straps on M8 and M9 and the
# cells' own shapes do not hide the routing.
shown = {20, 30, 40, 50, 60, 70, 235}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(image_file, width_px, height_px)
print(f"picture {image_file} {width_px} x {height_px}")
