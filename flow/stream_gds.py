# Stream a DEF to GDS with the platform's KLayout layer map, cells as instances
# Run as: klayout -zz -rd in_def=... -rd out=... -rd top=... -rd tech_file=... -rd lefs=... -rd gds=... -r flow/stream_gds.py

import os
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# The .lyt names its LEF relative to the DEF's folder. A DEF outside the flow's
# tree then streams without vias and with a warning only, so every LEF is
# given here by its absolute path.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: no cell {top} in {in_def}")

# The DEF gives each standard cell as an empty LEF outline. Those are cleared
# and filled from the kit's GDS, while the vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"[INFO] {result.cells()} cells, {vias} via cells, {errors} errors")
if vias == 0:
    print("[ERROR] no via cells, the LEF was not read")
    errors += 1

result.write(out)
sys.exit(1 if errors else 0)
