R24: admission behind strings, after a core reset and for IDs the port could not place; ECO 2's count proved
=============================================================================================================

Issue 34 reported, on the RTL of commit d9cafa0 (that of ad35047), windows of eight fields with strings at 13 cycles, windows behind their own message's constants at 13 to 14 cycles after a core reset, and ID-sending streams that lost the input rate when the port could not place the template: IDs of three bytes, maps longer than a byte, and more templates in turn than the queue kept. It also asked for ECO 2's routed netlist to be proved equal to its patched RTL. Each defect now has a bench test that fails on d9cafa0's RTL and passes after the mend.

The tests
---------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - case
     - test
     - on d9cafa0's RTL; after the mend
   * - 24-field messages with a string in every fourth field, 4-byte fields, ID in the first only, 20 back to back
     - ``fields`` p41, every window of 1 to 8 fields against 12 cycles
     - 13 (three windows); 11
   * - the issue's 32-field stream: ID in the first only, with bytes past the end, with the ID in every message
     - ``fields`` p37 to p39
     - 12; 11 (they did not fail; kept as guards)
   * - eight integers, 48 constants, eight integers, six templates; two and then six in turn, before and after a core reset alone that leaves the rows
     - ``core_reset`` p5, p6 and p8, p9
     - 10, 11 and 13, 14; 10, 11 and 10, 11
   * - both resets together, the same rows written again without constants, the first message of each of six templates
     - ``core_reset`` p11, entry within the windows plus the closed cycles (12)
     - 12; 12 (a design that keeps the marks over both resets takes 16 to 17)
   * - six 64-field templates in turn, one-byte IDs, 5 to 7 bytes a field
     - ``workload`` p19, one window a cycle
     - 0.70; 1.000
   * - two templates with IDs of three bytes
     - ``workload`` p20
     - 0.81; 1.000
   * - two templates with maps of two bytes
     - ``workload`` p21
     - 0.93; 1.000
   * - maps of 2 to 10 bytes (the check was one cycle more a message)
     - ``workload`` p15 to p17, one window a cycle
     - 0.93; 1.000
   * - one-window messages with IDs of two and three bytes, and of three bytes both
     - ``workload`` p22, p23, two cycles a message
     - 2.98, 3.98; 1.99, 1.99
   * - six templates in turn, and four with IDs of three bytes, fields of 1 to 3 bytes
     - ``workload`` p24, p25, 7,000 fields per 1,000 cycles
     - 6,012, 6,968; 7,716, 7,714

The checks of one window a cycle count from the second round of messages, as p11's did: a template's rate counts ``LANES`` / 2 until one of its groups has issued, so the second message of the first template can lose one cycle while the first message of the last is still issuing (one cycle in p15, p16, p17, p19 and p21). The issue's 32-field stream measured 12 in the bench on d9cafa0 with every seed tried; the 24-field one reproduces the cause, which a trace showed: a window taken with two groups ahead at four descriptors a group, starting inside a group, with the next message's bubble on top.

Causes and mends
----------------

**Strings.** ``tready`` rose while the descriptors accepted beyond one group a cycle, with the window on the port, stayed within three groups of the rate, whatever the rate. A window of eight fields takes one group at eight descriptors a group but two or three at four, so at four the window behind could wait for five groups and the bubble. The room is now three groups less the groups beyond the first that a window of ``LANES`` fields takes at the rate: two groups at eight, one at four (a table of the rate). Streams of string templates enter more slowly: ``fields`` p4's 20 messages of 32 fields take 249 cycles where they took 217.

