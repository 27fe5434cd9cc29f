R04: clock tree and global routing
==================================

Run 3 ended at detailed placement with ideal clocks. Three stages now follow it: the clock tree, the repairs behind it and global routing. Run 5 took run 3's placed database through them.

The tree builder builds the trees of ``clk_core`` and ``clk_apb``. It copies the clock gates where their registers lie apart (157 became 925) and routes the clock nets above the leaves on M6 and M7. The macro clock pins are taken off ``clk_core`` first and joined afterwards, each through a buffer of its own, aimed 40 ps ahead of the registers that drive the macro but never more than 12 ps inside the skew limit from the latest register. The repair stage reads the SDC with the tree built and repairs setup twice, because the repair's own wire estimates ran 80 ps ahead of a fresh one. It then repairs hold at SS and FF with 15 ps of margin. The last stage routes globally on M2 to M7. Timing behind the tree uses the platform's extraction rules, without which the same tree read 366 ps and 88 ps at global route. A hand-built H-tree and a trunk put in front of the tree were both slower than the builder's own tree.

.. code-block:: text

    clock     sinks        count   first (ps)  last (ps)  skew (ps)
    clk_core  registers    17713       284.5       337.2      52.7
    clk_core  macros          42       268.8       286.0      17.3
    clk_core  all          17755       268.8       337.2      68.4    pass

.. list-table::
   :header-rows: 1

   * - figure (run 5)
     - placed (run 3)
     - after repair
     - global route
   * - ``clk_core`` insertion, skew (ps)
     - ideal clocks
     - 339.4, 69.0
     - 337.2, 68.4
   * - ``clk_apb`` insertion, skew (ps)
     - ideal clocks
     - 150.5, 3.4
     - 149.9, 3.3
   * - setup WNS at SS (ps)
     - +19.8
     - +19.8
     - -68.4 (TNS -772)
   * - hold WNS at SS, FF (ps)
     - +34.7 at SS, ideal
     - +26.1, +12.9
     - +21.0, +7.8
   * - cells without taps
     - 103,639
     - 115,215 (7,011 hold buffers)
     - 115,215
   * - SLVT share
     - 1.0%
     - 0.6%
     - 0.6%
   * - overflow (tracks)
     - 1
     - 
     - 0

The skew limit leaves the macros about 28 ps ahead of their registers rather than 40, because the register tree spreads over about 50 ps, so hold repair added 7,011 buffers and the placed cells are now 11,000 over the limits' ceiling of 104,000. Setup misses at global route on 40 endpoints, 38 of them macro inputs, so detailed routing was not started in the flow. In a trial outside it, a repair on the global routes gave +14 ps, and detailed routing took 294 s and left 1,600 violations, mostly over the integer banks of lanes 2 and 4. Its extracted timing (+12.8 ps setup, +10.7 ps hold at FF, clock 342.5 ps and 72.6 ps) came within 2 ps of the global-route estimate. Sign-off's clock slew and port skew checks were not run, and the copied clock gates are not covered by the equivalence check, which runs on the placed netlist. scripts/clock_report.tcl was seen to fail on a tree with one macro clock pin cut, on a database with no tree and on the estimate without the extraction rules.
