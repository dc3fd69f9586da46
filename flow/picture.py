# Layout picture

import pya

# Show every layer of the cells and the routing, as the platform colours them
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(width), int(height))
print(f"Wrote {png}")
