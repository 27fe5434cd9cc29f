# Filler cells in every gap of the rows
source flow/scripts/common.tcl
source flow/settings/final.tcl
load_stage antennas

filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_supplies fill
save_stage fill
