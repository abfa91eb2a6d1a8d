# Detailed route

source flow/common.tcl
source flow/backend.tcl
set ::clock_tree_built 1
open_stage grt
set_backend_layers

detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/logs/route_maze.log \
    -drc_report_iter_step 10 -verbose 1

# ASAP7 has no antenna rules, so this finds nothing and there is no diode to insert.
check_antennas -report_file $build_dir/reports/route_antennas.txt
if {![design_is_routed]} {
    utl::error FLW 140 "unrouted nets after detailed routing"
}
global_connect
save_stage routed

# Extraction drops the router's patches, so it follows the save.
read_extracted routed
report_stage routed
report_clock_tree routed
