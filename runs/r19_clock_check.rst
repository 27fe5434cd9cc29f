R19: the clock check holds the tready register to the cap
=========================================================

The plan caps ``clk_core`` insertion at 350 ps at SS for every sink, the tready register with its deliberate clock delay included (Bastia-FFD plan, Clock tree and power). The flow's clock report put that register (``u_front.u_queue.ready$_DFF_P_``) into a group of its own, judged insertion and skew on the other sinks only, and printed the register as left out of the limits. Sign-off's clocks check lists it as an offset register too. A layout like run 11, where the register sat at 370.9 ps, would therefore have passed.

scripts/clock_report.tcl now judges the register's insertion against the cap like every other sink. Its offset from the mean register arrival is checked against the flow's ``ready_clock_delay`` and ``ready_clock_tolerance`` (+20 +/- 3 ps), where the mean is taken over the registers without the macros and without the tready register, as the tree stage takes it. Skew is still judged over the registers and macros alone, because the register's 20 ps is useful skew and has its own check. A miss of insertion or skew fails the step at every stage, as before. A miss of the offset fails it on extracted routes (detailed_route, final and each ECO's final). On the placement and global-route estimates before them an offset miss is printed in the report and as warning FLW-0086, and the build goes on. The ECO rule now moves a failed report aside as the base rule does. Before, a second make of an ECO's clock report after a miss found the report newer than its stamp and ended with exit 0.

Inputs
------

The inputs are the release layouts as ``make gds``, ``make eco1`` and ``make eco2`` build them from commit ea878f6. They were built in a folder of their own and copied unchanged (same SHA-256) into this run's build folder. The script was run by the make rules of flow/Makefile and flow/eco.mk, for example ``make -f flow/Makefile -o build/flow/detailed_route/ffd_top.odb build/flow/detailed_route/clock_report.rpt`` and ``make -o build/eco/eco2/final/ffd_top.odb build/eco/eco2/final/clock_report.rpt``, where ``-o`` keeps make from building the database again. For the base stages ``PNR_RUN`` pointed to a wrapper outside the repository that caps the layout tool at four threads. The ECO rule runs at four threads on its own. The base's figures equal run 16's (291.6 ps, 78.0 ps, 277.5 ps).

Results
-------

Every database passes. ECO 2's final database reads:

.. code-block:: text

    clock     sinks        count  first (ps)   last (ps) skew (ps)  result
    clk_core  registers    17137       240.7       291.8      51.1
    clk_core  macros          42       213.7       238.8      25.1
    clk_core  offset           1       277.7       277.7       0.0    pass
    clk_core  all          17179       213.7       291.8      78.1    pass
      clk_core u_front.u_queue.ready$_DFF_P_/CLK   277.67, +17.07 ps on the mean of 260.60 ps (aim +20 +/- 3 ps) pass

.. list-table::
   :header-rows: 1

   * - database (extracted)
     - ``clk_core`` sinks, first to last (ps)
     - skew, registers and macros / registers (ps)
     - tready register (ps)
     - mean register arrival (ps)
     - tready offset (ps)
     - ``clk_apb`` last, skew (ps)
     - before
     - now
   * - base, detailed_route
     - 213.6 to 291.6
     - 78.0 / 51.2
     - 277.5
     - 260.24
     - +17.22
     - 138.2, 5.6
     - pass, register left out
     - pass
   * - base, final
     - 213.6 to 291.6
     - 78.0 / 51.2
     - 277.5
     - 260.24
     - +17.24
     - 138.2, 5.6
     - pass, register left out
     - pass
   * - ECO 1, final
     - 213.6 to 291.7
     - 78.0 / 51.2
     - 277.5
     - 260.27
     - +17.21
     - 138.2, 5.6
     - pass, register left out
     - pass
   * - ECO 2, final
     - 213.7 to 291.8
     - 78.1 / 51.1
     - 277.7
     - 260.60
     - +17.07
     - 138.2, 5.6
     - pass, register left out
     - pass

