# Release 1.1 of dbf_top: release 1.0's routed database with every clock
# gate's test enable moved from test_mode to the scan_en tree, on the ECO tile
include = ["signoff/dbf_top.limits.toml", "signoff/dbf_top.common.toml"]
# the specification's bench with its test_mode run checking sums and register
# values, which holds once the clock gates follow their enables in capture
design = "build/eco/src/design.json"

[files]
synth = "build/dbf_top_eco/synth.v"
odb = "build/dbf_top_eco/final.odb"
gds = "build/dbf_top_eco/final.gds"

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
start = "build/dbf_top/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only ECO: every cell, fill and the eight tiles included, keeps its master and place, and the ports, pins, outline and clock tree stay as signed off. netlist and logic are left out, since the gates' SE pins change nets by design, and placement is covered by base_layers. layers is left out, since the rerouted scan_en branches use M2 to M7 like the rest of the top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

