# dbf_tile abstract for the top: LEF, and Liberty for one corner per session

source flow/common.tcl
set corner $::env(VIEW_CORNER)

# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold at the top. So each session loads one.
source $::env(PLATFORM_TCL)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
set source $::env(VIEW_SOURCE)
file mkdir $build_dir/views
read_db $build_dir/$source.odb

# The views are timed without port drivers, since a driver on clk would
# count into every arc.
set ::abstract_views 1
if {$source ne "placed"} {
    set ::clock_tree_built 1
}
read_constraints

# clock slew at the tile pins
# The views' arcs are scalars, so they hold for one clock slew only. An
# undriven clk gives 0 ps, which made the first clock buffer 14 ps faster
# than behind the top's branch buffers, where the pins saw 48 to 71 ps.
set_input_transition $::env(TILE_VIEW_CLOCK_SLEW) [get_ports clk]

# extract_parasitics leaves the timer without wires until the SPEF is read
# back. Views written without that read missed the tile's clock wires, and
# gave hold times at the inputs 25 ps short.
if {$source in {final routed}} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build_dir/views/dbf_tile_$corner.spef
    read_spef $build_dir/views/dbf_tile_$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name dbf_tile_$corner -cell_name dbf_tile $build_dir/views/dbf_tile_$corner.lib

# The tile keeps M1 to M5 to itself: obstructions over the whole tile on
# those layers leave only M6 and up to the top.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $build_dir/views/dbf_tile.lef
}
