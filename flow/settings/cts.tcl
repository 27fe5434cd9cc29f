# Clock tree and post-tree repair settings (ps, um)

# targets of doc/plan.rst at SS, over every register and macro clock pin
set clock_insertion_limit 350
set clock_skew_limit 80

# The platform estimates clock wires at 51 ohm/um, M5 has 19.
set clock_wire_layer M5
# Timing behind the tree follows the platform's extraction rules. The values per layer alone
# read the same tree about 30 ps later at global route.
set extraction_rules rcx_patterns.rules
# Clock nets above the leaves route on M6 and M7, the leaf nets on the signal layers.
set clock_tree_layers M6-M7
set clock_buffers {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
# Skew bound of the register tree, so that the macros fit 40 ps ahead within the 80 ps target.
set clock_max_skew 40

# Macro clock pins join the tree this much ahead of the mean arrival at the registers that
# drive their inputs, through a buffer of their own.
set macro_clock_lead 40
set macro_leaf_buffer BUFx12f_ASAP7_75t_L
# sizes the leaf buffers may take at the end, to trim each macro's arrival
set macro_leaf_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_feed_buffer BUFx16f_ASAP7_75t_L
# first guess of a buffer's delay, and the wire's delay per micron, until seen
set macro_stage_delay 35
set macro_wire_delay 0.25
# tree nets within reach can feed a macro, those beyond near through a second buffer
set macro_tap_reach 100
set macro_tap_near 20
# A macro aims at least this far inside the skew limit from the latest register.
set macro_skew_margin 12
# a macro this close to its aim stays on its tap
set macro_lead_tolerance 6
set macro_join_rounds 5

# repair behind the tree
set cts_setup_margin 5
set cts_hold_margin 15
