import os
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
colors = {"die": 0xffffff, "cell": 0xa9bdd6, "flop": 0x6f8fb8, "tap": 0xd8dde5, "macro": 0x2f4b70, "pin": 0xd02020}
order = ["die", "tap", "cell", "flop", "macro", "pin"]
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}
with open(os.environ["IMAGE_BOXES"]) as stream:
    for line in stream:
        kind, *coords = line.split()
        x0, y0, x1, y1 = map(int, coords)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 300, y0 - 300, x1 + 300, y1 + 300
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview_index = index
cellview = view.cellview(index)
cellview.layout().assign(layout)
cellview.cell = cellview.layout().top_cell()
for kind in order:
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@1" % (order.index(kind) + 1)
    props.fill_color = colors[kind]
    props.frame_color = 0x000000 if kind == "die" else colors[kind]
    props.dither_pattern = 0 if kind != "die" else 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 600, 1180)
