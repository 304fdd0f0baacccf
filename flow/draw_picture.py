# Clock and scan chain pictures

import pya

styles = {
    "clock": {
        "die": (0xffffff, 0x000000, 1, 1),
        "core": (0xf8f8f8, 0x808080, 0, 1),
        "macro": (0xd0d0d0, 0x808080, 0, 1),
        "keepout": (0xffd0d0, 0xd00000, 5, 1),
        "clock_low": (0xa0a0a0, 0xa0a0a0, 0, 1),
        "clock_m6": (0x2060c0, 0x2060c0, 0, 1),
        "clock_m7": (0xc02020, 0xc02020, 0, 1),
        "buffer": (0xf09000, 0x805000, 0, 1),
        "gate": (0x20a040, 0x106020, 0, 1),
    },
    "chain": {
        "die": (0xffffff, 0x000000, 1, 1),
        "core": (0xf8f8f8, 0x808080, 0, 1),
        "macro": (0xd0d0d0, 0x808080, 0, 1),
        "keepout": (0xffd0d0, 0xd00000, 5, 1),
        "free_flop": (0x2a5a9a, 0x2a5a9a, 0, 1),
        "gated_flop": (0x20a040, 0x20a040, 0, 1),
        "link": (0x404040, 0x404040, 0, 1),
        "hop": (0xe07000, 0xe07000, 0, 2),
        "hold": (0xd00000, 0xd00000, 0, 1),
    },
}
colours = styles[style]

# Read the shapes, one layer for each kind
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("viq")
layers = {}
for number, kind in enumerate(colours):
    layers[kind] = layout.layer(number + 1, 0, kind)
with open(input) as source:
    for line in source:
        kind, shape, *values = line.split()
        values = list(map(int, values))
        if shape == "box":
            top.shapes(layers[kind]).insert(pya.Box(*values))
        else:
            points = [pya.Point(values[0], values[1]), pya.Point(values[2], values[3])]
            top.shapes(layers[kind]).insert(pya.Path(points, 60))

# Draw the kinds in order, later ones on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "viq"
view.clear_layers()
for number, (kind, (fill, frame, pattern, width)) in enumerate(colours.items()):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (number + 1)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Show the chain's band alone, with 4 um round it
if style == "chain":
    frame = {"die", "core", "macro", "keepout"}
    region = pya.Box()
    for kind, layer in layers.items():
        if kind not in frame:
            region += top.bbox_per_layer(layer)
    view.zoom_box(region.enlarged(4000, 4000).to_dtype(layout.dbu))
    view.save_image(png, 1400, 400)
else:
    view.zoom_fit()
    view.save_image(png, 1000, 1100)
