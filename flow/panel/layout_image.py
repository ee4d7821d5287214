import pya

colors = {"die": 0x000000, "cell": 0xb8b8b8, "macro": 0x2060c0, "strap": 0xc02020, "pin": 0x008000}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("epd_panel")
numbers = {kind: number + 1 for number, kind in enumerate(colors)}
layers = {kind: layout.layer(numbers[kind], 0) for kind in colors}

with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)

# cells grey, macros blue, M5 straps red, pins green
by_source = {f"{numbers[kind]}/0@1": kind for kind in colors}
nodes = view.begin_layers()
while not nodes.at_end():
    properties = nodes.current().dup()
    kind = by_source.get(properties.source)
    if kind:
        properties.fill_color = colors[kind]
        properties.frame_color = colors[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        view.set_layer_properties(nodes, properties)
    nodes.next()

view.max_hier()
view.zoom_fit()
view.save_image(out, 1400, 1000)
