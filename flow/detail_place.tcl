# Detailed placement

source flow/common.tcl
open_stage repair

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1
estimate_parasitics -placement

report_stage placed
save_stage placed
