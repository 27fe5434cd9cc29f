# Scan settings

# chains on clk_core and on clk_apb, numbered in that order
set core_chains 15
set apb_chains 1
# first stages of the two-flop synchronizers, which no chain may end on
set sync_first_stage {*.meta*}
