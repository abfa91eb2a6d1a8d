# dbf_top clock tree, hold repair and legalization

source flow/common.tcl
source flow/clock_top.tcl
open_stage placed
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_cell $::env(TOP_TRUNK_CELL)

# The platform estimates clock wires at 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer M5

# SRAM and tile clock pins off the tree
# The tree builder puts SRAMs and tiles on one macro tree with the clock
# gates, which clocks the SRAMs far from their registers and drives several
# tiles from one buffer. Both are hung on the tree once it is built.
set sram_clock_pins {}
set tile_clock_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        lappend sram_clock_pins [$inst findITerm clk]
    } elseif {$master eq "dbf_tile"} {
        lappend tile_clock_pins [$inst findITerm clk]
    }
}
foreach pin [concat $sram_clock_pins $tile_clock_pins] {
    $pin disconnect
}

# trunk
# clk enters at the south-west corner, and the trunk climbs to the spine and
# runs east to a root beside the centre column. Its cells are BUFx24, which
# the tree builder does not use itself, since it skips a root net whose
# driver is one of its own buffers (CTS-0105).
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set column_west [[$block getDieArea] xMax]
foreach pin $tile_clock_pins {
    set box [[$pin getInst] getBBox]
    if {[$box yMin] < $spine_high / 2} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
foreach pin $sram_clock_pins {
    set column_west [expr {min($column_west, [[[$pin getInst] getBBox] xMin])}]
}
set spine_y [expr {($spine_low + $spine_high) / 2.0 / $units}]
set clock_port [[$block findBTerm clk] getBBox]
set trunk_start [expr {[$clock_port xMax] / double($units) + 5.0}]
set root_x [expr {$column_west / double($units) - 6.0}]

set net clk
set index 0
foreach x [list $trunk_start $root_x] {
    set buffer [insert_buffer -net $net -buffer_cell $trunk_cell -location [list $x $spine_y] \
        -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
    set net [[output_net [sta::sta_to_db_inst $buffer]] getName]
    incr index
}
set root_net $net
utl::info FLW 140 [format "Clock trunk from (%.1f, 0) through the spine at y %.1f um to its root at x %.1f um" \
    [expr {[$clock_port xMin] / double($units)}] $spine_y $root_x]

# register tree
# Given its roots, the builder makes a tree only on the nets that it is
# given, so every gated clock is listed. Clock buffers stay LVT.
set roots [list $root_net cfg_clk]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend roots [[[$inst findITerm GCLK] getNet] getName]
    }
}
set fast_buffers [get_lib_cells {*/BUF*_SL */INV*_SL}]
set_dont_use $fast_buffers
clock_tree_synthesis -clk_nets $roots {*}$::env(TOP_CTS_ARGS)
unset_dont_use $fast_buffers
set_dont_use $::env(DONT_USE_CELLS)

set register_loads {}
foreach iterm [[$block findNet $root_net] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend register_loads [$iterm getInst]
    }
}

# tile tree
# The tiles' clock pins pair up north and south of the spine at four x
# positions. Each half of the die gets a branch buffer on the spine between
# its two pairs, fed straight from the root to keep the insertion short, and
# driving its four tile pins. On the final tile's views a pin is 8.8 fF, so
# the leaf BUFx24 that each pin had (needed while the placed tile's view
# showed its whole clock net, 556 fF) only added 38 ps (top-be-6: pins at 338
# to 354 ps at global route against the split's 330). The east branch is 60 um
# further from the root, which costs its tiles some 15 ps against the west ones.
set tile_tree {}
set halves {west {} east {}}
foreach pin $tile_clock_pins {
    $pin connect [$block findNet $root_net]
    lassign [pin_location $pin] x y
    set tile [[$pin getInst] getName]
    dict lappend halves [expr {$x < $root_x ? "west" : "east"}] [list $tile/clk $x]
}
foreach half {west east} {
    set pins {}
    set total 0.0
    foreach entry [dict get $halves $half] {
        lassign $entry pin x
        lappend pins $pin
        set total [expr {$total + $x}]
    }
    set branch_x [expr {$total / [llength $pins]}]
    set branch [add_buffer $root_net $pins $trunk_cell [list $branch_x $spine_y] clk_tiles_$half]
    lappend tile_tree [$branch getName]
}

# tile pins
# The east branch's pins came 15 ps after the west ones and the pins spread
# over 37 ps (top-be-8), which went straight into the flat skew. Early pins
# get a delay cell of their own, on the spine side of the pin.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set tile_pins {}
foreach pin $tile_clock_pins {
    lappend tile_pins [[$pin getInst] getName]/clk
}
equalize_pins $tile_pins $spine_y $::env(TOP_SKEW_TOLERANCE) $::env(TOP_DELAY_CELLS) 2

