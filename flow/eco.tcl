# ECO on the routed database: repair on extracted timing, then route what changed

source flow/common.tcl
if {$level eq "dbf_top"} {
    source flow/clock_top.tcl
} else {
    source flow/backend.tcl
}
set ::clock_tree_built 1
open_stage routed
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The level's settings are TOP_ECO_* for dbf_top and TILE_ECO_* for dbf_tile.
set prefix [string toupper [string map {dbf_ ""} $level]]_ECO_
proc setting {name} {
    return $::env($::prefix$name)
}

proc elapsed {step} {
    set now [clock milliseconds]
    utl::info FLW 160 [format "%s took %.1f s" $step [expr {($now - $::step_start) / 1000.0}]]
    set ::step_start $now
}
set step_start [clock milliseconds]

proc read_spef_corners {file} {
    foreach corner {slow fast} {
        read_spef -corner $corner $file
    }
}

# layers as at global route
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock [setting CLOCK_LAYERS]
foreach adjustment [setting LAYER_ADJUSTMENT] {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}

# extracted timing
# Extraction rewrites every routed net's wire, and a detailed route after it
# found broken nets all over the block (DRT-0206). The routed database is
# therefore extracted in a session of its own.
# insert_buffer numbers its buffers and their nets from one counter, so the
# clock tree's skew buffers left nets named like other buffers, and the SPEF
# reader took clk_skew3969:24 for a pin of that instance (STA-1652). Such nets
# get a suffix first, and the renamed database is what is extracted.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
        utl::error FLW 163 "cannot rename net $name to $new_name"
    }
    incr renamed
}
utl::info FLW 164 "$renamed nets renamed that shared an instance's name"
write_db $build_dir/eco_input.odb
set ::env(EXTRACT_STAGE) eco_input
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
read_spef_corners $build_dir/eco_input.spef
report_stage eco_before
elapsed extraction

# cells and connections before the repair
proc placement {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [placement $inst]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# repair
# On a routed design the resizer reroutes each net that it changes with the
# incremental global router, which must be started first: without it,
# repair_timing crashed in GlobalRouter::addDirtyNet.
global_route -start_incremental
# Nets that repair_design changes are estimated from placement. On the routed
# source, which repair_timing sets itself for a routed design, repair_design
# stopped with RSZ-0074.
est::set_parasitics_src placement
repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]
elapsed repair_design
# Setup is repaired by cell swaps only. Buffering, buffer removal and cloning
# build their trees from global routes, which miss pins on a routed database
# (RSZ-0074) though not on the same block before detailed routing.
repair_timing -setup -setup_margin [setting SETUP_MARGIN] -repair_tns 100 -sequence vt_swap,sizeup,swap
elapsed repair_timing_setup
repair_timing -hold -hold_margin [setting HOLD_MARGIN] -setup_margin 0
elapsed repair_timing_hold

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[placement $inst] eq [dict get $cells_before $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
elapsed detailed_placement

# nets whose pins were added, removed or moved
set added 0
set resized 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[placement $inst] eq [dict get $cells_before $name]} {
        continue
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} {
        incr resized
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set changed [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name 1
    }
}
set rerouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND}} continue
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 161 "ECO: $added cells added, $resized resized,\
 [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}] removed, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
elapsed global_route

# detailed route
# The tree's nets carry double-spacing rules, and a new router session finds
# their existing wires too close to the rails (239 markers on the untouched
# tile, and three more passes over the whole block). The rules are lifted
# from the nets that keep their wires while the others are routed.
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $changed [$net getName]]} {
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
}
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -output_maze $build_dir/logs/eco_maze.log \
    -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
    utl::error FLW 162 "unrouted nets after the ECO's detailed route"
}
dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
}
check_supplies 1
elapsed detailed_route
save_stage eco

# Extraction rewrites the wires, so it follows the save.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/eco.spef
read_spef_corners $build_dir/eco.spef
report_stage eco
report_clock_tree eco
elapsed report
