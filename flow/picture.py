# Layout picture

import pya

# Draw the upper routing layers over a pale base of M2 and M3, the last layer on top
# Below M4 the wires are far finer than a pixel and would cover the whole core in one colour.
drawn = [
    ("M2", 20, "#e0e0e0"),
    ("M3", 30, "#a0c8a0"),
    ("M4", 40, "#2060c0"),
    ("M5", 50, "#d03030"),
    ("M6", 60, "#e0a020"),
    ("M7", 70, "#8040a0"),
]

view = pya.LayoutView()
index = view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()

for name, number, colour in drawn:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"Wrote {png}")