No revision misses the cap. The tready register lies about 72 ps under it and 14 ps ahead of the latest register, so the cap has room. The offset does not. Every revision sits within 0.3 ps of the tolerance's lower edge (+17 ps), and ECO 2 within 0.07 ps.

The base's earlier stages, on estimated wires, read the offset at +16.87 ps after the tree (reported miss), +17.78 ps after the repair behind it, +17.80 ps at global routing and +16.99 ps after the repair on the global routes (reported miss). Both misses were printed and the make steps ended with exit 0. The tree stage itself logged ``tready register clocked at 274.9 ps through 1 buffers, aim 276.5 ps`` (-1.6 ps), but the report reads the same database at -3.13 ps. The delay is set before the macro clock pins join the tree, and those joins load the tree. The tree stage's latest register moved from 273.9 to about 281 ps across the joins, and the mean register arrival moved from 256.5 to 261.5 ps while the tready register moved 3.5 ps. So the offset leaves the tree stage short of its aim by about the width of the tolerance.

Seen to fail
------------

Copies of the base's detailed_route database and of ECO 2's final database were given extra BUFx2 cells in front of the tready register's clock pin (``insert_buffer`` in a probe script outside the repository). The new wires are unrouted, so extraction gives them no load and the delays read low.

.. list-table::
   :header-rows: 1

   * - bad input
     - tready register (ps)
     - what the check printed
     - make
   * - base detailed_route, one buffer
     - 299.8
     - ``[ERROR FLW-0083] clock targets missed: tready register +39.52 ps on the mean register arrival, aim +20 +/- 3 ps``
     - exit 2, report moved to clock_report.failed.rpt
   * - base detailed_route, six buffers
     - 412.8
     - ``[ERROR FLW-0083] clock targets missed: clk_core insertion 412.8 ps at u_front.u_queue.ready$_DFF_P_/CLK, over 350 ps, tready register +152.60 ps ...``
     - exit 2
   * - ECO 2 final, one buffer
     - 300.0
     - ``[ERROR FLW-0083] clock targets missed: tready register +39.36 ps on the mean register arrival, aim +20 +/- 3 ps``
     - exit 2 in both of two make calls; with the ECO rule of ea878f6 the second call ended with exit 0

Run 19
------

The release layouts above passed with almost nothing to spare on the offset. The tree stage now sets the register's delay after the macro joins and picks the feed and buffer nearest the aim (R20), and run 19 of the mended RTL, with ECO 1 and ECO 2 on it as ``make gds``, ``make eco1`` and ``make eco2`` build them, reads on its final databases:

.. list-table::
   :header-rows: 1

   * - database (extracted)
     - ``clk_core`` sinks, first to last (ps)
     - skew, registers and macros / registers (ps)
     - tready register (ps)
     - mean register arrival (ps)
     - tready offset (ps)
     - ``clk_apb`` last, skew (ps)
     - result
   * - base, final
     - 253.3 to 332.5
     - 79.2 / 65.7
     - 314.3
     - 293.46
     - +20.83
     - 126.0, 7.2
     - pass
   * - ECO 1, final
     - 253.3 to 332.5
     - 79.2 / 65.7
     - 314.3
     - 293.43
     - +20.82
     - 126.0, 7.2
     - pass
   * - ECO 2, final
     - 253.5 to 332.8
     - 79.3 / 65.8
     - 314.5
     - 293.80
     - +20.72
     - 126.1, 7.3
     - pass

The offset now has 2.2 ps to its tolerance's edge. The skew has 0.7 ps to its limit and the insertion 17.2 ps to its cap, both thinner than run 16's.

What stays open
---------------

- The skew over registers and macros passes by 0.7 ps in run 19 and both ECOs, so a small change to the tree can fail the build at its final stage.
- Sign-off's clocks check and its offset entry in the three sign-off configurations were not changed. The entry excuses the deliberately late register from sign-off's skew figure, and this script now holds it to the cap and to its offset.
