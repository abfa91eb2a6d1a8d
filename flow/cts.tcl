# Clock tree, setup and hold repair of the placed tile

source flow/common.tcl
source flow/backend.tcl
open_stage placed
set_backend_layers
set_dont_use $::env(DONT_USE_CELLS)

# clock tree
# The platform estimates clock wire at 51 ohm/um, where M5 has 19, and the
# trunks do run on M4 and M5.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
detailed_placement

# The SDC gives the port delays reference pins only once the tree exists.
set ::clock_tree_built 1
read_backend_constraints
estimate_parasitics -placement
report_clock_tree cts_tree
puts "after the tree: [slack_summary]"

# setup, then hold at both corners
set before_hold [instance_names]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# shift mode hold
# Every func constraint is set again by the shift SDC, and every shift one by
# the func SDC (test_mode and scan_en aside, which case analysis holds), so
# the two can be read in turn in one session.
read_sdc $::env(SHIFT_SDC)

# scan_en and test_mode are constants in both modes, so no repair sees the
# slew on their nets. In route-2 the test_mode net reached the clock gates'
# SE pins at up to 411 ps at SS, over the 320 ps limit.
# Their case analysis is lifted for one electrical repair, with a margin for
# the wire that routing adds.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
read_sdc $::env(SHIFT_SDC)

estimate_parasitics -placement
puts "shift mode before hold repair: [slack_summary]"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
puts "shift mode after hold repair: [slack_summary]"
set shift_summary [slack_summary]
read_backend_constraints
estimate_parasitics -placement

# The hold buffers can cost setup on shared paths.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
set hold_cells [new_instances $before_hold]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1
estimate_parasitics -placement

report_stage cts
report_clock_tree cts
report_hold_share cts $hold_cells
set channel [open $build_dir/reports/cts.txt a]
puts $channel "shift mode after hold repair: $shift_summary"
close $channel
save_stage cts
