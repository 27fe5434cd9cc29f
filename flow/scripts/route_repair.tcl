# Timing repair on the global routes, and the routes of the cells that it changed
source flow/scripts/common.tcl
source flow/scripts/tree.tcl
source flow/settings/cts.tcl
source flow/settings/repair.tcl
source flow/settings/route.tcl
source flow/scripts/routing.tcl
source flow/settings/scan.tcl
load_tree_stage global_route

set block [ord::get_db_block]
set_max_fanout $max_fanout [current_design]
set tree [concat [scan_enable_tree] [get_cells scan_in_delay_*]]
set_dont_touch $tree

estimate_parasitics -global_routing
slack_line "global routes"

set_route_adjustments
global_route -start_incremental -allow_congestion
repair_setup $route_setup_margin
estimate_parasitics -global_routing
slack_line "after setup repair"

set cells_before [llength [$block getInsts]]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_delay_cells
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
utl::report "hold repair added $hold_cells cells"

upsize_scan_enable_tree $scan_enable_slew_limit $scan_enable_sizes
detailed_placement
optimize_mirroring
check_placement -verbose

set reports $build/route_repair
file mkdir $reports
utl::teeStringBegin
global_route -end_incremental -verbose -congestion_report_file $reports/congestion.rpt
set text [utl::teeStringEnd]
set congestion_file [open $reports/congestion_summary.rpt w]
puts $congestion_file $text
close $congestion_file
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical overflow]} {
  utl::error FLW 92 "the incremental route reports no total line"
}
utl::report "global route overflow after repair: $overflow ($horizontal horizontal, $vertical vertical)"

estimate_parasitics -global_routing
slack_line "after repair, routes updated"

# The updated routes can stretch a net of the scan_en tree past the slew limit: its driver
# takes the next size, and the resized cells are placed and routed again. Those routes can
# stretch a net above them in turn, so this repeats until nothing is over or nothing grows.
unset_dont_touch $tree
for {set round 0} {$round < $scan_enable_reroutes} {incr round} {
  global_route -start_incremental -allow_congestion
  set upsized [upsize_scan_enable_tree $scan_enable_slew_limit $scan_enable_sizes]
  if {$upsized} {
    detailed_placement
    check_placement -verbose
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {!$upsized || [lindex [scan_enable_worst_slew] 1] <= $scan_enable_slew_limit} break
}
slack_line "after the scan_en tree's upsizing"
check_scan_enable_tree $scan_enable_fanout $scan_enable_slew_limit
check_constraints
save_stage route_repair

write_summary route_repair global-route
set file [open $reports/summary.rpt a]
puts $file "hold repair added $hold_cells cells"
puts $file "overflow $overflow ($horizontal horizontal, $vertical vertical)"
close $file
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_hold.rpt
