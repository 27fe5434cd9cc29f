# The layout tool's own repair on extracted routes, behind the flow's route_timing stage.
# Each round repairs, routes the changed nets again and extracts them, and a round that
# loses is taken back.
proc repair_extracted_routes {setup_margin hold_margin rules min_layer max_layer iterations} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -hold_args [list -hold_missed_only] \
    -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
      -droute_end_iter $iterations]
}

# An ECO's router keeps the clock nets as they are: each may grow no longer than it is, so
# it gives way last. Nets without wires, such as clock leaves that take a new flop, are
# routed freely. Returns the count of nets held.
proc hold_clock_routes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set_net_routing -max_length [expr {[$wire getLength] / double($dbu)}] [sta::find_net [$net getName]]
    incr count
  }
  return $count
}
