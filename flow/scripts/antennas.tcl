# Antenna check on the routed block, and repair with rerouting where it finds any
source flow/scripts/common.tcl
source flow/scripts/tree.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
load_tree_stage route_timing
set_thread_count $detailed_route_threads

set reports $build/antennas
file mkdir $reports
set found [check_antennas -report_file $reports/antennas_found.rpt]
utl::report "antenna violations after detailed routing: $found"

# The platform has no diode cell, so the repair uses metal bridges, and the router then
# takes up the nets that changed.
set repaired 0
if {$found > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/drc.rpt -verbose 1 \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $detailed_route_iterations
  set repaired 1
}
set left [check_antennas -report_file $reports/antennas.rpt]
utl::report "antenna violations left: $left"
if {$left > 0} {
  utl::error FLW 94 "$left antenna violations are left after repair"
}

set violations [expr {$repaired ? [drc_count $reports/drc.rpt] : [drc_count $build/route_timing/drc.rpt]}]
save_stage antennas
set file [open $reports/summary.rpt w]
puts $file "antenna violations: $found after detailed routing, $left after repair"
puts $file "detailed route violations $violations"
close $file
