# Design repair after global placement: port buffers, then slew, load and fan-out
source flow/scripts/common.tcl
source flow/settings/scan.tcl
source flow/settings/repair.tcl
load_stage scan_stitch

estimate_parasitics -placement
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design

check_scan_enable_tree $scan_enable_fanout
check_constraints
save_stage resize
