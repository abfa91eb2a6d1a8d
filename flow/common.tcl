# Shared set-up for the flow's own OpenROAD stages

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC)
set_thread_count $::env(THREADS)

proc read_libraries {} {
    source $::env(PLATFORM_TCL)
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc open_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage.odb
    read_constraints
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_verilog $::build_dir/$stage.v
}

# Summary lines for the run log, then the worst paths
proc report_stage {stage} {
    set report $::build_dir/reports/$stage.txt
    file mkdir [file dirname $report]
    set channel [open $report w]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            puts $channel [format "%s %s wns %.1f ps tns %.1f ps" $corner $check \
                [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
        }
    }
    set cells 0
    set slvt 0
    set area 0.0
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    puts $channel [format "cells %d, SLVT %.1f%%, cell area %.1f um2" $cells [expr {100.0 * $slvt / $cells}] $area]
    close $channel
    puts [exec cat $report]
    report_checks -path_delay max -group_path_count 10 -format end -scenes slow >> $report
    report_checks -path_delay max -fields {slew cap fanout} -scenes slow >> $report
    report_checks -path_delay min -scenes fast >> $report
}

# Every supply pin on its net, and every supply net connected in metal. Before
# legalization the cells' own rail pins are left out of the metal check.
proc check_supplies {{legal 0}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        utl::error FLW 130 "[llength $open] supply pins are not on their nets, first [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {$legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
}
