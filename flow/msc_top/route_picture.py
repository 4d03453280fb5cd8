# ============================================================================
# route_picture.py  Routed top layout picture from its GDS
# ============================================================================

import os

import pya

# Run as: klayout -zz -rd gds=FILE -rd image=FILE [-rd zoom=FILE] -r route_picture.py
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
# cells' own shapes do not hide the routing. Each layer is drawn solid in
# a colour of its own, the higher ones on top, since at 800 pixels the
# kit's hatched fills turn every layer into the same pale green. The
# partitions' outlines (the boundary layer 235) stay as frames.
colours = {20: 0x9e9e9e, 30: 0x42a5f5, 40: 0x66bb6a, 50: 0xffa726, 60: 0xef5350, 70: 0x7e57c2}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    layer = properties.source_layer
    shown = properties.source_datatype == 0 and (layer in colours or layer == 235)
    properties.visible = shown
    if layer in colours:
        properties.fill_color = colours[layer]
        properties.frame_color = colours[layer]
        properties.dither_pattern = 0
        properties.width = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()

layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
height_px = int(width_px * box.height() / box.width())
view.zoom_fit()
view.save_image(image_file, width_px, height_px)
print(f"picture {image_file} {width_px} x {height_px}")

# Optional close-up (-rd zoom=FILE): a 40 by 27 um window at the die's
# centre, where the single wires can be told apart.
zoom_file = globals().get("zoom", "")
if zoom_file:
    centre = box.center()
    view.zoom_box(pya.DBox(centre.x - 20, centre.y - 13.5, centre.x + 20, centre.y + 13.5))
    view.save_image(zoom_file, width_px, int(width_px * 27 / 40))
    print(f"picture {zoom_file} {width_px} x {int(width_px * 27 / 40)}")
