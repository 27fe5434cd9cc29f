# Scan settings

# chains on clk_core and on clk_apb, numbered in that order
set core_chains 15
set apb_chains 1
# first stages of the two-flop synchronizers, which no chain may end on
set sync_first_stage {*.meta*}

# The most pins on each net of the scan_en tree. Design repair splits any net over its own
# fan-out limit (repair.tcl), tree nets included, so that limit must not be lower.
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
