# Layout picture of a GDS for the README and run records
# klayout -zz -rd gds=... -rd lyp=... -rd out=... [-rd width=800] [-rd layers="M5 M6 ..."] -r flow/picture.py

import pya

width = int(globals().get("width", "800"))
shown = globals().get("layers", "").split()

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# At 800 px the cells' own layers are noise, so only the named layers (by
# their names in the layer properties, drawing purpose) are drawn, the cell outlines with them.
if shown:
    shown.append("BOUNDARY")
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        words = (properties.name or properties.source_name or "").split()
        properties.visible = "drawing" in words and any(word in shown for word in words)
        view.set_layer_properties(layer, properties)
        layer.next()

box = view.cellview(0).cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_fit()
view.save_image(out, width, height)
print(f"[INFO] wrote {out} ({width} x {height})")
