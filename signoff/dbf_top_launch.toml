# Release 1.2 of dbf_top: release 1.1's routed top with one gate added, so
# that in test_mode the register port launches a request only from the second
# cfg_clk edge after rst_n rises; on release 1.1's tile
include = ["signoff/dbf_top.limits.toml", "signoff/dbf_top.common.toml"]
# the changed RTL, and the bench with its test of long rst_n pulses in
# test_mode
design = "build/eco_launch/src/design.json"

[files]
synth = "build/dbf_top_launch/synth.v"
odb = "build/dbf_top_launch/final.odb"
gds = "build/dbf_top_launch/final.gds"

[[macro]]
name = "dbf_tile"
lef = "build/dbf_tile_eco/views/dbf_tile.lef"
gds = "build/dbf_tile_eco/final.gds"
lib = { slow = "build/dbf_tile_eco/views/dbf_tile_slow.lib", fast = "build/dbf_tile_eco/views/dbf_tile_fast.lib", typical = "build/dbf_tile_eco/views/dbf_tile_typical.lib" }
report = "build/signoff/dbf_tile_eco/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps the top's own registers for scan registers at the floorplan and stitches its three chains by location after global placement, then orders each chain again along the clock tree once the tree is built, keeping its registers"

[frozen]
start = "build/dbf_top_eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a placement ECO of one gate: every start cell keeps its master and place (the four fillers whose run the gate takes are fill, which placement does not compare), and the ports, pins, outline and clock tree stay as signed off. netlist and logic are left out, since the launch term changes function by design, and base_layers, since a cell is added. layers is left out, since the rerouted nets use M2 to M7 like the rest of the top."

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

