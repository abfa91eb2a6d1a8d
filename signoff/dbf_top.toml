include = ["signoff/dbf_top.limits.toml", "signoff/dbf_top.common.toml"]
design = "design.json"

[files]
synth = "build/dbf_top/synth.v"
odb = "build/dbf_top/final.odb"
gds = "build/dbf_top/final.gds"

[[macro]]
name = "dbf_tile"
lef = "build/dbf_tile/views/dbf_tile.lef"
gds = "build/dbf_tile/final.gds"
lib = { slow = "build/dbf_tile/views/dbf_tile_slow.lib", fast = "build/dbf_tile/views/dbf_tile_fast.lib", typical = "build/dbf_tile/views/dbf_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps the top's own registers for scan registers at the floorplan and stitches its three chains by location after global placement, then orders each chain again along the clock tree once the tree is built, keeping its registers"
