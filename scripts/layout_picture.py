"""Draws a DEF (with its LEFs) or a GDS as a PNG, for the README and run records.

klayout -zz -r scripts/layout_picture.py -rd input=X.def -rd lefs=a.lef,b.lef -rd output=X.png [-rd width=800]
"""

import pya

width = int(globals().get("width", "800"))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [name for name in globals().get("lefs", "").split(",") if name]
lefdef.macro_resolution_mode = 1
lefdef.produce_placement_blockages = False
lefdef.produce_obstructions = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(input, options, True)
view.max_hier()

# colours by layer name, lower metals lighter
colours = {"M1": 0xb0b0b0, "M2": 0x6fa8dc, "M3": 0x93c47d, "M4": 0xf6b26b, "M5": 0xe06666,
           "M6": 0x8e7cc3, "M7": 0x76a5af, "M8": 0xc27ba0, "M9": 0xffd966}
layout = view.cellview(index).layout()
for info in layout.layer_infos():
    node = pya.LayerPropertiesNode()
    node.source_layer = info.layer
    node.source_datatype = info.datatype
    node.source_name = info.name
    node.source_cellview = index
    name = info.name or info.to_s()
    metal = name.split(".")[0].split("_")[0]
    colour = colours.get(metal, 0xd0d0d0)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if metal not in colours else 0 if metal in ("M8", "M9") else 2
    node.transparent = metal in ("M8", "M9")
    view.insert_layer(view.end_layers(), node)

top = view.cellview(index).cell
box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
height = max(1, int(width * box.height() / box.width()))
view.save_image(output, width, height)
print(f"wrote {output} ({width} x {height})")
