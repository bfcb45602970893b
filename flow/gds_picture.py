# Picture of a GDS with the platform's layer colours

import pya

# klayout passes gds, layers (a .lyp file) and out (a PNG path).
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 1400, 1400)
print(f"wrote {out}")
