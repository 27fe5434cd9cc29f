# Placement settings

set place_density 0.62
set place_seed 1

# fan-out limit of repair and of each net of the scan_en tree
set max_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