**Marks after a core reset.** The descriptor store's marks of blocks written with a mandatory constant were cleared by the core reset, which leaves the RAM's rows. They are now cleared only when both resets are asserted together (the core reset and the APB reset's synchronized copy in ``clk_core``), as at power-up.

**IDs the port could not place.** The port read an ID of one or two bytes behind a one-byte map, the input register found a longer map's ID a cycle later with the port closed for that cycle, and the queue kept the templates of the last four messages. The port now takes the byte after the map's last stop bit in the first ten bytes and reads an ID of one to three bytes that fits 16 bits, the input register's lookup is gone, and the queue keeps six entries.

**Timing and area.** The first build with these mends missed setup by 60 ps at the tree repair on the port's paths into the entries' lookups. A known template's rate, index and charge are now taken up a cycle after its first window, from the entry that the registered table index finds, and a miss is counted a cycle later; where a charge or a lower rate held the port for one cycle it now holds it for two. The close charge is one sum and the room compares take rate plus room, which shortened the path into ``tready``. The two more entries took the starting utilization to 47.00 to 47.03% after the scan swap, over the flow's 47%: an entry's validity now comes from its flags, the count of descriptors without bytes has six bits and saturates, the head's rate reads the sequencer's hit, and the core is three sites wider (die 43,497 um2).

**ECO 2's equivalence.** ECO 2's layout kept the base's gates for the header's count of clear map bits (70 inputs) while the ECO 2 synthesis built the count anew, and neither sign-off's SAT runs nor ``make eco2-equiv`` decided the two. The count is now a block of its own (``ffd_front_map_clear``) that synthesis keeps, and the ECO syntheses build it for the port times that the base's synthesis wrote, so the base, ECO 1 and ECO 2 netlists hold the same 150 cells for it. On a trial base, sign-off's ``--only equiv`` proved 17,049 of 17,049 registers of an ECO 2 layout in 94 s.

**LANES = 6.** The bench's cases load 16 banks, so it runs at eight lanes only. A scratch probe of the issue's input B at six lanes (three 64-field templates in turn, a third of the fields absent, 4-byte fields, 150 messages), outside the repository, measured 12 cycles on d9cafa0's RTL and on the mended RTL; the issue's 13 was not reproduced there.

Layout
------

Run 23 is ``make gds`` on this RTL. Its first builds met the port's new paths only after the changes above, and stopped twice in the flow: the scan swap's utilization check at 47.00% (mended by the trims and three sites of core width), and route repair on a ``scan_en`` leaf net at 188.6 ps of slew after its one upsizing round, where the reroute of the resized buffers stretched the net above them (the round now repeats, 148.6 ps after two rounds). With the count block, seed 1 left 494 router violations round integer bank 4's macro after detailed routing and -46.5 ps of setup, so seeds 2 to 4 were taken to global routing in worktrees side by side: 12,416, 11,424 and 10,330 tracks of overflow against seed 1's 14,473. Seeds 3 and 4 routed with no violation, at -2.0 and -0.6 ps on the flow's extraction; the flow keeps seed 4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 22
     - run 23
   * - starting utilization
     - 46.80%
     - 46.89%
   * - global route overflow
     - 12,676
     - 10,330
   * - setup, hold at SS and FF, extracted
     - +16.5 ps, +20.0 ps, +7.1 ps
     - -0.6 ps, +17.5 ps, +7.1 ps
   * - placed cells, hold cells
     - 113,947, 1,904
     - 113,856, 2,477
   * - SLVT share
     - 10.4%
     - 8.5% (8,089 in logic, 1,629 in the tree and gates)
   * - ``clk_core`` insertion and skew, tready offset
     - 344.0 ps, 75.4 ps, +21.67 ps
     - 314.0 ps, 65.3 ps, +18.06 ps
   * - macro clock leaves, farthest from a strap of a supply
     - 2.5 um
     - 2.46 um

The setup miss on the flow's extraction is one path, from ``s_axis_tdata[7]`` through the port's template lookup into the tready register; the next is +6.5 ps.

ECOs and sign-off
-----------------

On run 23, ECO 1 adds 48 cells and ECO 2 448 (23 removed), neither moves a base cell, and both route with no violation. ECO 2's netlist edit brings 242 new gates and 38 new registers (the map's length through the queue, the ``map_room`` count and the ``PMAP_EXCESS`` bits); after the edit the new count read -585 ps from the descriptor store's column registers, and the repair of the touched nets added the rest, 62 buffers of them for slew and load. The layout flow stopped at the limit before; it now warns and finishes the revision, so that sign-off's goal judges it. ``make eco1-equiv`` and ``make eco2-equiv`` prove both routed netlists equal to their patched RTL, in 52 s and 68 s; on run 22 the second ended without an answer after 2,400 s. The scan shift and four-state simulations pass on all three routed netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ECO 1
     - ECO 2
   * - cells added, removed, moved
     - 48, 0, 0
     - 448, 23, 0
   * - setup, hold at SS and FF, extracted
     - -0.6 ps, +17.5 ps, +7.1 ps
     - -1.1 ps, +17.8 ps, +6.4 ps
   * - ``clk_core`` insertion and skew
     - 314.0 ps, 65.3 ps
     - 316.5 ps, 67.7 ps

Each level had a whole recorded run of the sign-off command at commit d5552c1's code, the three side by side (five, four and five jobs):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - level
     - result
   * - base
     - SIGNOFF PASS, 28 passed. Setup +7.2 ps (``s_axis_tdata[7]`` to the tready register), hold +2.9 ps at FF; IR drop 1.59% (11.1 mV) on VDD and 1.51% (10.5 mV) on VSS at string bank 1's macro; 69,907 DRC markers in stock rules; 167.0 mW; 77 min with the netlist simulations
   * - ECO 1
     - SIGNOFF PASS, 29 passed. Setup +6.1 ps, hold +2.8 ps; 48 cells changed; IR drop as on the base; 95 min
   * - ECO 2
     - SIGNOFF FAIL, 27 passed, ``goals`` open (``eco_cells_changed`` 448, limit 400) and ``equiv`` failed: 1 of 17,122 registers' next states undecided (``u_front.u_queue.ready``); the row for it was written into signoff/pending after the run had read the file. Setup +7.6 ps, hold +1.9 ps at FF; IR drop as on the base; 70,544 DRC markers; 81 min. A run of ``--only lock,design,equiv`` with the row in place ended SIGNOFF PARTIAL with ``equiv`` open.

Sign-off's equivalence check of ECO 2 leaves the next state of ``u_front.u_queue.ready`` undecided: ECO 2's patch of the queue makes its synthesis build the tready cone anew, while the layout keeps the base's gates. The clear-bit count, the register left undecided on run 22, is proved. ``make eco2-equiv`` proves the whole routed netlist, so the row in signoff/pending gives a reason that starts with 'tool:'.

The bypass loop with sign-off's parasitics (``make eco-loop``) keeps +58.9 ps against its 940 ps bound on the base and +44.6 ps after ECO 1 and after ECO 2.

Mutants of the recorded runs: 28 of 30 and 18 of 20. Mutant 20 of an earlier draw, the constant marks' cold reset stuck at 0, survived until ``core_reset`` p10 and p11 asserted both resets together and wrote the rows again without constants. In the recorded draw 10 survives: bit 19 of the map inverted in the count of clear map bits, which moves a first message's charge by one descriptor, and no bench case tells that apart; it has no better test yet. 17, 100 and 107 are run 22's 16, 99 and 106.
