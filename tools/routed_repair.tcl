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
