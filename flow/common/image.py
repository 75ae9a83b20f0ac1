# ============================================================================
# image.py : placement picture from a box list in KLayout
# ============================================================================

import pya

styles = {
    "die":      (1, 0x404040, 0xffffff, 1),
    "blockage": (2, 0xb0b0b0, 0xe8e8e8, 5),
    "cell":     (3, 0x7890c0, 0xa8bce0, 0),
    "tap":      (4, 0x407040, 0x60a060, 0),
    "macro":    (5, 0xa00000, 0xd87070, 0),
    "pin":      (6, 0x006000, 0x00a000, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in styles.items()}
with open(box_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if kind == "die":
            die = box
        if kind == "pin":
            box = box.enlarged(300, 300)
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
slot = view.create_layout(False)
view.cellview(slot).layout().assign(layout)
view.cellview(slot).cell = view.cellview(slot).layout().top_cell()
for kind, (number, frame, fill, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{slot + 1}"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
width = int(image_width)
height = int(width * die.height() / die.width()) + 1
view.resize(width, height)
view.zoom_box(pya.DBox(die.enlarged(2000, 2000)) * layout.dbu)
view.save_image(image_file, width, height)
