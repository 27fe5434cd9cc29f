R13: ECO 2 in the routed layout
===============================

ECO 2 adds the sticky presence-map error (R11 gives the RTL and its tests). It is the larger change: 42 new flops (``map_last`` in the header stage, ``map_last_q`` in the seven window-queue entries, the ``map_room`` count of the descriptor fetch, ``err_event[8]``, ``err_status[8]`` and ``err_mask[8]``) and the logic between them, which reaches from the header and the queue to the descriptor stage. Of the existing registers only the error interrupt (``u_regs.irq_core``) and bit 8 of the APB read data (``u_regs.ack_rdata[8]``) take new logic. We built it with ``make eco2`` on ECO 1's final database (R12), by the same scripts, so its start is ECO 1 and not the base.

The comparison with ECO 1's synthesis found only those two endpoints and the 42 flops. Both endpoints read a new flop, whose effect a random word rarely shows (the read data changes only when the status register is read), so every endpoint that reads a new flop is patched whatever its words say. No kept net is involved, so the new logic is a copy of the revised cones: 201 gates, of which the repair kept 176, reading 178 layout nets that carry the same logic gate for gate, 51 found by simulated word and 18 by a decision diagram over nets that both netlists share. The old logic of the two endpoints, 29 cells of the start, is removed. The new flops are SDFH flops under their synthesis names, each among the registers of its clock leaf and in the scan chain behind the nearest of them.

Most of the added cells are buffers. The new logic runs from the queue's start pointer to ``map_room`` in the descriptor stage, and from the header's ``map_last`` to the seven queue entries, and the worst path after the edit missed setup by 476 ps on the global routes until the repair buffered it. Six builds were needed to meet the 400-cell limit, the flow's timing and sign-off's checks together.

.. list-table::
   :header-rows: 1

   * - build
     - what changed
     - cells added
     - result
   * - 1
     - new cells at the mean place of their connected cells, one setup repair call
     - 402 at the edit
     - stopped by the cell limit
   * - 2
     - median place, then least wire length among the locked cells
     - 437 at the edit
     - stopped by the cell limit
   * - 3
     - median place, then incremental global placement; setup repair called again while it gains
     - 346 at the edit
     - setup +1.2 ps, hold -2.2 ps at FF after two rounds on the extracted wires; a new queue flop clocked at 351.4 ps, skew 89.6 ps
   * - 4
     - new flops among the registers of their clock leaf; hold on the extracted wires to the base's 5 ps margin, all registers of those leaves open to the repair
     - 448 (77 hold cells)
     - stopped by the cell limit after the final views
   * - 5
     - registers of those leaves open only where their hold fails
     - 382
     - the flow passes (setup +3.1 ps, hold +0.4 ps at FF); sign-off fails slew on 10 pins (``map_last_q`` data pins up to 800 ps at SS), capacitance on one (47.8 fF), and hold at FF (-2.5 ps on ``u_front.u_queue.header_q[316]/SI``)
   * - 6
     - slew and load repaired first on the touched nets, with 20% in hand; registers of the touched leaves open to hold repair under the 5 ps margin, padded only where they miss it
     - 387
     - passes the flow; sign-off below

Build 3 showed that a new flop placed by its logic lands far from its clock leaf, which then arrives late at the flop and moves the clock of the registers already on the leaf. In build 5 that cost a scan input of the start, on a leaf that took a new flop, its hold at sign-off (+0.4 ps by the flow's extraction, -2.5 ps by sign-off's). The repair of timing passes slew by, and the ``map_last`` nets that fan out to the seven queue entries were left on long wires. Build 6 is the flow as committed.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (start)
     - ECO 2
   * - cells added, removed, moved, resized (flow/eco/compare.py on the DEFs)
     - 
     - 387 (42 flops, 176 gates, 166 buffers of the slew and setup repair, 3 hold cells), 29, 0, 0
   * - nets new, removed, rewired, with other wires only
     - 
     - 392, 29, 370, 3,259
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - setup at SS, hold at SS and FF, the flow's extraction (ps)
     - +3.3, +17.4, +3.3
     - +3.3, +17.6, +3.3
   * - bypass loop against its 940 ps bound, the flow's extraction (ps)
     - +26.6
     - +26.6
   * - bypass loop, sign-off's parasitics at SS (ps)
     - +35.8
     - +35.8
   * - setup and hold in ``func`` and ``shift``, sign-off (worst over SS, TT, FF; ps)
     - +20.7, +0.1
     - +17.6, +0.04
   * - slew, capacitance, sign-off
     - pass
     - pass
   * - ``clk_core`` insertion and skew (scripts/clock_report.tcl)
     - 333.2, 71.5 ps
     - 334.0, 72.1 ps (17,137 registers)
   * - scan chains (flops)
     - 16 (17,188)
     - 16 (17,230)

Sign-off's worst setup moved from +20.7 to +17.6 ps, on a path of the start from the descriptor stage's read pointer into the window queue (``u_front.u_desc.read_ptr[0]`` to ``u_front.u_queue.fields[5]``), whose wires the router moved aside for the new cells. Its worst hold, +0.04 ps at FF, is as thin as the base's (+0.2 ps in run 12).

The router needed 845 s for the route and one repair round, against about 50 s for ECO 1. The global router rerouted the nets around its congestion after each repair, and the detailed router moved the wires of many other nets aside around the new cells, hence the 3,259 nets with other wires and the 3,444 filler cells that changed.

``make eco2-equiv`` proves the routed netlist equal to the patched RTL in 232 s, with the clocks folded back as in R12. The shift simulation passes with ECO 2's chain record (16 chains of 17,230 flops, 3,494 shift cycles), and so does the four-state simulation. ECO 2 takes about 17 minutes on four threads: 88 s for the edit and repair, 845 s for routing and 49 s for the final views.

Not done or not checked: the whole sign-off run, and with it ``[frozen]``, whose placement item will count the 29 removed cells of the start unless they are listed (``build/eco/eco2/patch/removed.txt`` names them). The 387 cells leave 13 of the limit, so a change of the revised synthesis between builds, which does happen (R12), can take ECO 2 over; the edit stage then stops, as it did in builds 1 and 2. Most of the cells carry the ``map_last`` index through the queue and the ``map_room`` count across to the descriptor stage, which the RTL decides. The base and ECO 1 must be built again after the base flow's change of commit 9e44e85. ECO 2 was not built on run 14's base: ECO 1 has to be fixed there first (R12).
