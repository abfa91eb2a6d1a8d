# Electrical and setup repair after global placement

source flow/common.tcl
open_stage global_place
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The test ports' nets are repaired with their case analysis lifted, as in
# global placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints

# Hold waits for the clock tree, since ideal clocks show none of it.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
global_connect

report_stage repair
save_stage repair
