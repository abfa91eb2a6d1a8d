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

# useful skew
# Swaps cannot mend a setup miss on a path that is SLVT along its length and
# whose capture register is clocked ahead of its launch register. At the top's
# global route, with the on-chip variation derates, beam 0's
# product_high_q[13] was clocked 71.5 ps before its launch register
# in_n_q[6], and u_regs.rdata_held[3] 63.4 ps before common_reg[0][12].
# Such a register gets a delay cell of its own on its clock pin, where the
# paths that it launches and its hold at every corner leave room. Of the
# cells tried, the one kept gives the largest worst of three figures: the
# endpoint's setup slack, the setup slack of the paths from the register less
# their margin, and the register's hold slack less its margin. The new and
# changed nets are estimated from placement until the stage's extraction.
proc to_ps {seconds} {
    return [expr {$seconds * 1e12}]
}
proc worst_slack_of {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return 1e6
    }
    return [to_ps [[lindex $ends 0] slack]]
}
# Names hold brackets, which the timer's patterns read as classes, so the
# register and its endpoint are passed as the timer's own objects.
proc skew_figures {cell endpoint} {
    set arrival [worst_slack_of -to $endpoint -path_delay max -scenes slow]
    set launch [worst_slack_of -from $cell -path_delay max -scenes slow]
    set hold [worst_slack_of -to $cell -path_delay min]
    return [list $arrival $launch $hold]
}
proc skew_merit {figures} {
    lassign $figures arrival launch hold
    return [expr {min($arrival, $launch - [setting SKEW_LAUNCH_MARGIN], $hold - [setting HOLD_MARGIN])}]
}
proc estimate_nets {names} {
    foreach name $names {
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} {
            utl::error FLW 168 "useful skew: no single net named $name"
        }
        est::estimate_parasitic_net $net
    }
}
proc useful_skew {} {
    set block [ord::get_db_block]
    # -slack_max is in the libraries' unit, ps
    set ends [find_timing_paths -path_delay max -scenes slow -slack_max [setting SKEW_TARGET] \
        -group_path_count [setting SKEW_MAX] -endpoint_path_count 1 -sort_by_slack]
    set registers {}
    foreach end $ends {
        set pin [[$end path] pin]
        # The database keeps names with escaped brackets, so the timer's
        # instance is mapped to it rather than looked up by name.
        set name [get_full_name [$pin instance]]
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]
            || [$inst findITerm CLK] eq "NULL" || [dict exists $registers $name]} continue
        dict set registers $name [list [$pin instance] $pin]
    }
    set_wire_rc -clock -layer M5
    set kept 0
    set index 0
    dict for {name objects} $registers {
        lassign $objects cell endpoint
        set inst [sta::sta_to_db_inst $cell]
        set clock_pin [$inst findITerm CLK]
        set leaf [[$clock_pin getNet] getName]
        set before [skew_figures $cell $endpoint]
        set best_cell ""
        set best_merit [skew_merit $before]
        set best_figures $before
        set buffer_name eco_skew_$index
        incr index
        set buffer [add_buffer $leaf [list [sta::find_pin $name/CLK]] [lindex [setting SKEW_CELLS] 0] \
            [pin_location $clock_pin] $buffer_name]
        set out [[output_net $buffer] getName]
        foreach master [setting SKEW_CELLS] {
            replace_cell [$buffer getName] $master
            estimate_nets [list $leaf $out]
            set figures [skew_figures $cell $endpoint]
            set merit [skew_merit $figures]
            if {$merit > $best_merit + [setting SKEW_MIN_GAIN]} {
                set best_cell $master
                set best_merit $merit
                set best_figures $figures
            }
        }
        if {$best_cell eq ""} {
            foreach iterm [[$block findNet $out] getITerms] {
                if {[$iterm getInst] ne $buffer} {
                    $iterm disconnect
                    $iterm connect [$block findNet $leaf]
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy [$block findNet $out]
            estimate_nets [list $leaf]
            utl::info FLW 165 [format "Useful skew: none for %s (setup %.1f ps, launched paths %.1f ps, hold %.1f ps)" \
                [get_full_name $endpoint] {*}$before]
            continue
        }
        replace_cell [$buffer getName] $best_cell
        estimate_nets [list $leaf $out]
        incr kept
        utl::info FLW 166 [format "Useful skew: %s on %s/CLK, setup %.1f to %.1f ps, launched paths %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $best_cell $name [lindex $before 0] [lindex $best_figures 0] [lindex $before 1] [lindex $best_figures 1] \
            [lindex $before 2] [lindex $best_figures 2]]
    }
    utl::info FLW 167 "Useful skew: delay cells on $kept of [dict size $registers] registers"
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
if {[info exists ::env(${prefix}SKEW_CELLS)] && [llength [setting SKEW_CELLS]] > 0} {
    useful_skew
    elapsed useful_skew
}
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
