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

# net names
# insert_buffer numbers its buffers and their nets from one counter, so the
# clock tree's skew buffers left nets named like other buffers (the net
# clk_skew3920 beside the instance clk_skew3920). A SPEF reader takes
# clk_skew3920:47 for a pin of that instance: over 1,000 STA-1652 warnings in
# top-be-7. Such nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
        utl::error FLW 151 "cannot rename net $name to $new_name"
    }
    incr renamed
}
utl::info FLW 150 "$renamed nets renamed that shared an instance's name"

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
