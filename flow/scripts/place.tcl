# Detailed placement, checks and the placement reports
source flow/scripts/common.tcl
load_stage repair_timing

detailed_placement
optimize_mirroring
check_placement -verbose
check_constraints
check_supplies place
save_stage place
write_verilog $build/place/ffd_top.v

# timing at the slow corner, functional mode, ideal clocks
set reports $build/place
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/timing_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/timing_hold.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 > $reports/timing_endpoints.rpt
with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# The bypass loop's registers are those that constraints/ffd_implementation.sdc bounds.
set loop [find_timing_paths -path_delay max -group_path_count 1 \
  -from [concat $bypass_loop_selects $bypass_loop_results] -to $bypass_loop_results]
if {[llength $loop] != 1} {
  utl::error FLW 61 "no timed path in the bypass loop"
}
append summary [format "bypass loop worst slack %.1f\n" [get_property [lindex $loop 0] slack]]
report_checks -path_delay max -from [concat $bypass_loop_selects $bypass_loop_results] -to $bypass_loop_results \
  -fields {slew cap fanout} -digits 1 > $reports/timing_bypass_loop.rpt

set summary_file [open $reports/timing_summary.rpt w]
puts -nonewline $summary_file $summary
close $summary_file

# utilization: cells and taps over the core less the macros; thresholds of the cells alone
set counts {cells 0 LVT 0 RVT 0 SLVT 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  dict incr counts cells
  switch -glob [$master getName] {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
set area [areas]
set free [expr {[dict get $area core] - [dict get $area macros]}]
set utilization_file [open $reports/utilization.rpt w]
puts $utilization_file [format "core %.1f um2, macros %.1f um2, cells and taps %.1f um2" \
  [dict get $area core] [dict get $area macros] [dict get $area cells]]
puts $utilization_file [format "utilization %.2f%% of the core less the macros" [expr {100 * [dict get $area cells] / $free}]]
puts $utilization_file [format "cells %d (LVT %d, RVT %d, SLVT %d, SLVT %.1f%%)" [dict get $counts cells] \
  [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] \
  [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $utilization_file
if {[dict get $counts SLVT] > 0.35 * [dict get $counts cells]} {
  utl::error FLW 60 "SLVT cells are over 35% of the placed cells"
}

# congestion from a global route that may overflow
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
set text [utl::teeStringEnd]
set congestion_file [open $reports/congestion_summary.rpt w]
puts $congestion_file $text
close $congestion_file
