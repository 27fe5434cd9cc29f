# Placement settings

set place_density 0.62
# Placements of one netlist differ by up to half in global-route overflow and in how the
# tree and repairs end. With the mended RTL, seeds 1 and 3 stopped on scan_en slew (161.4
# and 174.8 ps), and seed 5 routed with no violation and met every clock and timing target
# (run 19).
set place_seed 5
