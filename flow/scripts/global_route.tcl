# Global routing on M2 to M7, with the congestion report and timing on the routes' parasitics
source flow/scripts/common.tcl
source flow/scripts/tree.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/scripts/routing.tcl
load_tree_stage cts_repair

set_route_adjustments

set reports $build/global_route
file mkdir $reports
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/congestion.rpt
set text [utl::teeStringEnd]
set congestion_file [open $reports/congestion_summary.rpt w]
puts $congestion_file $text
close $congestion_file

# The route may end with overflow, which is reported here and stops detailed routing.
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical overflow]} {
  utl::error FLW 91 "the congestion report has no total line"
}
utl::report "global route overflow: $overflow ($horizontal horizontal, $vertical vertical)"

estimate_parasitics -global_routing
check_constraints
save_stage global_route

write_summary global_route global-route
set file [open $reports/summary.rpt a]
puts $file "overflow $overflow ($horizontal horizontal, $vertical vertical)"
close $file
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_hold.rpt
