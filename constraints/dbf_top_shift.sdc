# dbf_top, scan shift (ps, fF)

set period 10000

# tester clocks
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# test controls
# Shift holds test_mode and scan_en high: clock gates are open, the reset
# synchronizers pass their inputs through and every scan register takes its
# scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 10 [all_outputs]

# resets
# With the synchronizers bypassed, rst_n and cfg_rst_n reach the logic
# directly. The tester holds them through the shift, so their paths are bounded
# to one clock period with no hold check.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register-port crossings
# Chains never cross between the clocks, and the functional crossings end at
# synchronizers or behind them, so these paths are bounded to one clock period
# with no hold check.
set_max_delay -ignore_clock_latency $period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# port budgets
source /opt/signoff/sdc.tcl
set sample_side [at_mean_arrival clk]
set register_side [at_mean_arrival cfg_clk]

set clk_inputs [get_ports {sample_i* sample_q* up_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set clk_outputs [get_ports {dn_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[6]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* scan_out[6]}]

set_input_delay {*}$sample_side -max 333 $clk_inputs
set_input_delay {*}$sample_side -min 0 $clk_inputs
set_output_delay {*}$sample_side -max 333 $clk_outputs
set_output_delay {*}$sample_side -min 0 $clk_outputs
set_input_delay {*}$register_side -max 5000 $cfg_inputs
set_input_delay {*}$register_side -min 0 $cfg_inputs
set_output_delay {*}$register_side -max 5000 $cfg_outputs
set_output_delay {*}$register_side -min 0 $cfg_outputs
