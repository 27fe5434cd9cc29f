# Placement settings

set place_density 0.62
# Placements of one netlist differ by up to half in global-route overflow and in how the
# tree and repairs end. With the RTL of R22, seeds 1 to 5 gave 13,212, 14,188, 22,281,
# 15,240 and 33,850 tracks of overflow at global routing; seed 5's repair left -235 ps on
# detoured bank inputs, and seed 1 routed with no violation and met every clock and timing
# target (run 21).
set place_seed 4
