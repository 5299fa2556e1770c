import sys

import klayout.db as kdb
import klayout.lay as klay

shapes_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# LAYERS
styles = {
    "die": (0x202020, 0x000000),
    "macro": (0x6a9a3a, 0xc8e6a0),
    "logic": (0x4060a0, 0x4060a0),
    "flop": (0xd08020, 0xd08020),
    "tap": (0x808080, 0x808080),
    "pin": (0xc02020, 0xc02020),
}
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}

die = None
with open(shapes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        box = kdb.DBox(*map(float, numbers))
        if kind == "die":
            die = box
            top.shapes(layers[kind]).insert(kdb.DPath([box.p1, kdb.DPoint(box.left, box.top), box.p2,
                                                       kdb.DPoint(box.right, box.bottom), box.p1], 0.4))
        elif kind == "pin":
            top.shapes(layers[kind]).insert(box.enlarged(0.6, 0.05))
        else:
            top.shapes(layers[kind]).insert(box)

# VIEW
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).set_cell_name("block")
for kind, (frame, fill) in styles.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.enlarged(1.0, 1.0))
height = int(width * (die.height() + 2) / (die.width() + 2))
view.save_image_with_options(image_file, width, height, 0, 0, 0, die.enlarged(1.0, 1.0), False)
