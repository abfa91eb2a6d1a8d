# Layout picture of a GDS
# Run as: klayout -zz -rd gds=... -rd lyp=... -rd out=... -rd width=800 -r flow/picture.py

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The cells' own layers crowd out the routing at this scale, so the picture
# shows drawn metal and vias from M2 up (GDS layers of the platform's map).
shown = {(20, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0), (50, 0), (100, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
size = int(width)
view.save_image(out, size, size)
print(f"[INFO] wrote {out}")
