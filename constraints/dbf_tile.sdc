# dbf_tile, functional mode (ps, fF)

# Port budgets, from the top floorplan: 72.9 um tiles either side of a 58.9 um
# centre column, with a 36.9 um spine. The longest top route to a tile pin is
# about 175 um (centre column to the far end of tile 0's pin edge), some 120 ps
# of buffered M6/M7 wire at SS. A top register launches at about 60 ps, so its
# data arrives near 180 ps and gets 400 ps. load_taps comes straight from a
# tap-table SRAM (240 ps of derated clock-to-output) and gets 520 ps. Outputs
# feed the first adder-tree stage, which needs that wire, about 200 ps of adder
# and its setup time, so the top keeps 480 ps. The tile is left 408 ps from pin
# to register (288 ps for load_taps) and 328 ps from register to pin, about
# three times what a register beside its pin needs.

set period 833.3334

# sample clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# test_mode and scan_en are low in functional operation, which keeps every
# clock gate under its enable and every scan register on its D input. The
# shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
# The views for the top are written without drivers, because a driver on clk
# would count into every arc of the tile's Liberty.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
}
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# load ports and samples from top registers
set from_registers [get_ports {rst_n sample_i* sample_q* load_en* load_offset* load_weight_i* load_weight_q*}]
set_input_delay {*}$outside -max 400 $from_registers
set_input_delay {*}$outside -min 20 $from_registers

# taps straight from the tap-table SRAM
set_input_delay {*}$outside -max 520 [get_ports load_taps*]
set_input_delay {*}$outside -min 20 [get_ports load_taps*]

# weighted outputs to the adder tree
set_output_delay {*}$outside -max 480 [get_ports {out_i* out_q*}]
set_output_delay {*}$outside -min 0 [get_ports {out_i* out_q*}]

# scan, passed from tile to tile
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max 480 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
