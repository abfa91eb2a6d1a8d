# dbf_top fill, final database and DEF, extracted timing

source flow/common.tcl
source flow/clock_top.tcl
set ::clock_tree_built 1
open_stage eco

# fill
# Plain fillers only, since decap cells added after routing can break the
# spacing to wires that are already drawn.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
global_connect
check_supplies 1

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# extracted timing
# One SPEF for each corner, since a single read leaves the fast corner's hold
# a few ps off.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
report_clock_tree final
report_stage final
