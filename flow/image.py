import pya

# colours by kind, drawn in this order
styles = [
    ("logic", 0xd8d8d8, 0),
    ("buffer", 0xf0a030, 0),
    ("flop", 0x3060c0, 0),
    ("clock", 0x20a020, 0),
    ("macro", 0x808080, 0),
    ("region", 0xc02080, 1),
    ("pin", 0xd02020, 0),
    ("die", 0x000000, 1),
]
# congestion in percent of the tracks left after the power grid and the router's reserve
heat = [(90, 0xf0a000), (100, 0xe02020), (1e9, 0x600000)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("image")
layers = {}
for index, (kind, colour, outline) in enumerate(styles + [("heat%d" % limit, colour, 0) for limit, colour in heat]):
    layers[kind] = (layout.layer(index, 0), colour, outline)

with open(table) as rows:
    for row in rows:
        kind, x0, y0, x1, y1, value = row.strip().split(",")
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "congestion":
            level = float(value)
            if level < 80:
                continue
            kind = next("heat%d" % limit for limit, _ in heat if level <= limit)
        if layers[kind][2]:
            edge = 0.002 * max(top.dbbox().width(), top.dbbox().height(), box.width(), box.height())
            for frame in (pya.DBox(box.left, box.bottom, box.right, box.bottom + edge),
                          pya.DBox(box.left, box.top - edge, box.right, box.top),
                          pya.DBox(box.left, box.bottom, box.left + edge, box.top),
                          pya.DBox(box.right - edge, box.bottom, box.right, box.top)):
                top.shapes(layers[kind][0]).insert(frame)
        else:
            top.shapes(layers[kind][0]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, (layer, colour, outline) in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = 0
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 1400
height = max(200, int(width * box.height() / box.width()))
if height > 1400:
    height = 1400
    width = max(200, int(height * box.width() / box.height()))
view.save_image(image, width, height)
