# Extracted parasitics of a saved stage, in a session of their own

source flow/common.tcl
set ::clock_tree_built 1
set stage $::env(EXTRACT_STAGE)
open_stage $stage

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/$stage.spef
