# dbf_top floorplan: outline, tiles, SRAM stacks and pins

source flow/common.tcl
source flow/scan.tcl

read_libraries
read_verilog $build_dir/synth.v
link_design $level
read_constraints

swap_to_scan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::units}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# sizes
set tile_master [[ord::get_db] findMaster dbf_tile]
set delay_master [[ord::get_db] findMaster fakeram7_256x32]
set table_master [[ord::get_db] findMaster fakeram_256x64]
set tile_side [microns [$tile_master getWidth]]
set delay_width [microns [$delay_master getWidth]]
set sram_height [microns [$delay_master getHeight]]
set table_width [microns [$table_master getWidth]]
set channel $::env(TOP_TILE_CHANNEL)
set pin_channel $::env(TOP_PIN_CHANNEL)
set margin 2.16

# outline
# The centre column holds, west to east, a pin channel, the two delay-line
# stacks back to back (R0 with pins west, MY with pins east), their east pin
# channel, the tap-table stack (MY), its pin channel and 10 um for the column's
# own logic. Tiles snap to 0.432 um (sites and M5 tracks), the plain channels
# round down and the column rounds up. The spine height then follows from
# the 2:1 outline.
set column_logic 10.0
set column [expr {3 * $pin_channel + 2 * $delay_width + $table_width + $column_logic}]
set tile_x [list [snap_up $margin 0.432]]
lappend tile_x [snap_down [expr {[lindex $tile_x 0] + $tile_side + $channel}] 0.432]
set column_west [expr {[lindex $tile_x 1] + $tile_side}]
lappend tile_x [snap_up [expr {$column_west + $column}] 0.432]
set column_east [lindex $tile_x 2]
lappend tile_x [snap_down [expr {$column_east + $tile_side + $channel}] 0.432]
set width [snap_up [expr {[lindex $tile_x 3] + $tile_side + $margin}] 0.216]
set height [expr {$width / 2}]
set spine [expr {$height - 2 * $margin - 2 * $tile_side}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list 1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]]
source $::env(MAKE_TRACKS)
utl::info FLW 120 [format "Top %.2f x %.2f um, tile %.2f um, centre column %.2f um, spine %.2f um" \
    $width $height $tile_side [expr {$column_east - $column_west}] $spine]

# tiles
# South row R0 with pins north, north row MX with pins south, both facing the
# spine. Tiles 1 and 2 (5 and 6) stand on either side of the centre column.
set north_y [snap_down [expr {$height - $margin - $tile_side}] 0.54]
for {set index 0} {$index < 4} {incr index} {
    set x [lindex $tile_x $index]
    place_macro -macro_name u_tile$index -location [list $x [snap_up $margin 0.54]] -orientation R0
    place_macro -macro_name u_tile[expr {$index + 4}] -location [list $x $north_y] -orientation MX
}

# SRAM stacks
# The SRAMs stay upright, so their M4 supply rails run across the M5 straps.
# Each stack is split at the spine into halves that stand against the core's
# south and north edges. The gap between them is a passage through the centre
# column for the chain, the adder tree and their repeaters. With the stacks
# whole, the chain crossed some 58 um where no repeater could stand, and the
# placer split the centre add from its registers (top-be-8, -47 ps at SS).
# The outer tiles' lines take the slots next to the spine, since their routes
# to the spine are longest. Stacked SRAMs stand 1 um or more apart. Abutted,
# each lowest read-data pin sat 24 nm short of the M4 spacing to the
# obstruction of the SRAM below, and the detailed router could not clear the
# seven markers (top-be-4).
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_box [$block getCoreArea]
set core_low [microns [$core_box yMin]]
set rows [expr {int(([microns [$core_box yMax]] - $core_low) / $row_height + 1e-6)}]
set core_high [expr {$core_low + $rows * $row_height}]
set delay_srams [instances_of fakeram7_256x32]
set sram_pitch [snap_up [expr {$sram_height + 1.0}] 0.54]
set slot_y [list $core_low [expr {$core_low + $sram_pitch}]]
set upper [expr {$core_low + [snap_down [expr {$core_high - $sram_height - $core_low}] $row_height]}]
lappend slot_y [expr {$upper - $sram_pitch}] $upper
set passage_low [expr {[lindex $slot_y 1] + $sram_height}]
set passage_high [lindex $slot_y 2]
utl::info FLW 121 [format "Spine passage through the centre column from y %.2f to %.2f um" $passage_low $passage_high]
set west_stack_x [snap_up [expr {$column_west + $pin_channel}] 0.432]
set east_stack_x [snap_up [expr {$west_stack_x + $delay_width}] 0.432]
foreach {channel_index slot} {1 0 0 1 4 2 5 3} {
    place_macro -macro_name [lindex $delay_srams $channel_index] \
        -location [list $west_stack_x [lindex $slot_y $slot]] -orientation R0
}
foreach {channel_index slot} {2 0 3 1 7 2 6 3} {
    place_macro -macro_name [lindex $delay_srams $channel_index] \
        -location [list $east_stack_x [lindex $slot_y $slot]] -orientation MY
}

# The tap tables stand on either side of the passage, beam 0 below beam 1.
set table_srams [instances_of fakeram_256x64]
set table_x [snap_up [expr {$east_stack_x + $delay_width + $pin_channel}] 0.432]
foreach sram $table_srams slot {1 2} {
    place_macro -macro_name $sram -location [list $table_x [lindex $slot_y $slot]] -orientation MY
}

# pin channels
# The placer would fill the channels in front of the SRAM pins, and global
# routing then overflows at their mouths. Soft blockages keep them for
# routing and for the hold buffers that the SRAM inputs need. The passage
# stays open.
set stack_top [expr {$upper + $sram_height}]
set table_west [expr {$table_x + $table_width}]
set table_top [expr {[lindex $slot_y 2] + $sram_height}]
foreach {x_low x_high y_low y_high} [list \
    [expr {$west_stack_x - $pin_channel}] $west_stack_x $core_low $passage_low \
    [expr {$west_stack_x - $pin_channel}] $west_stack_x $passage_high $stack_top \
    [expr {$east_stack_x + $delay_width}] $table_x $core_low $passage_low \
    [expr {$east_stack_x + $delay_width}] $table_x $passage_high $stack_top \
    $table_west [expr {$table_west + $pin_channel}] [lindex $slot_y 1] $passage_low \
    $table_west [expr {$table_west + $pin_channel}] $passage_high $table_top] {
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x_low * $units)}] [expr {round($y_low * $units)}] \
        [expr {round($x_high * $units)}] [expr {round($y_high * $units)}]]
    $blockage setSoft
}

repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# pins
# clk enters at the south-west corner, samples come in on the south edge under
# the centre column, partial sums cross the spine from west to east, and the
# register port and test pins sit on the north edge above the column.
set spine_low [expr {$margin + $tile_side + 1}]
set spine_high [expr {$height - $margin - $tile_side - 1}]
set pins_west [expr {$column_west + 1}]
set pins_east [expr {$column_east - 1}]
place_pin -pin_name clk -layer M5 -location [list 1.0 0] -pin_size {0.024 0.384} -force_to_die_boundary
set_io_pin_constraint -region bottom:$pins_west-$pins_east \
    -pin_names [get_ports {sample_i* sample_q*}]
set_io_pin_constraint -region left:$spine_low-$spine_high -pin_names [get_ports up_*]
set_io_pin_constraint -region right:$spine_low-$spine_high -pin_names [get_ports dn_*]
set_io_pin_constraint -region top:$pins_west-$pins_east \
    -pin_names [get_ports {rst_n cfg_* test_mode scan_*}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

save_stage floorplan
