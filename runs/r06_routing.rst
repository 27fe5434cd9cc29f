R06: routing to GDS
===================

Run 11 took the design of commit 59b4d95 from synthesis through the clock tree, the repairs, global and detailed routing, antenna check and fill to a merged GDS, with the flow of commit 7fc2502. It is the first layout of the block without router violations.

Run 5's hold repair had added 7,011 buffers. Before repair, 5,381 scan inputs (SI pins) were under 15 ps of hold at FF, because the 8 ps hold uncertainty leaves them a few ps above zero, while no macro input was worse than +2.7 ps. The 15 ps margin padded all of them. Hold is now repaired only where it fails (margin 0 behind the tree, -0.1 ps on the global routes, where the router's estimate pads narrow passes), and the platform's delay cells (HB1xp67 to HB4xp67) are allowed during hold repair alone. After detailed routing, hold is checked on the extracted wires and repaired in place if it misses. The macro clocks were left about 28 ps ahead of their registers, because an earlier macro clock is what cost run 5 its setup: its worst path ran from lane 4's result register to lane 0's bank 1 across the die on weak repair buffers, with the macro clocked 88 ps before the launching register. A repair stage on the global routes now fixes such paths (-2.6 ps to +12.8 ps).

Detailed routing first left 2,144 violations, about 1,700 of them at macro pins. On six integer banks an M5 track crossed the 24 nm M4 pins, and the router grew M4 into the narrow strip in front of the macros' supply rails. The macros now move left by up to seven sites so that no M5 track lies over their pins. Routing blockages over the strip were tried first and made it worse (2,645 spacing violations). Global routing keeps back 25% of each layer's tracks, the platform's own value, because without the reserve run 5 showed no overflow and still left 1,600 violations over the lane-2 banks. The router is called again while its count falls (810, then 0). The tready register's clock is delayed by two buffers, +51.3 ps on the mean register arrival against an aim of +60 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 11
   * - hold cells
     - 7,011
     - 1,990 (1,921 delay cells)
   * - placed cells, taps and fill excluded
     - 115,215
     - 107,421
   * - setup at SS on global routes (ps)
     - -68.4
     - -2.6, +12.8 after repair
   * - setup at SS, hold at SS and FF on extracted wires (ps)
     - not routed
     - +13.4, +10.0, +1.2
   * - router violations
     - 1,600 (trial)
     - 0
   * - ``clk_core`` insertion and skew (ps)
     - 337.2, 68.4
     - 347.1, 71.7 (the tready register, left out, at 370.9)
   * - SLVT share, utilization
     - 0.6%, not read
     - 0.7%, 50.6% of the core less the macros

Synthesis to GDS takes about 15 minutes: detailed routing 250 to 290 s, the repair behind the tree about 200 s, the GDS merge about 35 s. Still open: 107,421 placed cells against the ceiling of 104,000 (placement alone gives 103,358, and the tree and setup repair add about 2,100 cells that are not hold cells), global-route overflow of 7,409 to 8,877 tracks against the 25% reserve with no edge short of real tracks, and the tready register's clock above the 350 ps insertion target by design. The kit has no antenna rules, so the antenna stage checks nothing. The shift and four-state simulations pass on the routed netlist (all 16 chains, 3,428 shift cycles; no control output x or z after reset).
