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
# SLVT buffers, with the clock gates swapped to SLVT after the tree (cts.tcl), brought the
# latest register from about 332 to about 300 ps at SS at this stage, which leaves the late
# tready register and the spread between layouts room under the 350 ps target.
set clock_buffers {
  BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
# Skew bound of the register tree, so that the macros fit 40 ps ahead within the 80 ps target.
set clock_max_skew 40

# The tready register's clock comes this much after the mean register arrival (useful skew
# for the stop-bit count from the port). The same value stands in the implementation SDC.
set ready_clock_register {u_front.u_queue.ready$_DFF_P_}
set ready_clock_delay 20
set ready_clock_buffer BUFx2_ASAP7_75t_R
set ready_clock_buffers 6
set ready_clock_tolerance 3
# tree nets with a pin this close (um) may feed the register's chain
set ready_clock_reach 50
# sizes the last delay buffer may take, to trim the register's arrival
set ready_clock_trim_buffers {
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL HB1xp67_ASAP7_75t_R
}

# Macro clock pins join the tree this much ahead of the mean arrival at the registers that
# drive their inputs, through a buffer of their own.
set macro_clock_lead 40
set macro_leaf_buffer BUFx12f_ASAP7_75t_SL
# sizes the leaf buffers may take at the end, to trim each macro's arrival, the slower ones for
# a macro that its taps leave early
set macro_leaf_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set macro_feed_buffer BUFx16f_ASAP7_75t_SL
# A leaf buffer's centre stands within this reach of a strap of each supply on this layer
# that crosses its row. The straps repeat every 5.4 um, so an open row has one within 2.7 um
# everywhere, but a row segment between two macros can hold a single strap of a supply.
set leaf_strap_layer M5
set leaf_strap_reach 2.0
# first guess of a buffer's delay, and the wire's delay per micron, until seen
set macro_stage_delay 35
set macro_wire_delay 0.25
# tree nets within reach can feed a macro, those beyond near through a second buffer
set macro_tap_reach 100
set macro_tap_near 20
# A macro aims at least this far inside the skew limit from the latest register. The latest
# register moved up to 9 ps later from the tree stage to the routed block, and a macro can
# end 6 ps before its aim, which took the skew of one build to 83.2 ps with 12 here.
set macro_skew_margin 20
# a macro this close to its aim stays on its tap
set macro_lead_tolerance 6
set macro_join_rounds 5

# repair behind the tree
set cts_setup_margin 5
# Hold is repaired here where it fails, and the repair pads the ends that meet it narrowly
# on its own. Most hold cells go to scan inputs, whose slack with the 8 ps uncertainty lies
# within a few ps of 0: a margin of 15 ps took 7,011 cells in run 5, and 5 ps about 3,100.
set cts_hold_margin 0

# Delay cells for hold repair, which the layout's *xp* pattern bars elsewhere. At FF an
# HB4xp67 gives about 38 ps against 15 ps for a BUFx2, in a cell about as small.
set hold_delay_cells {
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}
