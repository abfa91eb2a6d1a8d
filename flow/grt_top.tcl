# dbf_top global route and repair on routed parasitics

source flow/common.tcl
source flow/clock_top.tcl
set ::clock_tree_built 1
open_stage cts
set_dont_use $::env(DONT_USE_CELLS)

# layers
# Tiles are crossed on M6 and M7 only, which their LEF obstructions enforce.
# Holding the clock nets to M6 and M7 left their double-spaced nets in
# overflow there for many passes, so the clock gets M4 to M7.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
foreach setting $::env(TOP_LAYER_ADJUSTMENT) {
    lassign [split $setting :] layer adjustment
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -congestion_iterations 10 \
    -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage grt_before_repair

# repair
# Four pins read 335 ps at sign-off against the 320 ps limit after a repair
# without margin (top-be-8), so the limits are repaired with room to spare.
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN) -repair_tns 100
# Hold on global-route parasitics: top-be-5 read -25.3 ps at fast here after
# the tree stage had met its margin, and nothing repairs hold after this
# stage. (In top-be-3, on a tile view with a wrong clock, this repair sat in
# its first pass for over six minutes and was left out.)
repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN) -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $build_dir/reports/grt_congestion_final.rpt
global_connect
check_placement -verbose
check_supplies 1
estimate_parasitics -global_routing

# trunk layers
# Guide length by layer, in um. The guides on lower layers are the via
# stacks down to the pins.
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {$name ne "clk" && ![string match clk_trunk* $name] && ![string match clk_tiles* $name]} continue
    set lengths {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy]) / double($units)}]
        dict incr lengths [[$guide getLayer] getName] [expr {round($length)}]
    }
    utl::info FLW 142 "Clock net $name guides: $lengths"
}

report_clock_tree grt
report_stage grt

# The chain's centre add and the adder tree's total stage cross the centre
# column, and need 25 ps of setup slack here before detailed routing.
set chain_pins [get_pins -of_objects [get_cells {u_chain.centre_sum* u_adder_tree.node_sum*}] -filter "direction == input"]
report_checks -path_delay max -scenes slow -to $chain_pins -group_path_count 10 -format end > $build_dir/reports/grt_chain.txt
report_checks -path_delay max -scenes slow -to $chain_pins -fields {slew cap fanout} >> $build_dir/reports/grt_chain.txt
save_stage grt
