# ============================================================================
# gds_image.py : layout picture of a final GDS
# ============================================================================

import pya

# Metal layers of the ASAP7 layer map from M3 up; M1 and M2 would hide
# everything below them
metals = {30: "#2ca02c", 40: "#d62728", 50: "#9467bd", 60: "#8c564b",
          70: "#e377c2", 80: "#7f7f7f", 90: "#bcbd22"}

# Optional settings, given with -rd: the highest metal drawn (max_metal=6
# leaves out the top's M7 to M9 supply straps), and the hierarchy levels
# drawn (levels=1 shows each lane as its outline, with the top's own wires
# in the channels and strips)
top_layer = int(globals().get("max_metal", 9)) * 10
levels = int(globals().get("levels", 0))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#000000")
index = view.load_layout(gds_file, True)
layout = view.cellview(index).layout()
if levels > 0:
    view.min_hier_levels = 0
    view.max_hier_levels = levels
else:
    view.max_hier()

for info in list(layout.layer_infos()):
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    color = metals.get(info.layer)
    node.visible = color is not None and info.datatype == 0 and info.layer <= top_layer
    if color is not None:
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

# The picture has the die's own aspect: the view's box after zoom_fit is
# square, which left the top's 5:1 die in a band across a square picture.
box = view.cellview(index).cell.dbbox()
view.zoom_box(box)
width = int(image_width)
height = max(1, int(width * box.height() / box.width()))
view.save_image(image_file, width, height)
