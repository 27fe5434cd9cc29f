# Routing settings

# Signals use M2 to M7 (floorplan.tcl), and the clock nets above the leaves M6 and M7
# (cts.tcl). The chip owns M8 and M9.
set congestion_iterations 50
# Global routing keeps this share of each layer's tracks back, as the platform's own flow
# does. With none kept, run 5's global route had no overflow where detailed routing then
# left 1,600 violations over the integer banks.
set layer_adjustment 0.25

# repair on the global routes
set route_setup_margin 5
# Hold on the global routes is repaired only where it fails: a margin just under 0 stops the
# repair from padding ends that meet it narrowly. At 0 and at 2 ps it padded 2,600 scan
# inputs that lay within 2 ps of 0, and extracted hold came out 3 ps better than the global
# routes in run 5. The routed block is checked on extracted wires.
set route_hold_margin -0.1

# Hold margin on the extracted wires. Per end at FF, sign-off's own extraction read run 12
# a median 0.6 ps below the flow's, and only 39 of 23,051 ends by more than 5 ps (at most
# 8.6, all of them scan inputs). At 5 ps only 14 ends of run 12 would have been padded.
set extracted_hold_margin 5

# detailed routing
set detailed_route_threads 8
set detailed_route_iterations 64
# most calls of the router on one stage, while its violations fall
set detailed_route_calls 6
