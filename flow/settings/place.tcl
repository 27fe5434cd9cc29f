# Placement settings

set place_density 0.62
# Placements of one netlist differ by up to half in global-route overflow. With the mended
# RTL, seed 1 stopped at the tree repair on 161.4 ps of scan_en slew, and seed 3 routed with
# no violation and met every clock and timing target (run 19).
set place_seed 3
