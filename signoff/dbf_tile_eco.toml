# Release 1.1 of dbf_tile: release 1.0's routed database with every clock
# gate's test enable moved from test_mode to the scan_en tree
include = ["signoff/dbf_tile.limits.toml", "signoff/dbf_tile.common.toml"]

[files]
synth = "build/dbf_tile_eco/synth.v"
odb = "build/dbf_tile_eco/final.odb"
gds = "build/dbf_tile_eco/final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the registers for scan registers and stitches four chains after placement; synthesis of the ECO's script puts scan_en on the clock gates' test enables"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates' test enables were the tile's only readers of test_mode; the port stays, so that the tile's pins and the top's netlist keep their connections"

[frozen]
start = "build/dbf_tile/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only ECO: every cell, fill included, keeps its master and place, and the ports, pins, outline and clock tree stay as signed off. netlist and logic are left out, since the gates' SE pins change nets by design, and placement is covered by base_layers. layers is left out, since the rerouted scan_en branches use M2 to M5 like the rest of the tile"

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
