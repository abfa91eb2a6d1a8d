# dbf_top GDS from the final DEF, with the tile's GDS merged where it exists
# klayout -zz -rd in_def=... -rd out=... -rd tech=... -rd lefs=... -rd gds=... -r flow/gds_top.py

import os
import re
import sys
import tempfile

import pya

top = "dbf_top"
library_cell = re.compile(r".*_ASAP7_75t_(L|SL|R)$")

tech_object = pya.Technology()
tech_object.load(tech)
options = tech_object.load_layout_options

# The .lyt names its LEF relative to the DEF's folder, and a DEF from elsewhere
# would stream without vias, so every LEF is given by its absolute path.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds_top: no cell {top} in the DEF")

# Cells come from their own GDS. Only the vias of the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# tile
# The tile's via cells can share a name with the top's and differ, so they
# are renamed before the merge. Its copies of the library cells are replaced
# by the library's own just after.
library_files = []
for path in gds.split():
    if os.path.basename(path).startswith("asap7sc7p5t"):
        library_files.append(path)
        continue
    block = pya.Layout()
    block.read(path)
    names = [cell.name for cell in block.top_cells()]
    for cell in block.each_cell():
        if cell.name not in names and not library_cell.match(cell.name):
            cell.name = f"{names[0]}_{cell.name}"
    with tempfile.NamedTemporaryFile(suffix=".gds", delete=False) as handle:
        renamed = handle.name
    block.write(renamed)
    layout.read(renamed)
    os.unlink(renamed)
    print(f"merged {path} ({', '.join(names)})")

overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in library_files:
    layout.read(path, overwrite)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
for name in empty:
    print(f"missing layout for {name}, left as an empty cell")
    if library_cell.match(name):
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("[ERROR] no via cells, the LEF was not read")
    errors += 1

result.write(out)
print(f"written {out}: {result.cells()} cells, {vias} via cells, {errors} errors")
sys.exit(1 if errors else 0)
