R20: defects at the ports mended, and the block laid out again
===============================================================

Eight defects were seen at the ports of the final revision and traced to RTL that the base shares. Each was mended in the base RTL, and each has a test in the bench that fails on the RTL of release 1.0 (commit ea878f6) and passes after the mend. The ECO patches needed no other change than new offsets, ECO 2's share of the bench's main sequence, which was taken over by hand, and their case patches written again. The block was then laid out again as run 19, ECO 1 and ECO 2 were built on it, and each level had a whole recorded sign-off run.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - defect
     - cause and mend
     - test (before the mend, after it)
   * - a window taken on the edge after the core reset takes hold
     - ``s_axis_tready``, ``rec_valid`` and ``apb_pready`` came from registers that take the synchronized reset synchronously, so they cleared one edge late. Each port is now ANDed with the inverted synchronized reset of its domain.
     - ``core_reset`` and ``apb_reset``: "s_axis_tready high at core edge 3 after core_rst_n fell", "rec_valid high at core edge 3", "apb_pready high at APB edge 3"; pass after
   * - an integer ``DICT_CMD`` read cleared ``DICT_DATA2`` and 3
     - every read loaded all four words. Words 2 and 3 now load on a string read only.
     - ``apb`` p7: "read 058: expected cafef00d, got 00000000"; pass after
   * - a ``DICT_CMD`` write lost against groups in flight
     - the write only waited for a write-back in its own cycle, and the forwarding knew nothing of it. The write now also waits for a cycle in which no group reads its bank and comes after every group that has read the key: those groups keep their records and drop their write-back of the key. In a stall it is done at once, and a stalled group that has read the key takes the written value as its base.
     - ``banks`` p4, the write swept against messages in ten modes of ``rec_ready`` (640 tries): 5 to 57 tries failed in each mode, for example "slot 0 3e9, slot 16 3ea, entry 3ea"; pass after
   * - a ``DICT_CMD`` read held for as long as ``rec_ready`` is low
     - the read waited while a stalled group held its bank's output. It now goes at once in a stall, and the stalled group's lanes take the overwritten bank output from a 129-bit holding register for one cycle, while the entry is read again.
     - ``banks`` p2 and p3: "stalled DICT_CMD read of bank 0: not answered within 12 APB cycles while rec_ready was low"; pass after, every lane on every bank and both string pairs, with the sink stepped one transfer at a time
   * - an APB reset left a waiting ``DESC_CMD`` or ``DICT_CMD`` running
     - only the core reset cleared the pending command. The handshake reset now clears it too.
     - ``apb_reset`` p3: "ID read after the APB reset not answered in 6 APB cycles" (24 APB cycles, and the cut command ran later); 4 APB cycles after
   * - 64-field workloads under 7,000 fields per 1,000 cycles
     - the admission counted the stop bits of all 32 bytes of a last window, and the field pointer moved on cycles in which no group issued, which let the backlog wrap. Only kept bytes count now, and the pointer holds.
     - ``workload`` p3, p4 and p5: 5,812 and 6,432 fields per 1,000 cycles and 0.865 windows a cycle; 7,450, 7,565 and 1.000 after
   * - strings made windows of eight fields wait
     - the admission charged a window by its stop bits as if each field took a lane. It now drains at the fields per group of recent groups, which a group that ends a string sets too.
     - ``fields`` p4 and p5: 16 and 14 cycles; 14 (a listed miss, below) and 12
   * - a window right behind a message of constants waited for all of them
     - the admission counted that message as its two stop bits. Once a message's last window is in, its descriptors beyond those stop bits are added to the charge.
     - ``fields`` p12 and p14, windows taken more than four cycles after the constants: 13 and 19 cycles; 10 and 12 after. Windows taken earlier stay at 17 (a listed miss)

Latency that stays over the limit
---------------------------------

The fields run holds three cases at their measured figures, so that it still catches a change for the worse, and prints them as listed misses. ``make latency`` runs the same bench run against the 12-cycle limit alone and fails on them, and signoff/pending lists them under ``latency``.

