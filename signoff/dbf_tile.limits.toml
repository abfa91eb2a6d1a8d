# Sivakasi-DBF channel tile: limits from the specification
kind = "block"
kit = "asap7"

# twice the tile's estimate of 27,000 cells
cells = 54000

[limits]
# the tile's 0.5% share of the 3% per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# outline fixed at RTL freeze: 72.900 um square
[[goal]]
figure = "die_area_um2"
max = 5314.5
