# Global placement with scan stitching

source flow/common.tcl
source flow/scan.tcl
open_stage grid
set_dont_use $::env(DONT_USE_CELLS)

# centre stage
# The chain's centre add and the adder tree's total stage sit between the
# spine's west and east halves. Left free, the placer pulled the centre
# registers 114 um east of their adders, across the centre column (top-be-8,
# -47 ps at SS). Their registers are held in the passage through the column
# while the placer runs, so that the adders settle between them, and are let
# go for legalization and repair. Each of the four parts takes two rows,
# node_sum and then centre_sum, with the bits spread across the passage.
if {$level eq "dbf_top"} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set passage_low [$die yMin]
    set passage_high [$die yMax]
    set passage_west [$die xMax]
    set passage_east [$die xMin]
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set passage_west [expr {min($passage_west, [$box xMin])}]
        set passage_east [expr {max($passage_east, [$box xMax])}]
        if {[$box yMax] < $middle} {
            set passage_low [expr {max($passage_low, [$box yMax])}]
        } else {
            set passage_high [expr {min($passage_high, [$box yMin])}]
        }
    }
    set seed_rows {}
    for {set part 0} {$part < 4} {incr part} {
        lappend seed_rows [list u_adder_tree.node_sum $part 19] [list u_chain.centre_sum $part 20]
    }
    set row_pitch [expr {($passage_high - $passage_low) / double([llength $seed_rows])}]
    set seeds {}
    set row_index 0
    foreach row $seed_rows {
        lassign $row prefix part width
        set y [expr {round($passage_low + ($row_index + 0.5) * $row_pitch)}]
        foreach inst [$block getInsts] {
            set name [string map {\\ ""} [$inst getName]]
            if {[string first "$prefix\[" $name] != 0 || ![regexp {\[(\d+)\]} $name -> index]} continue
            set bit [expr {$index - $part * $width}]
            if {$bit < 0 || $bit >= $width} continue
            $inst setLocation [expr {round($passage_west + ($bit + 0.5) * ($passage_east - $passage_west) / double($width))}] $y
            $inst setPlacementStatus FIRM
            lappend seeds $inst
        }
        incr row_index
    }
    utl::info FLW 103 [format "%d centre-stage registers held in the passage from y %.2f to %.2f um" \
        [llength $seeds] [expr {double($passage_low) / $units}] [expr {double($passage_high) / $units}]]
}

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
if {$level eq "dbf_top"} {
    foreach inst $seeds {
        $inst setPlacementStatus PLACED
    }
}

# scan chains
if {$level eq "dbf_tile"} {
    stitch_domain clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}
} else {
    stitch_domain clk {{scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]}}
    stitch_domain cfg_clk {{scan_in[6] scan_out[6]}}
}

# port buffers, placed at their pins
# scan_en and test_mode are held by case analysis in both modes, which hides
# them from buffer_ports. They do switch on the tester, so they are buffered
# with the case analysis lifted, then the SDC is read again.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
read_constraints
global_connect
check_supplies
estimate_parasitics -placement

# Every endpoint must be timed.
check_setup -verbose -unconstrained_endpoints

report_stage global_place
save_stage global_place
