# Clock-gate test enables from test_mode to the scan-enable tree, a metal-only
# ECO on a level's routed and filled release database

source flow/common.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc elapsed {step} {
    set now [clock milliseconds]
    utl::info FLW 180 [format "%s took %.1f s" $step [expr {($now - $::step_start) / 1000.0}]]
    set ::step_start $now
}
set step_start [clock milliseconds]

# buffer trees
# Inverters would turn the enable over, so a tree ends at the first cell that
# is not a buffer.
proc buffer_tree {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 181 "no port $port"
    }
    set nets {}
    set todo [list [$bterm getNet]]
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
    return $nets
}
set scan_nets [buffer_tree scan_en]
set test_nets [buffer_tree test_mode]
utl::info FLW 182 "scan_en tree: [llength $scan_nets] nets, test_mode tree: [llength $test_nets] nets"

# clock gates
set gates {}
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_GATE_MASTERS) [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    utl::error FLW 183 "no clock gates of $::env(ECO_GATE_MASTERS)"
}

# candidate branches for each gate, nearest first
# A branch's distance is that from the gate to the nearest cell on it, the
# driver or a load, centre to centre.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set net_cells {}
foreach net $scan_nets {
    set points {}
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend points [centre [$iterm getInst]]
        }
    }
    dict set net_cells [$net getName] $points
}
set candidates {}
set moves 0
foreach gate $gates {
    set se [$gate findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL" || [lsearch -exact $test_nets $net] < 0} {
        utl::error FLW 184 "[$gate getName]/SE is not on the test_mode tree"
    }
    lassign [centre $gate] x y
    set distances {}
    dict for {name points} $net_cells {
        set nearest ""
        foreach point $points {
            lassign $point px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest ne ""} {
            lappend distances [list $name $nearest]
        }
    }
    dict set candidates [$gate getName] [lsort -integer -index 1 $distances]
}

# move the test enables
# The incremental router must be started before any connection changes.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
foreach adjustment $::env(ECO_LAYER_ADJUSTMENT) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}
global_route -start_incremental

set changed {}
set choice {}
foreach gate $gates {
    set se [$gate findITerm SE]
    dict set changed [[$se getNet] getName] 1
    lassign [lindex [dict get $candidates [$gate getName]] 0] name distance
    $se disconnect
    $se connect [$block findNet $name]
    dict set changed $name 1
    dict set choice [$gate getName] 0
    incr moves
}
utl::info FLW 185 "$moves clock-gate test enables moved to [llength [lsort -unique [lmap {gate index} $choice {lindex [lindex [dict get $candidates $gate] $index] 0}]]] scan_en branches"

# slew and capacitance of the branches that gained loads
# The branches are estimated from placement. One that misses a limit gives its
# farthest gate to that gate's next branch, and the branches are checked
# again. Only if no branch is left for a gate does the stage stop, since a new
# buffer would make this a placement ECO.
estimate_parasitics -placement
proc branch_misses {name} {
    set net [get_nets -quiet $name]
    est::estimate_parasitic_net $net
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net $net -violators
    set text [sta::redirect_string_end]
    return [string match *VIOLATED* $text]
}
set rounds 0
while 1 {
    set missing {}
    foreach name [lsort -unique [lmap {gate index} $choice {lindex [lindex [dict get $candidates $gate] $index] 0}]] {
        if {[branch_misses $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing] == 0} break
    incr rounds
    foreach name $missing {
        set farthest ""
        set farthest_distance -1
        dict for {gate index} $choice {
            lassign [lindex [dict get $candidates $gate] $index] branch distance
            if {$branch eq $name && $distance > $farthest_distance} {
                set farthest $gate
                set farthest_distance $distance
            }
        }
        set index [expr {[dict get $choice $farthest] + 1}]
        if {$index >= [llength [dict get $candidates $farthest]]} {
            utl::error FLW 186 "no scan_en branch left for $farthest: a new buffer is needed"
        }
        dict set choice $farthest $index
        set branch [lindex [lindex [dict get $candidates $farthest] $index] 0]
        set se [[$block findInst $farthest] findITerm SE]
        $se disconnect
        $se connect [$block findNet $branch]
        dict set changed $branch 1
        utl::info FLW 187 "$farthest moved from $name to $branch for its slew or capacitance"
    }
}
utl::info FLW 188 "branch limits met after $rounds rounds of rebalancing"
elapsed moves

# route the changed nets
set rerouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    incr rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 189 "$rerouted nets to route again: [lsort [dict keys $changed]]"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
elapsed global_route

# The tree's nets carry double-spacing rules, and a new router session finds
# their existing wires too close to the rails. The rules are lifted from the
# nets that keep their wires while the others are routed.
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
    utl::error FLW 190 "unrouted nets after the ECO's detailed route"
}
dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
}
check_supplies 1
elapsed detailed_route

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# extracted timing and the branches' limits
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
set missed 0
foreach name [lsort [dict keys $changed]] {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net [get_nets $name] -violators
    set text [sta::redirect_string_end]
    if {[string match *VIOLATED* $text]} {
        puts $text
        incr missed
    }
}
if {$missed > 0} {
    utl::error FLW 191 "$missed rerouted nets miss their slew or capacitance limit"
}
report_stage final
elapsed report
