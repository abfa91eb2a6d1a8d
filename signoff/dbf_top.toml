include = "signoff/dbf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dbf_top/synth.v"
odb = "build/dbf_top/placed.odb"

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
lef = "build/dbf_tile/views/dbf_tile.lef"
lib = { slow = "build/dbf_tile/views/dbf_tile_slow.lib", fast = "build/dbf_tile/views/dbf_tile_fast.lib", typical = "build/dbf_tile/views/dbf_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each with its synchronizer on every clock that uses it"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_port_host.state[0]", "u_regs.ack_level"]
reason = "request level (bit 0 of the port's state register) and acknowledge level of the register port, each through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_port_host.req_addr", "u_port_host.req_write", "u_port_host.req_wdata", "u_regs.rdata_held"]
reason = "held while the request or acknowledge level that qualifies them is high"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register holds these bits of a write: WEIGHT uses [25:16] and [9:0], the others at most [21:0]"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# drivers and loads
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "cfg_rst_n", "sample_*", "up_*", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "test_mode", "scan_en", "scan_in*"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["dn_*", "cfg_ack", "cfg_rdata*", "scan_out*"]
load_ff = 10

# scan ports, and the shift mode's copies of the port budgets
[[timing.port]]
name = ["sample_*", "up_*", "scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = ["dn_*", "scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 5.0]
