# Layout picture of a GDS for the README and run records
# klayout -zz -rd gds=... -rd lyp=... -rd out=... [-rd width=800] [-rd layers="20 30 ..."] -r flow/picture.py

import pya

width = int(globals().get("width", "800"))
shown = {int(number) for number in globals().get("layers", "").split()}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp, 0, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# At 800 px the cells' own layers, their outlines too, are noise, so only
# the given GDS layers (drawing purpose) are drawn.
if shown:
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source_layer in shown and properties.source_datatype == 0
        view.set_layer_properties(layer, properties)
        layer.next()

box = view.cellview(0).cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_fit()
view.save_image(out, width, height)
print(f"[INFO] wrote {out} ({width} x {height})")
