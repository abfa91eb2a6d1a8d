# dbf_tile floorplan: outline, pins and scan flops

source flow/common.tcl
source flow/scan.tcl

read_libraries
read_verilog $build_dir/synth.v
link_design $level
read_constraints

swap_to_scan

# outline
# The tile is square at the starting utilization, counted with the scan flops.
# Sides snap up to 0.54 um, two rows, so that a mirrored tile keeps the
# row pattern at the top.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set margin $::env(TILE_MARGIN)
set core_side [expr {sqrt($cell_area / $::env(TILE_UTILIZATION))}]
set side [expr {ceil(($core_side + 2 * $margin) / 0.54) * 0.54}]
set core_top [expr {$side - $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $side $side] \
    -core_area [list $margin $margin $core_top $core_top]
source $::env(MAKE_TRACKS)
utl::info FLW 110 [format "Tile side %.2f um, cell area %.1f um2, utilization %.3f" \
    $side $cell_area [expr {$cell_area / ($core_top - $margin) / ($core_top - $margin)}]]

repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# pins
# Every pin is on the north edge, which faces the spine at the top, with clk
# in the middle. Beam 0's ports fill the west half and beam 1's the east half,
# so that each beam's logic can lie on its own side of the register file.
# The shared sample and scan ports are next to the clock.
set per_beam {out_i out_q load_en load_offset load_weight_i load_weight_q load_taps}
set widths {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
        if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
            dict set widths $bus [expr {$bit + 1}]
        }
    }
}
set beam_pins {{} {}}
foreach bus $per_beam {
    set half [expr {[dict get $widths $bus] / 2}]
    for {set bit 0} {$bit < 2 * $half} {incr bit} {
        set beam [expr {$bit / $half}]
        lset beam_pins $beam [concat [lindex $beam_pins $beam] [list "$bus\[$bit\]"]]
    }
}
set west_shared {rst_n test_mode scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
set east_shared {scan_en scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend west_shared "sample_i\[$bit\]"
    lappend east_shared "sample_q\[$bit\]"
}
set west [concat [lindex $beam_pins 0] $west_shared]
set east [concat [lreverse $east_shared] [lreverse [lindex $beam_pins 1]]]

set middle [expr {$side / 2}]
set pin_gap 1.0
place_pin -pin_name clk -layer M5 -location [list $middle $side] -pin_size {0.024 0.384} -force_to_die_boundary
set_io_pin_constraint -pin_names $west -region top:[expr {$margin}]-[expr {$middle - $pin_gap}] -group -order
set_io_pin_constraint -pin_names $east -region top:[expr {$middle + $pin_gap}]-[expr {$side - $margin}] -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

save_stage floorplan
