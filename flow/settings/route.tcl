# Routing settings

# Signals use M2 to M7 (floorplan.tcl), and the clock nets above the leaves M6 and M7
# (cts.tcl). The chip owns M8 and M9.
set congestion_iterations 50
# Global routing keeps this share of each layer's tracks back, as the platform's own flow
# does. With none kept, run 5's global route had no overflow where detailed routing then
# left 1,600 violations over the integer banks.
set layer_adjustment 0.25
# Each macro's M4 pins sit 24 nm from the ends of its M4 supply stripes, in line with them,
# so the router can reach a pin cleanly only along M4 away from the macro. In run 14 the
# M4 tracks in front of the integer banks' pin faces were as full as anywhere else, and
# detailed routing left 92 markers there (shorts onto the stripes, V5 cut spacing). Global
# routing keeps more of M4 back in a band this wide (um) on each side of the pins' extent.
set pin_face_band 1.0
set pin_face_adjustment {M4 0.6}

# repair on the global routes
set route_setup_margin 5
# Hold on the global routes is repaired only where it fails: a margin just under 0 stops the
# repair from padding ends that meet it narrowly. At 0 and at 2 ps it padded 2,600 scan
# inputs that lay within 2 ps of 0, and extracted hold came out 3 ps better than the global
# routes in run 5. The routed block is checked on extracted wires.
set route_hold_margin -0.1

# Hold margin on the extracted wires. Per end at FF, sign-off's own extraction read run 12
# a median 0.6 ps below the flow's, and only 39 of 23,051 ends by more than 5 ps (at most
# 8.6, all of them scan inputs). On run 22 a scan input that read +5.46 ps here read
# -0.09 ps at sign-off; 249 ends of run 22 lay under 7 ps.
set extracted_hold_margin 7

# detailed routing
set detailed_route_threads 8
set detailed_route_iterations 64
# most calls of the router on one stage, while its violations fall
set detailed_route_calls 6
