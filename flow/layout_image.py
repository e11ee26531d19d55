import klayout.db as db
import klayout.lay as lay

# Standard cells are coloured by top-level unit.
unit_colours = {
    "u_front": 0x4c9a2a,
    "u_lane": 0xd9822b,
    "u_smooth": 0x8e44ad,
    "u_return": 0xc0392b,
    "u_wstore": 0x2874a6,
    "u_thru": 0x17a589,
    "u_advance": 0x000000,
}
styles = {
    "die": (0x202020, None),
    "core": (0x909090, None),
    "macro": (0x5d6d7e, 1),
    "hard": (0xe67e22, 9),
    "soft": (0xf4d03f, 5),
    "region": (0x1f618d, None),
    "pin": (0xe00000, 0),
    "strap": (0xb0b0b0, 9),
    "cell": (0xa0a0a0, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("chest")
layers = {}

def layer_for(kind):
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0, kind)
    return layers[kind]

with open(boxes) as source:
    for line in source:
        kind, *values = line.split()
        if kind == "dbu":
            scale = 1000.0 / float(values[0])
            continue
        x1, y1, x2, y2 = (int(round(int(value) * scale)) for value in values)
        top.shapes(layer_for(kind)).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "chest"
view.clear_layers()

order = ["strap"] + sorted(kind for kind in layers if kind.startswith("cell:")) + ["soft", "hard", "macro", "region", "core", "die", "pin"]
for kind in order:
    if kind not in layers:
        continue
    base = kind.split(":")[0]
    colour, pattern = styles[base]
    if base == "cell":
        unit = kind.split(":", 1)[1]
        colour = next((value for key, value in unit_colours.items() if unit.startswith(key)), colour)
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(layers[kind]).layer
    properties.fill_color = colour
    properties.frame_color = colour
    if pattern is None:
        properties.dither_pattern = 1
        properties.width = 2
    else:
        properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1040)
