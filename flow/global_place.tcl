# Global placement with scan stitching

source flow/common.tcl
source flow/scan.tcl
open_stage grid
set_dont_use $::env(DONT_USE_CELLS)

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# scan chains
if {$level eq "dbf_tile"} {
    stitch_domain clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
} else {
    stitch_domain clk {{scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]}}
    stitch_domain cfg_clk {{scan_in[6] scan_out[6]}}
}

# port buffers, placed at their pins
# scan_en and test_mode are held by case analysis in both modes, which hides
# them from buffer_ports. They do switch on the tester, so they are buffered
# with the case analysis lifted, then the SDC is read again.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
read_constraints
global_connect
check_supplies
estimate_parasitics -placement

# Every endpoint must be timed.
check_setup -verbose -unconstrained_endpoints

report_stage global_place
save_stage global_place
