# Stream a DEF to GDS with the platform's KLayout layer map
# klayout -zz -rd in_def=... -rd out=... -rd top=... -rd tech_file=... -rd lefs=... -rd gds=...
#   [-rd blocks=...] [-rd allow_empty=REGEX] -r flow/stream_gds.py

import os
import re
import sys
import tempfile

import pya

library_cell = re.compile(r".*_ASAP7_75t_(L|SL|R)$")
block_files = globals().get("blocks", "").split()
empty_allowed = re.compile(globals().get("allow_empty", "") or r"(?!)")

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

# The DEF gives each cell as an empty LEF outline. Those are cleared and
# filled from their GDS, while the vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# hardened blocks
# A block's via cells can share a name with the top's and differ, so they are
# renamed before the merge. Its copies of the library cells are replaced by
# the library's own just after.
for path in block_files:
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
    print(f"[INFO] merged {path} ({', '.join(names)})")

overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds.split():
    layout.read(path, overwrite)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

errors = 0
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
    elif cell.is_empty() and empty_allowed.match(cell.name):
        print(f"[INFO] no layout for {cell.name}, left as an empty cell")
    elif cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"[INFO] {result.cells()} cells, {vias} via cells, {errors} errors")
if vias == 0:
    print("[ERROR] no via cells, the LEF was not read")
    errors += 1

result.write(out)
sys.exit(1 if errors else 0)
