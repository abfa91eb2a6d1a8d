# dbf_top sign-off settings shared by release 1.0 (dbf_top.toml) and the
# ECO of release 1.1 (dbf_top_eco.toml)
patience = 4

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
# Feed points under the supply pads, written by flow/power_sources_top.py
# (make power-sources-top) from the grid's M9 straps.
# VDD: 99 points, 4 strap crossings over the SRAM stacks
sources.VDD = [["M9", 368.080, 19.541], ["M9", 368.080, 56.480], ["M9", 368.080, 93.420], ["M9", 368.080, 130.360], ["M9", 368.080, 167.299], ["M9", 348.080, 19.541], ["M9", 348.080, 56.480], ["M9", 348.080, 93.420], ["M9", 348.080, 130.360], ["M9", 348.080, 167.299], ["M9", 328.080, 19.541], ["M9", 328.080, 56.480], ["M9", 328.080, 93.420], ["M9", 328.080, 130.360], ["M9", 328.080, 167.299], ["M9", 308.080, 19.541], ["M9", 308.080, 56.480], ["M9", 308.080, 93.420], ["M9", 308.080, 130.360], ["M9", 308.080, 167.299], ["M9", 288.080, 19.541], ["M9", 288.080, 56.480], ["M9", 288.080, 93.420], ["M9", 288.080, 130.360], ["M9", 288.080, 167.299], ["M9", 268.080, 19.541], ["M9", 268.080, 56.480], ["M9", 268.080, 93.420], ["M9", 268.080, 130.360], ["M9", 268.080, 167.299], ["M9", 248.080, 19.541], ["M9", 248.080, 56.480], ["M9", 248.080, 93.420], ["M9", 248.080, 130.360], ["M9", 248.080, 167.299], ["M9", 228.080, 19.541], ["M9", 228.080, 56.480], ["M9", 228.080, 93.420], ["M9", 228.080, 130.360], ["M9", 228.080, 167.299], ["M9", 208.080, 19.541], ["M9", 208.080, 56.480], ["M9", 208.080, 93.420], ["M9", 208.080, 130.360], ["M9", 208.080, 167.299], ["M9", 198.080, 94.440], ["M9", 188.080, 19.541], ["M9", 188.080, 56.480], ["M9", 188.080, 93.420], ["M9", 188.080, 94.440], ["M9", 188.080, 130.360], ["M9", 188.080, 167.299], ["M9", 178.080, 94.440], ["M9", 168.080, 19.541], ["M9", 168.080, 56.480], ["M9", 168.080, 93.420], ["M9", 168.080, 94.440], ["M9", 168.080, 130.360], ["M9", 168.080, 167.299], ["M9", 148.080, 19.541], ["M9", 148.080, 56.480], ["M9", 148.080, 93.420], ["M9", 148.080, 130.360], ["M9", 148.080, 167.299], ["M9", 128.080, 19.541], ["M9", 128.080, 56.480], ["M9", 128.080, 93.420], ["M9", 128.080, 130.360], ["M9", 128.080, 167.299], ["M9", 108.080, 19.541], ["M9", 108.080, 56.480], ["M9", 108.080, 93.420], ["M9", 108.080, 130.360], ["M9", 108.080, 167.299], ["M9", 88.080, 19.541], ["M9", 88.080, 56.480], ["M9", 88.080, 93.420], ["M9", 88.080, 130.360], ["M9", 88.080, 167.299], ["M9", 68.080, 19.541], ["M9", 68.080, 56.480], ["M9", 68.080, 93.420], ["M9", 68.080, 130.360], ["M9", 68.080, 167.299], ["M9", 48.080, 19.541], ["M9", 48.080, 56.480], ["M9", 48.080, 93.420], ["M9", 48.080, 130.360], ["M9", 48.080, 167.299], ["M9", 28.080, 19.541], ["M9", 28.080, 56.480], ["M9", 28.080, 93.420], ["M9", 28.080, 130.360], ["M9", 28.080, 167.299], ["M9", 8.080, 19.541], ["M9", 8.080, 56.480], ["M9", 8.080, 93.420], ["M9", 8.080, 130.360], ["M9", 8.080, 167.299]]
# VSS: 99 points, 4 strap crossings over the SRAM stacks
sources.VSS = [["M9", 366.080, 19.541], ["M9", 366.080, 56.480], ["M9", 366.080, 93.420], ["M9", 366.080, 130.360], ["M9", 366.080, 167.299], ["M9", 346.080, 19.541], ["M9", 346.080, 56.480], ["M9", 346.080, 93.420], ["M9", 346.080, 130.360], ["M9", 346.080, 167.299], ["M9", 326.080, 19.541], ["M9", 326.080, 56.480], ["M9", 326.080, 93.420], ["M9", 326.080, 130.360], ["M9", 326.080, 167.299], ["M9", 306.080, 19.541], ["M9", 306.080, 56.480], ["M9", 306.080, 93.420], ["M9", 306.080, 130.360], ["M9", 306.080, 167.299], ["M9", 286.080, 19.541], ["M9", 286.080, 56.480], ["M9", 286.080, 93.420], ["M9", 286.080, 130.360], ["M9", 286.080, 167.299], ["M9", 266.080, 19.541], ["M9", 266.080, 56.480], ["M9", 266.080, 93.420], ["M9", 266.080, 130.360], ["M9", 266.080, 167.299], ["M9", 246.080, 19.541], ["M9", 246.080, 56.480], ["M9", 246.080, 93.420], ["M9", 246.080, 130.360], ["M9", 246.080, 167.299], ["M9", 226.080, 19.541], ["M9", 226.080, 56.480], ["M9", 226.080, 93.420], ["M9", 226.080, 130.360], ["M9", 226.080, 167.299], ["M9", 206.080, 19.541], ["M9", 206.080, 56.480], ["M9", 206.080, 93.420], ["M9", 206.080, 130.360], ["M9", 206.080, 167.299], ["M9", 196.080, 94.440], ["M9", 186.080, 19.541], ["M9", 186.080, 56.480], ["M9", 186.080, 93.420], ["M9", 186.080, 94.440], ["M9", 186.080, 130.360], ["M9", 186.080, 167.299], ["M9", 176.080, 94.440], ["M9", 166.080, 19.541], ["M9", 166.080, 56.480], ["M9", 166.080, 93.420], ["M9", 166.080, 94.440], ["M9", 166.080, 130.360], ["M9", 166.080, 167.299], ["M9", 146.080, 19.541], ["M9", 146.080, 56.480], ["M9", 146.080, 93.420], ["M9", 146.080, 130.360], ["M9", 146.080, 167.299], ["M9", 126.080, 19.541], ["M9", 126.080, 56.480], ["M9", 126.080, 93.420], ["M9", 126.080, 130.360], ["M9", 126.080, 167.299], ["M9", 106.080, 19.541], ["M9", 106.080, 56.480], ["M9", 106.080, 93.420], ["M9", 106.080, 130.360], ["M9", 106.080, 167.299], ["M9", 86.080, 19.541], ["M9", 86.080, 56.480], ["M9", 86.080, 93.420], ["M9", 86.080, 130.360], ["M9", 86.080, 167.299], ["M9", 66.080, 19.541], ["M9", 66.080, 56.480], ["M9", 66.080, 93.420], ["M9", 66.080, 130.360], ["M9", 66.080, 167.299], ["M9", 46.080, 19.541], ["M9", 46.080, 56.480], ["M9", 46.080, 93.420], ["M9", 46.080, 130.360], ["M9", 46.080, 167.299], ["M9", 26.080, 19.541], ["M9", 26.080, 56.480], ["M9", 26.080, 93.420], ["M9", 26.080, 130.360], ["M9", 26.080, 167.299], ["M9", 6.080, 19.541], ["M9", 6.080, 56.480], ["M9", 6.080, 93.420], ["M9", 6.080, 130.360], ["M9", 6.080, 167.299]]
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
