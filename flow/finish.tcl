# Filler cells and the final database

source flow/common.tcl
source flow/backend.tcl
set ::clock_tree_built 1
open_stage routed

# every gap of every row, taps kept
filler_placement $::env(FILL_MASTERS)
check_placement -verbose
global_connect
check_supplies 1
save_stage final
write_def $build_dir/final.def

read_extracted final
report_stage final
report_clock_tree final
report_design_area
