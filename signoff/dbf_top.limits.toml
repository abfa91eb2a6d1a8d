# Sivakasi-DBF top level: limits from the specification
kind = "block"
kit = "asap7"

# twice the top's own estimate of 16,000 cells; the tiles are hardened macros here
cells = 32000

[limits]
# 3% per rail in all, shared as 2.5% in the top and 0.5% in each tile
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sample clock, 1.2 GHz in func; the tester shifts at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333334
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# register-port clock, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# channel samples, south edge
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.375]

# upstream partial sums, west edge
[[timing.port]]
name = "up_*"
modes = ["func"]
input_ns = [0.0, 0.333]

# downstream partial sums, east edge
[[timing.port]]
name = "dn_*"
modes = ["func"]
output_ns = [0.0, 0.333]

# register port, north edge, on cfg_clk; its clock and reset are not data ports
[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 5.0]

# macro power estimates of the specification
[power]
macro_mw = { fakeram7_256x32 = 4.0, fakeram_256x64 = 6.0 }

# one partial sum out per cycle in the workload's steady state
[[goal]]
figure = "bench_sums_per_cycle"
min = 1.0

# partial sums in to out, at most four cycles
[[goal]]
figure = "bench_up_to_dn_cycles"
max = 4

# delay-word update to the tracking loop's correlator input, at most 20 cycles
[[goal]]
figure = "bench_loop_latency_max"
max = 20

# outline fixed at RTL freeze: 374.112 x 187.056 um, 2:1
[[goal]]
figure = "die_area_um2"
max = 69980.0
