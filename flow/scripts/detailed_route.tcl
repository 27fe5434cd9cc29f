# Detailed routing on M2 to M7, then timing on the extracted routes
source flow/scripts/common.tcl
source flow/scripts/tree.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/scripts/routing.tcl
load_tree_stage route_repair
set_thread_count $detailed_route_threads

set reports $build/detailed_route
file mkdir $reports
proc route_in_detail {} {
  detailed_route -output_drc $::reports/drc.rpt -verbose 1 \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -droute_end_iter $::detailed_route_iterations
}
route_in_detail

# A call that stops with violations left is followed by another, which goes on from the
# routes as they stand, while the count falls.
set violations [drc_count $reports/drc.rpt]
utl::report "detailed route violations: $violations"
for {set call 2} {$call <= $detailed_route_calls && $violations > 0} {incr call} {
  route_in_detail
  set left [drc_count $reports/drc.rpt]
  utl::report "detailed route violations after call $call: $left"
  if {$left >= $violations} {
    set violations $left
    break
  }
  set violations $left
}

# The database and DEF are saved before extraction, which drops the router's patches.
check_constraints
save_stage detailed_route
extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules

# Hold under the margin on the extracted wires is repaired in place, and the changed nets
# are routed again. Only the ends under the margin are padded: without -hold_missed_only
# the repair also padded ends that met it narrowly, 2,634 cells for 52 ends in run 13.
set hold_cells 0
if {min([worst_slack min ss], [worst_slack min ff]) < $extracted_hold_margin} {
  slack_line "extracted, before the hold repair"
  set tree [concat [scan_enable_tree] [get_cells scan_in_delay_*]]
  set_dont_touch $tree
  set cells_before [llength [[ord::get_db_block] getInsts]]
  set_route_adjustments
  global_route -start_incremental -allow_congestion
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $extracted_hold_margin -hold_missed_only
  set_dont_use $hold_delay_cells
  set hold_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
  utl::report "hold repair on the extracted wires added $hold_cells cells"
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  unset_dont_touch $tree
  route_in_detail
  set violations [drc_count $reports/drc.rpt]
  utl::report "detailed route violations after the hold repair: $violations"
  save_stage detailed_route
  extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules
}
slack_line "extracted"

write_summary detailed_route extracted
set file [open $reports/summary.rpt a]
puts $file "hold repair on the extracted wires added $hold_cells cells"
puts $file "violations $violations"
close $file
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_hold.rpt