* The first windows of a string template that follows integer traffic take up to 14 cycles (``fields`` p4). The port can't tell a string from an integer, so the admission learns the slower rate from the sequencer about four cycles after a window is taken. From the fifth message on the windows take 12.
* A window taken within four cycles of a message of 64 constants takes 17 cycles, 19 in p14. ``s_axis_tready`` for a cycle is decided while the earlier message's window is still on the port, two cycles before its header is decoded, so that window is taken blind and waits behind its eight groups and the row fetch. Holding ``tready`` low for two cycles after every ``tlast`` would close this, but it would make an eight-window message take ten cycles and take the workload to 6,400 fields per 1,000 cycles, under its goal.
* A window of eight one-character strings takes 17 cycles alone, and one of four strings and four ``uint32`` fields 13, because a group takes at most one string. This was seen in a probe simulation and has no bench test.
* A stream of short messages whose last group is only partly filled (six integers and four constants each) reaches 17 cycles, before the mends and after them, because the charge counts such a message by its stop bits and does not round it up to whole groups. This too was seen in a probe simulation only.

Layout
------

The mended RTL has 2.4% more standard-cell area than run 16's (floorplan estimate, scan flops and taps included). Sized at 46%, as the floorplan sized every earlier run, the die grows with it, which moves the macro rows, and at the whole mend it would be about 44,000 um2, over the 43,500 um2 goal. Builds of the partly mended RTL so sized left 46 and 686 router violations at the banks' pin faces and the mouths of their channels (up to 17,551 tracks of global-route overflow, against 12,176 in run 16). The floorplan now keeps run 16's core height. At run 16's width the whole mend would start at 47.1% utilization, outside the floorplan check's 46 +/- 1, so the core is 1.7 um wider: 289.494 x 143.640 um, a 43,473 um2 die, and 46.73% after the scan swap.

The clock report now judges the tready register (R19), and builds missed its +20 +/- 3 ps offset or the 80 ps skew. The tree stage now sets the register's delay after the macros join the tree, may take the chain's feed from any tree net within 50 um and sizes its last buffer, and the macros' leaf buffers may take slower sizes. Macros aim at least 20 ps inside the skew limit from the latest register, not 12, since the latest register moved up to 9 ps later after the tree stage. The route repair upsizes scan_en tree buffers whose nets the repairs stretch past the 160 ps slew limit (179.0 ps in one build). It judges the slew before the last legalization and incremental route, so it did not catch the 174.8 ps that stopped seed 3's last build. Setup repair now holds each lane's ``delta_sign_extend`` net until the final stage: in one build it took the net apart in lanes 1 and 6, and ECO 1's netlist edit then copied those lanes' cones (754 cells, over the ECO's 400).

