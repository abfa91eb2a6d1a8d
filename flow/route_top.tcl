# dbf_top detailed route

source flow/common.tcl
set ::clock_tree_built 1
open_stage grt

detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -output_maze $build_dir/logs/route_maze.log \
    -drc_report_iter_step 10 \
    -verbose 1

if {![design_is_routed]} {
    utl::error FLW 143 "dbf_top has unrouted nets after detailed routing"
}

save_stage routed
