# Setup and hold repair on the extracted routes, with the changed nets routed again
source flow/scripts/common.tcl
source flow/scripts/tree.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/scripts/routing.tcl
source $::env(PNR_HOOKS)
load_tree_stage detailed_route
set_thread_count $detailed_route_threads
set_route_adjustments

# Sign-off's extraction read every end's setup at least 4.7 ps better than the flow's on
# run 12, so a 15 ps margin here keeps the 15 ps that sign-off is to show.
set routed_setup_margin 15

set reports $build/route_timing
file mkdir $reports
extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules
slack_line "extracted"

# The repair resizes and buffers data paths only. The scan enable tree and the clock
# tree stay as they are.
set setup_before [worst_slack max ss]
set cells_before [llength [[ord::get_db_block] getInsts]]
if {$setup_before < $routed_setup_margin} {
  set tree [concat [scan_enable_tree] [get_cells scan_in_delay_*]]
  set_dont_touch $tree
  unset_dont_use $hold_delay_cells
  repair_extracted_routes $routed_setup_margin $extracted_hold_margin $platform/$extraction_rules \
    $min_routing_layer $max_routing_layer $detailed_route_iterations
  set_dont_use $hold_delay_cells
  unset_dont_touch $tree
}
set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
set violations [detailed_route_check $reports/drc.rpt]
utl::report "routed repair: $cells_added cells added, $violations router violations"

save_stage route_timing
extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules
slack_line "extracted, after the routed repair"

write_summary route_timing extracted
set file [open $reports/summary.rpt a]
puts $file [format "setup at SS before the routed repair %.1f ps" $setup_before]
puts $file "routed repair added $cells_added cells"
puts $file "violations $violations"
close $file
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_hold.rpt
