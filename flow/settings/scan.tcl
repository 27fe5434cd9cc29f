# Scan settings

# chains on clk_core and on clk_apb, numbered in that order
set core_chains 15
set apb_chains 1
# first stages of the two-flop synchronizers, which no chain may end on
set sync_first_stage {*.meta*}

# The most pins on each leaf net of the scan_en tree. Design repair splits any net over its
# own fan-out limit (repair.tcl), tree nets included, so that limit must not be lower.
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
# Nets above the leaves span a good part of the core, so they take a stronger buffer and
# fewer pins each. The top buffer stands beside the port, which then drives one pin.
set scan_enable_upper_fanout 8
set scan_enable_upper_buffer BUFx12f_ASAP7_75t_R
# A pin farther than this (um) from its tree buffer gets repeaters on the way. Routed nets of
# about 100 um read over 500 ps at SS in an earlier layout, and 50 um about 330 ps behind a BUFx4.
set scan_enable_reach 40
# Worst slew on the tree (ps) as estimated before routing, well inside the library's 320 ps
# because the routed wires read slower than the estimate.
set scan_enable_slew_limit 160
# rounds of upsizing and rerouting after route repair
set scan_enable_reroutes 4
# sizes a tree buffer may take when a repair behind the tree stretches its net past that
set scan_enable_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# In shift mode each scan_in reaches its first flop with no logic between, and missed hold
# by up to 18 ps at FF in the last run. A delay cell (about 38 ps at FF) sits in front of
# every first flop. Func mode bounds these ports only by the 1 ns idle-port limit.
set scan_in_delay_cell HB4xp67_ASAP7_75t_R
