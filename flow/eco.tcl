# Timing ECO on the routed database: setup and hold repair on extracted
# parasitics, then an incremental route of the nets that changed

source flow/common.tcl
set ::clock_tree_built 1
open_stage routed
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $snapshot
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage eco_before
set before [placement_snapshot]

# repair
# New and resized cells are legalized with the rest locked, so that routed
# cells stay where they are.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell loses its wires and is routed
# again.
set after [placement_snapshot]
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 150 "ECO: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental
global_connect
check_placement -verbose

detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    utl::error FLW 151 "unrouted nets after the ECO's detailed route"
}
global_connect
save_stage eco

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage eco