.. list-table::
   :header-rows: 1

   * - run
     - RTL, floorplan and flow
     - result
   * - 17
     - the reset, register file and admission mends, die sized at 46% (292.572 x 148.500 um)
     - 686 router violations, tready offset +11.63 ps (46 violations and +25.78 ps without the admission's mend)
   * - 18
     - the same RTL, run 16's core
     - 0 violations, setup +15.5 ps, ``clk_core`` skew 81.1 ps (over 80)
   * - 19, seed 1
     - every mend, core 289.494 um wide
     - stopped at the tree repair, scan_en slew 161.4 ps
   * - 19, seed 3
     - the same
     - GDS, 0 violations, setup +15.6 ps, hold +5.1 ps at FF, clock targets met; ECO 1 on it 754 cells
   * - 19, seed 3, ECO nets held
     - the same, ``delta_sign_extend`` held through repair
     - ``clk_core`` skew 83.2 ps; with the macro skew margin at 20 ps, stopped at the route repair, scan_en slew 174.8 ps
   * - 19, seed 5
     - the same, macro skew margin 20 ps
     - GDS, 0 violations, setup +16.3 ps at SS, hold +5.1 ps at FF (extracted), ``clk_core`` skew 79.2 ps, tready offset +20.83 ps; ECO 1 on it 42 cells

Placements of one netlist differ by up to half in global-route overflow here (seed 2 of run 18's netlist read 33,092 tracks), and the tree, the repairs and the router end differently with them, so seeds were tried on the same netlist and flow, and the flow keeps seed 5, the first that passed every stage. Run 19 is seed 5.

Sign-off
--------

Each level had a whole recorded run of the sign-off command at commit 1edab4b, the three side by side (five, five and four jobs) with up to 26 GB of swap in use beside the 47 GB of memory. All three ended SIGNOFF PASS. ECO 1 added 42 cells on run 19 and ECO 2 320, with 20 removed, and both routed netlists are proved equal to their patched RTL by ``make eco1-equiv`` and ``make eco2-equiv`` (EQUIVALENT, 169 s and 164 s). The scan shift and four-state simulations pass on all three routed netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 19)
     - ECO 1
     - ECO 2
   * - verdict, checks passed, time
     - PASS, 28, 74 min
     - PASS, 29, 76 min
     - PASS, 29, 91 min
   * - setup, worst of both modes and three corners (ps)
     - +26.6
     - +26.4
     - +22.5
   * - hold (ps), at FF
     - +1.5
     - +1.5
     - +1.5
   * - ``clk_core`` skew, mean arrival at SS (ps)
     - 67.0, 294.6
     - 67.0, 294.6
     - 67.0, 295.0
   * - IR drop, VSS and VDD
     - 1.84%, 1.59%
     - 1.84%, 1.59%
     - 1.84%, 1.59%
   * - power (mW, estimate)
     - 166.6
     - 166.6
     - 166.6
   * - stock DRC markers, not judged
     - 77,913
     - 78,015
     - 78,357
   * - mutants, all and control
     - 29/30, 19/20
     - 29/30, 19/20
     - 29/30, 19/20
   * - RTL check points on random cycles
     - 153 of 56,019
     - 152 of 56,043
     - 151 of 56,169
   * - bypass loop against its 940 ps bound, sign-off's parasitics (``make eco-loop``)
     - +24.0 ps
     - +12.3 ps
     - +12.3 ps

The main lines of the base's run:

.. code-block:: text

    PASS  slack        36 of 36 items passed
            setup/func/SS 0.026637 ns, u_front.u_desc.read_ptr[1]$_DFF_P_/QN to u_front.u_issue.grp_lane[175]$_DFF_P_/D
            hold/func/FF 0.001515 ns, u_back.u_format.g_skid[1].g_lane[1].entry_fields[26]$_DFF_P_/QN to u_front.u_desc.rows[1019]$_DFF_P_/SI
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed   (1.8446 % on VSS, 1.5867 % on VDD)
    PASS  drc          3 of 3 items passed   (77913 markers lie in 14 rules that stock blocks break too)
    PASS  rtl          7 of 7 items passed   (153 of 56019 compare points rest on 20000 random cycles)
    PASS  mutants      2 of 2 items passed   (29 of 30, 19 of 20; survivors 16 and 102)
    PASS  goals        3 of 3 items passed   (bench_fields_per_kcycle 7048, bench_latency_cycles 10, die_area_um2 43473)
    SIGNOFF PASS ffd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF is thinner than run 16's +2.8 ps, on a scan path that no mend touched. ECO 1's netlist edit took 11.7 ps of the loop's reserve, against 17.7 ps on run 16. A clean-checkout run of .ci/run on this tree, with the documents still in draft, passed in 10 min 11 s beside ECO 2's run. An earlier one, at the lowest priority beside all three runs, ended with the placed netlist's equivalence check out of its 540 s budget, and the same check passed in 58 s once the machine was less loaded.

No run with ``--release`` was made, because signoff/pending holds the ``latency`` row.

Not run
-------

The bench runs at ``LANES`` = 8 only, so the LANES = 6 figures of the defects were not measured again. The hand-off views (``make views``) were not built again for these layouts, so doc/integration.rst keeps run 16's view figures.
