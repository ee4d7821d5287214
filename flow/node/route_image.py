import pya

colors = {
    (40, 0): 0x20a040,
    (50, 0): 0xd08020,
    (60, 0): 0xc02020,
    (70, 0): 0x2040c0,
    (235, 0): 0x000000,
    (1000, 0): 0x9090c0,
}

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# The macros have no layout in the kit, so their outlines, listed in um by
# the finish step, are drawn on a layer of the picture alone.
outline = layout.layer(1000, 0)
with open(macros) as listing:
    for line in listing:
        name, *corners = line.split()
        top.shapes(outline).insert(pya.DBox(*map(float, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

# SRAMs, M4 to M7 and the die outline; the lower layers would hide the rest
for key, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{key[0]}/{key[1]}@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if key == (235, 0) else 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(out, 1400, 1000)
