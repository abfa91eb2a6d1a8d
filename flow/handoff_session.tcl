# One corner of a level's final database, constrained as its timing views are

source flow/common.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir/checks

# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold at the next level. So each session loads
# one corner's libraries and nothing else.
source $::env(PLATFORM_TCL)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
    read_liberty $lib
}
read_db $build_dir/final.odb

# constraints without port drivers
# A driver on a clock port would count into every arc of the view. The tile's
# SDC leaves its drivers out under ::abstract_views. The top's SDC has no such
# switch, so set_driving_cell is made a no-op while an SDC is read.
set ::abstract_views 1
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# clock slew at the block's clock pins
# The views' check and delay arcs are scalars in the input slew, so they hold
# for this one clock slew.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports [get_full_name $source]]
    }
}
