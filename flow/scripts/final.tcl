# Routed and filled block: DEF, database, netlists and the final timing
source flow/scripts/common.tcl
source flow/scripts/tree.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/final.tcl
load_tree_stage fill

# the ECO's nets, held since the setup repair, are free again for the ECO
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [string match *delta_sign_extend [$net getName]]} { $net setDoNotTouch 0 }
}

set reports $build/final
file mkdir $reports
set violations [detailed_route_check $reports/drc.rpt]
utl::report "detailed route violations on the filled block: $violations"
check_placement -verbose
check_constraints
save_stage final

# netlists: without physical cells for simulation, and every cell with its supplies
write_verilog -remove_cells $physical_cells $reports/ffd_top.v
write_verilog -include_pwr_gnd $reports/ffd_top.physical.v

extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules
write_summary final extracted
set file [open $reports/summary.rpt a]
puts $file "violations $violations"
close $file
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_hold.rpt
