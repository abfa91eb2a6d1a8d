# dbf_top, functional mode (ps, fF)

set period 833.3334

# sample clock, from the converters at the south-west corner
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register-port clock, asynchronous to clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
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
# test_mode and scan_en are low in functional operation: the reset
# synchronizers are in use, every clock gate follows its enable and every scan
# register takes its D input. The shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 10 [all_outputs]

# resets
# rst_n and cfg_rst_n assert asynchronously and end through their reset
# synchronizers, so their paths are bounded to one clk period with no hold
# check.
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register-port crossings
# The request and acknowledge levels go through two-register synchronizers and
# the held address, data and read data are captured only behind them, so every
# path between the two clocks is bounded to one clk period with no hold check.
set_max_delay -ignore_clock_latency $period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# The held request is loaded at the cfg_clk edge that launches it and first
# read at the access edge, the third clk edge after that, so its paths into the
# clk side have two clk periods.
set held_request [get_cells {u_port_host.req_addr* u_port_host.req_write* u_port_host.req_wdata*}]
set_max_delay -ignore_clock_latency [expr {2 * $period}] -from $held_request

# port budgets
source /opt/signoff/sdc.tcl
set sample_side [at_mean_arrival clk]
set register_side [at_mean_arrival cfg_clk]

# channel samples, south
set_input_delay {*}$sample_side -max 375 [get_ports {sample_i* sample_q*}]
set_input_delay {*}$sample_side -min 0 [get_ports {sample_i* sample_q*}]

# partial sums, west in and east out
set_input_delay {*}$sample_side -max 333 [get_ports up_*]
set_input_delay {*}$sample_side -min 0 [get_ports up_*]
set_output_delay {*}$sample_side -max 333 [get_ports dn_*]
set_output_delay {*}$sample_side -min 0 [get_ports dn_*]

# register port, north
set_input_delay {*}$register_side -max 5000 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$register_side -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$register_side -max 5000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_side -min 0 [get_ports {cfg_ack cfg_rdata*}]

# scan, north: chains 0 to 5 on clk, chain 6 on cfg_clk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$sample_side -max 333 $clk_scan_in
set_input_delay {*}$sample_side -min 0 $clk_scan_in
set_output_delay {*}$sample_side -max 333 $clk_scan_out
set_output_delay {*}$sample_side -min 0 $clk_scan_out
set_input_delay {*}$register_side -max 333 [get_ports {scan_in[6]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$register_side -max 333 [get_ports {scan_out[6]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[6]}]

