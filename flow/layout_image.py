import pya

STYLE = {                                       # kind: (fill, frame, dither pattern, order)
    "die": (0xFFFFFF, 0x000000, 1, 0),
    "tile": (0xD8E4F0, 0xFFFFFF, 0, 1),
    "spine": (0xFFF2CC, 0xBF9000, 0, 2),
    "cell": (0x70AD47, 0x548235, 0, 3),
    "m9_VDD": (0xC00000, 0xC00000, 2, 4),
    "m9_VSS": (0x2F5597, 0x2F5597, 2, 5),
    "bump_VDD": (0xC00000, 0xC00000, 1, 6),
    "bump_VSS": (0x2F5597, 0x2F5597, 1, 7),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vcn")
layers = {kind: layout.layer(order, 0) for kind, (_, _, _, order) in STYLE.items()}

with open(shapes) as handle:
    for line in handle:
        kind, *values = line.split()
        box = pya.DBox(*map(float, values))
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (fill, frame, dither, order) in STYLE.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 3 if kind == "tile" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 2400, 400)
print(f"wrote {out}")
