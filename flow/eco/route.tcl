# Detailed routing of the touched nets, antennas, and hold on the extracted wires
source flow/scripts/common.tcl
source flow/scripts/tree.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/scripts/routing.tcl
source flow/eco/settings.tcl
source flow/eco/eco.tcl
source $::env(PNR_HOOKS)
set_thread_count $eco_threads
load_eco_stage $eco_dir/patch/ffd_top.odb

set reports $eco_dir/route
file mkdir $reports
set touched_nets [read_list $eco_dir/patch/touched_nets.txt]
set timing_nets [read_list $eco_dir/patch/timing_nets.txt]
set new_cells [read_list $eco_dir/patch/new_cells.txt]
set endpoint_pins [touched_endpoint_pins [read_list $eco_dir/patch/endpoints.txt]]

# The router routes the nets without wires and keeps the others, which it may move aside.
# A call that stops with violations left is followed by another while the count falls.
proc route_in_detail {} {
  detailed_route -output_drc $::reports/drc.rpt -verbose 1 \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -droute_end_iter $::detailed_route_iterations
  set violations [drc_count $::reports/drc.rpt]
  for {set call 2} {$call <= $::detailed_route_calls && $violations > 0} {incr call} {
    detailed_route -output_drc $::reports/drc.rpt -verbose 1 \
      -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
      -droute_end_iter $::detailed_route_iterations
    set left [drc_count $::reports/drc.rpt]
    utl::report "detailed route violations after call $call: $left"
    if {$left >= $violations} {
      return $left
    }
    set violations $left
  }
  return $violations
}
# The clock tree is frozen. The router moved a leaf wire of the tree aside for ECO 2's new
# wires on run 20, which put the tready register's clock 2 ps late, so the clock nets that
# keep their wires keep their routes.
utl::report "clock nets held to their routes: [hold_clock_routes]"
set violations [route_in_detail]
utl::report "detailed route violations: $violations"

# antennas on the new wires, mended by metal bridges as the base does
proc mend_antennas {} {
  set found [check_antennas -report_file $::reports/antennas_found.rpt]
  utl::report "antenna violations: $found"
  if {$found > 0} {
    repair_antennas -jumper_only
    set ::violations [route_in_detail]
    set left [check_antennas -report_file $::reports/antennas.rpt]
    if {$left > 0} {
      utl::error FLW 121 "$left antenna violations are left after repair"
    }
  }
  return $found
}
set antennas [mend_antennas]

save_eco_stage route
extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules
slack_line "routed, extracted"

# Setup or hold that misses on the extracted wires, or hold under the base's margin for
# extracted wires on the touched paths, is repaired on the touched nets, which are then
# routed again. Registers that only share a clock leaf with a new flop are open to the
# repair where their hold is under that margin.
proc leaf_ends_under_margin {leaf_nets} {
  set nets {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $::extracted_hold_margin \
                    -group_path_count 10000] {
      set net [get_full_name [get_nets -of_objects [get_property $path endpoint]]]
      if {[dict exists $leaf_nets $net]} { lappend nets $net }
    }
  }
  return [lsort -unique $nets]
}
set repair_cells {}
for {set round 1} {$round <= $eco_extracted_repair_rounds} {incr round} {
  set leaf_nets {}
  foreach name $timing_nets { dict set leaf_nets $name 1 }
  set open_nets [leaf_ends_under_margin $leaf_nets]
  set touched_hold [endpoint_slack min ff $endpoint_pins]
  if {min([worst_slack min ss], [worst_slack min ff]) >= 0 && [worst_slack max ss] >= 0 && ![llength $open_nets]
      && ($touched_hold eq "" || $touched_hold >= $extracted_hold_margin)} break
  lassign [repair_touched [lsort -unique [concat $touched_nets $open_nets]] $new_cells $extracted_hold_margin] \
    added changed
  lappend repair_cells {*}$added
  lappend new_cells {*}$added
  foreach name $changed {
    if {$name ni $touched_nets} { lappend touched_nets $name }
    if {$name ni $timing_nets} { lappend timing_nets $name }
  }
  set violations [route_in_detail]
  utl::report "detailed route violations after repair round $round: $violations"
  set antennas [expr {$antennas + [mend_antennas]}]
  save_eco_stage route
  extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules
  slack_line "after repair round $round, extracted"
}

set block [ord::get_db_block]
set new_cells [lmap name $new_cells { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]
check_constraints
write_list $reports/touched_nets.txt $touched_nets
write_list $reports/new_cells.txt $new_cells
set file [open $reports/summary.rpt w]
puts $file "detailed route violations $violations"
puts $file "antenna violations found $antennas"
puts $file "cells added on the extracted wires [llength $repair_cells]"
puts $file [format "touched endpoints: setup at SS %s ps, hold at FF %s ps" \
  [endpoint_slack max ss $endpoint_pins] [endpoint_slack min ff $endpoint_pins]]
close $file
