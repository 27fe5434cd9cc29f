R07: scan_en tree and scan inputs
=================================

The whole sign-off run on run 11 failed on slew and on hold in ``shift``. The ``scan_en`` port drove the four top buffers of its tree straight across the core (587 ps on the routed wire), the BUFx4 level below read up to 356 ps, and the buffers that the clock tree builder puts in front of each copied clock gate's SE pin read up to 361 ps. In ``shift`` each ``scan_in`` reached the first flop of its chain with nothing between, and missed hold by up to 18 ps at FF.

Run 12 (flow of commit 442c4a2, RTL of 59b4d95) keeps the leaves (BUFx4, at most 24 pins) and gives every level above them BUFx12f buffers with at most 8 pins, one top buffer beside the port, and repeaters on any branch longer than 40 um (34 of them). After the tree is built, the SE pins of the copied clock gates move to the nearest tree leaf with room (969 pins, 132 builder buffers removed). An HB4xp67 delay cell stands in front of every chain's first flop, held through the repairs, because area recovery had removed 13 of the 16 in a first build. The scan stitching stage now also fails on an estimated tree slew over 160 ps, which it did once on a long top net (277.2 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - slew over 320 ps, sign-off at SS
     - 31 pins, worst 684 ps
     - 0
   * - hold in ``shift``, sign-off (SS, TT, FF)
     - +0.5, -3.1, -8.7 ps
     - pass at every corner
   * - hold in ``func`` at FF, sign-off
     - -5.1 ps
     - pass (+0.2 ps)
   * - setup in ``func`` at SS, sign-off
     - +21.3 ps
     - +20.8 ps
   * - setup at SS and hold at FF, the layout's own extraction
     - +13.4, +1.2 ps
     - +3.4, +3.3 ps
   * - ``clk_core`` insertion and skew (scripts/clock_report.tcl)
     - 347.1, 71.7 ps
     - 333.2, 71.5 ps (tready register 358.6 ps)
   * - placed cells, hold cells
     - 107,421, 1,990
     - 107,505, 2,014
   * - router violations
     - 0
     - 0

Run 12's figures from sign-off come from ``--only slack,electrical,parasitics`` runs on its GDS (all passed), not from a whole run. Its clocks check did not finish in time, and LVS, DRC and the other checks were not repeated on it. A first build of the same flow that differed only in which delay cells survived reached 362.8 ps of insertion and failed the clock report, so the 350 ps target passes or fails on placement noise. Of the roughly 12,800 cells that placement adds to synthesis, 1,556 are tie cells (1,280 TIEHI on the dictionary macros' pins), which sharing could cut by about 1,400; this was not done because it rebuilds the layout from the floorplan.
