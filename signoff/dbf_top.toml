include = "signoff/dbf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dbf_top/1_synth.v"
odb = "build/dbf_top/6_final.odb"
gds = "build/dbf_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dbf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "dbf_tile"
lef = "build/dbf_tile/dbf_tile.lef"
gds = "build/dbf_tile/6_final.gds"
lib = { slow = "build/dbf_tile/dbf_tile_slow.lib", fast = "build/dbf_tile/dbf_tile_fast.lib", typical = "build/dbf_tile/dbf_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "asynchronous resets, each with its synchronizer on every clock that uses it"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
