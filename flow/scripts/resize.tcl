# Design repair after global placement: port buffers, then slew, load and fan-out
source flow/scripts/common.tcl
source flow/settings/scan.tcl
source flow/settings/repair.tcl
load_stage scan_stitch

# scan_in delay cells, which only shift mode needs
set delays [get_cells scan_in_delay_*]
set_dont_touch $delays

estimate_parasitics -placement
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design
unset_dont_touch $delays

check_scan_enable_tree $scan_enable_fanout $scan_enable_slew_limit
check_constraints
save_stage resize
