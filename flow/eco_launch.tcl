# Launch gate of the register port: one AOI21 on release 1.1's routed and
# filled top, so that in test_mode a request waits for the first stage of the
# cfg_clk rst_n synchronizer

source flow/common.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

proc elapsed {step} {
    set now [clock milliseconds]
    utl::info FLW 200 [format "%s took %.1f s" $step [expr {($now - $::step_start) / 1000.0}]]
    set ::step_start $now
}
set step_start [clock milliseconds]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 201 "no instance $name"
    }
    return $inst
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        utl::error FLW 202 "[$inst getName] is $master, not $pattern"
    }
}

# the synthesized gates
# Synthesis gave the launch term idle & cfg_req & !ack_sync & clk_rst_n one
# AND4 (_31684_), and clk_rst_n comes from an inverter (_31677_) behind the
# test_mode select (_31676_). Each is checked before it is changed.
set launch [find_inst _31684_]
expect_master $launch AND4*
set inverter [find_inst _31677_]
expect_master $inverter INV*
set select [find_inst _31676_]
expect_master $select OA21*
set capture [find_inst {u_host_clk_rst_sync.capture\[0\]$_DFF_PN0_}]

set clk_rst_net [[$inverter findITerm Y] getNet]
set launch_pins {}
foreach iterm [$launch getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $clk_rst_net} {
        lappend launch_pins $iterm
    }
}
if {[llength $launch_pins] != 1} {
    utl::error FLW 203 "[$launch getName] has [llength $launch_pins] inputs on [$clk_rst_net getName]"
}
set launch_pin [lindex $launch_pins 0]
set clk_rst_low_net [[$inverter findITerm A] getNet]
if {[driver $clk_rst_low_net] ne $select} {
    utl::error FLW 203 "[$clk_rst_low_net getName] is not driven by [$select getName]"
}
set test_mode_net [[$select findITerm A2] getNet]
set test_mode_driver [driver $test_mode_net]
if {!([$test_mode_net getName] eq "test_mode" || ($test_mode_driver ne "NULL"
        && [string match BUF* [[$test_mode_driver getMaster] getName]]))} {
    utl::error FLW 203 "[$select getName]/A2 is on [$test_mode_net getName], not on the test_mode tree"
}
set capture_net [[$capture findITerm QN] getNet]
utl::info FLW 204 "launch pin [$launch getName]/[[$launch_pin getMTerm] getName] on [$clk_rst_net getName],\
    inputs [$capture_net getName] [$test_mode_net getName] [$clk_rst_low_net getName]"

# a place for the gate
# The gate takes the nearest run of fillers in one row that is wide enough
# for it, so that no other cell moves. The run's fillers go, and the sites
# left over are filled again.
set master [$db findMaster $::env(LAUNCH_GATE_MASTER)]
if {$master eq "NULL"} {
    utl::error FLW 205 "no master $::env(LAUNCH_GATE_MASTER)"
}
set width [$master getWidth]
set box [$launch getBBox]
set launch_x [expr {([$box xMin] + [$box xMax]) / 2}]
set launch_y [expr {([$box yMin] + [$box yMax]) / 2}]

set rows {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set best ""
dict for {y fillers} $rows {
    set run {}
    set run_end ""
    foreach filler [concat [lsort -integer -index 0 $fillers] {{-1 -1 NULL}}] {
        lassign $filler x0 x1 inst
        if {$run ne "" && $x0 != $run_end} {
            set start [lindex $run 0 0]
            if {$run_end - $start >= $width} {
                set centre_x [expr {$start + $width / 2}]
                set distance [expr {abs($centre_x - $launch_x) + abs($y - $launch_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $y $start $run]
                }
            }
            set run {}
        }
        if {$inst ne "NULL"} {
            lappend run $filler
            set run_end $x1
        }
    }
}
if {$best eq ""} {
    utl::error FLW 205 "no run of fillers wide enough for $::env(LAUNCH_GATE_MASTER)"
}
lassign $best distance y start run
set orient [[lindex $run 0 2] getOrient]
set removed {}
foreach filler $run {
    lassign $filler x0 x1 inst
    if {$x0 < $start + $width} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
set gate [odb::dbInst_create $block $master eco_launch_gate]
$gate setOrient $orient
$gate setLocation $start $y
$gate setPlacementStatus PLACED
set units [$block getDbUnitsPerMicron]
utl::info FLW 206 [format "%s placed at (%.3f, %.3f) um, %.3f um from the launch gate, in place of %s" \
    [$gate getName] [expr {double($start) / $units}] [expr {double($y) / $units}] \
    [expr {double($distance) / $units}] [lsort $removed]]

# The incremental router must be started before any connection changes.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
foreach adjustment $::env(ECO_LAYER_ADJUSTMENT) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}
global_route -start_incremental

# connections
# launch & clk_rst_n becomes launch & clk_rst_n & (capture[0] | !test_mode),
# which is !(!capture[0] & test_mode | !clk_rst_n), with QN for !capture[0].
set gate_net [odb::dbNet_create $block eco_launch_rst_n]
[$gate findITerm A1] connect $capture_net
[$gate findITerm A2] connect $test_mode_net
[$gate findITerm B] connect $clk_rst_low_net
[$gate findITerm Y] connect $gate_net
$launch_pin disconnect
$launch_pin connect $gate_net
set before [llength [$block getInsts]]
filler_placement $::env(TOP_FILL_CELLS)
utl::info FLW 206 "[expr {[llength [$block getInsts]] - $before}] fillers placed in the sites left over"
check_placement -verbose
global_connect
elapsed gate

# route the changed nets
set changed [list $capture_net $test_mode_net $clk_rst_low_net $clk_rst_net $gate_net]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 207 "[llength $changed] nets to route again: [lsort [lmap net $changed {$net getName}]]"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
elapsed global_route

# The tree's nets carry double-spacing rules, and a new router session finds
# their existing wires too close to the rails. The rules are lifted from the
# nets that keep their wires while the others are routed.
set rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [lsearch -exact $changed $net] < 0} {
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
}
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -output_maze $build_dir/logs/eco_maze.log \
    -drc_report_iter_step 10 -verbose 1
if {![design_is_routed]} {
    utl::error FLW 208 "unrouted nets after the ECO's detailed route"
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

# extracted timing and the changed nets' limits
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
set missed 0
foreach net $changed {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]] -violators
    set text [sta::redirect_string_end]
    if {[string match *VIOLATED* $text]} {
        puts $text
        incr missed
    }
}
if {$missed > 0} {
    utl::error FLW 209 "$missed rerouted nets miss their slew or capacitance limit"
}
report_checks -through [get_pins eco_launch_gate/Y] -path_delay min_max -format full_clock_expanded
report_stage final
elapsed report