# balance
# The tiles' registers see the tile pin's arrival plus the tile's own
# insertion from its Liberty view. The top's registers are delayed by buffers
# ahead of the register tree, one at a time, until the tiles' registers sit in
# the middle of the window that the skew step below leaves the top's ones in
# (below their latest). Each buffer is tried as every delay cell and kept as
# the one that comes closest, or taken out if none brings them closer. A
# BUFx4 alone moved the top's registers 76 ps (top-be-5), past the tiles.
proc balance_error {window} {
    return [expr {[tile_mean slow] - ([register_max slow] - $window / 2.0)}]
}
for {set step 0} {$step < $::env(TOP_BALANCE_STEPS)} {incr step} {
    estimate_parasitics -placement
    set late [balance_error $::env(TOP_SKEW_WINDOW)]
    utl::info FLW 144 [format "Tiles' registers %.1f ps after the middle of the top's window" $late]
    if {$late < $::env(TOP_BALANCE_TOLERANCE)} break
    set pins {}
    foreach inst $register_loads {
        lappend pins [$inst getName]/A
    }
    set delay [add_buffer $root_net $pins [lindex $::env(TOP_DELAY_CELLS) 0] [list $root_x $spine_y] clk_balance]
    lassign [fit_buffer $delay $::env(TOP_DELAY_CELLS) [list apply {{window} {
        return [expr {abs([balance_error $window])}]}} $::env(TOP_SKEW_WINDOW)]] cell error
    if {$error >= abs($late)} {
        utl::info FLW 148 [format "No delay cell brings the tiles' registers closer than %.1f ps" $late]
        drop_buffer $delay
        break
    }
    utl::info FLW 149 [format "Balance buffer %s: %s" [$delay getName] $cell]
    set register_loads [list $delay]
}

# skew
# The tree builder balances the gated branches coarsely: after it the top's
# registers spread over 103 ps at slow (top-be-5), against 100 ps for the
# whole hierarchy. Leaf nets clocked well ahead of the latest register get a
# delay buffer each.
equalize_leaves $::env(TOP_SKEW_WINDOW) $::env(TOP_SKEW_TOLERANCE) $::env(TOP_SKEW_CELL) 4
report_clock_tree cts_skew

# SRAM clock pins onto the register tree
# Each SRAM gets a BUFx4 of its own, fed from the register-tree net nearby
# whose arrival lets it lead the top's registers by the set amount.
estimate_parasitics -placement
set target [expr {[register_mean slow] - $::env(TOP_SRAM_CLOCK_LEAD)}]
set candidates {}
foreach buffer [tree_buffers $root_net $tile_tree] {
    # the builder's dummy loads drive nothing
    if {[output_net $buffer] eq "NULL"} continue
    lappend candidates [list $buffer [pin_location [$buffer findITerm Y]] \
        [clock_arrival [get_pins [$buffer getName]/Y] slow max]]
}
set feeds {}
foreach pin $sram_clock_pins {
    lassign [pin_location $pin] x y
    set best ""
    set best_error inf
    foreach candidate $candidates {
        lassign $candidate buffer location arrival
        lassign $location buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$arrival eq "" || $distance > $::env(TOP_SRAM_FEED_DISTANCE)} continue
        set error [expr {abs($arrival + $::env(TOP_SRAM_STAGE_DELAY) - $target)}]
        if {$error < $best_error} {
            set best $buffer
            set best_error $error
        }
    }
    if {$best eq ""} {
        utl::error FLW 145 "no register-tree buffer within $::env(TOP_SRAM_FEED_DISTANCE) um of [[$pin getInst] getName]"
    }
    lappend feeds [list $pin [output_net $best] $x $y]
}

# The estimate goes stale once a pin joins a net outside the resizer, so the
# pins are joined first and the parasitics estimated again before buffering.
foreach feed $feeds {
    lassign $feed pin net
    $pin connect $net
}
estimate_parasitics -placement
foreach feed $feeds {
    lassign $feed pin net x y
    add_buffer [$net getName] [list [[$pin getInst] getName]/clk] BUFx4_ASAP7_75t_L [list $x $y] clk_sram
}

# scan chains along the tree
# The chains were ordered by location at global placement, before the tree
# existed, and neighbours on branches far apart missed hold at the fast
# corner (top-be-8). Each chain keeps its flops and follows the tree instead.
source flow/scan.tcl
source flow/scan_order.tcl
restitch_by_clock clk {{scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]}}
restitch_by_clock cfg_clk {{scan_in[6] scan_out[6]}}

read_constraints
set_wire_rc -clock -layer M5
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_tree

# test controls
# scan_en and test_mode are constants in both modes, so no repair sees the
# slew on their nets. Their case analysis is lifted for one electrical repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# setup and hold repair
# The SRAM inputs need 50 ps of hold at both corners. In top-be-4 the first
# hold pass stopped 37 ps short (RSZ-0064), and a second one in a new session
# met the margin, so a second pass follows legalization.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(TOP_HOLD_SLACK_MARGIN) -setup_margin 0

detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(TOP_HOLD_SLACK_MARGIN) -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1
estimate_parasitics -placement

report_clock_tree cts
report_stage cts
save_stage cts
