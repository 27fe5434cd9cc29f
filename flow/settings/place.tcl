# Placement settings

set place_density 0.62
# Placements of one netlist differ by up to half in global-route overflow and in how the
# tree and repairs end. With the RTL of R24, seed 1 left 494 router violations round integer
# bank 4 after detailed routing; seeds 2, 3 and 4 gave 12,416, 11,424 and 10,330 tracks of
# overflow at global routing, and seeds 3 and 4 routed with no violation (run 23).
set place_seed 4
