# Parasitics, Liberty view and abstract of a level at one corner

source flow/handoff_session.tcl

# write_timing_model adds the SDC's output load to the load that it sweeps,
# which made the top's output arcs 22 to 28 ps late at 10 fF. The next level
# gives the real load. A load set after the SPEF is read is timed wrongly, so
# it comes first.
set_load 0 [all_outputs]

# parasitics
# The kit's extraction rules hold one process corner, so the SPEF of every
# corner comes out alike. The timer has no wires until the SPEF is read back.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff_dir/${level}_$corner.spef
read_spef $handoff_dir/${level}_$corner.spef
report_checks -path_delay min_max -format end -group_path_count 5

write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/${level}_$corner.lib

# abstract, once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
}
