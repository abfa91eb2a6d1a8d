# dbf_tile sign-off settings shared by release 1.0 (dbf_tile.toml) and the
# ECO of release 1.1 (dbf_tile_eco.toml)
design = "designs/dbf_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/dbf_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_tile_shift.sdc"]

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# port budgets, derived from the top floorplan in constraints/dbf_tile.sdc
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "sample_*", "load_en*", "load_offset*", "load_weight_*", "scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.4]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "load_taps*"
modes = ["func"]
input_ns = [0.02, 0.52]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "sample_*", "load_*", "scan_in*"]
modes = ["shift"]
input_ns = [0.02, 0.4]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["out_*", "scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.48]
load_ff = 4

# a bench of the tile alone, for loads on consecutive edges that the top never issues
[[extra_bench]]
top = "dbf_tile_tb"
files = ["tb/dbf_tile_ref.sv", "tb/dbf_tile_tb.sv"]
plusargs = ["+test=consecutive", "+test=one_beam", "+test=saturation", "+test=reset"]
