# dbf_top layout picture from its GDS
# klayout -zz -rd gds=... -rd lyp=... -rd out=... -r flow/picture_top.py

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# At 800 px the cells' own layers are noise. M5 to M9 show the tiles' supply
# pins, the top's routing over them and the M8/M9 mesh, with the cell
# outlines underneath.
shown = ("M5", "M6", "M7", "M8", "M9", "BOUNDARY")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    base = name.split()[0].split("/")[0] if name else ""
    properties.visible = base in shown or any(name.startswith(prefix + " ") for prefix in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, 800, 400)
print(f"written {out}")
