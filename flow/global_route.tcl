# Global route with repair on its parasitics

source flow/common.tcl
source flow/backend.tcl
set ::clock_tree_built 1
open_stage cts
set_backend_layers
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# routing resources
foreach setting $::env(ROUTE_LAYER_ADJUSTMENT) {
    lassign [split $setting :] layer adjustment
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route, before repair: [slack_summary]"

# electrical repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_design.rpt

# timing repair
set before_hold [instance_names]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_timing.rpt
set hold_cells [new_instances $before_hold]

check_placement -verbose
global_connect
check_supplies 1
estimate_parasitics -global_routing
check_antennas -report_file $build_dir/reports/grt_antennas.txt

report_stage grt
report_clock_tree grt
report_hold_share grt $hold_cells
save_stage grt
