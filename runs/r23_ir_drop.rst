R23: static IR drop on VSS at the macro clock leaf buffers, run 22 and its ECOs
===============================================================================

Issue 31: ``make signoff`` on commit ad35047 failed on ``ffd:ir:drop/VSS`` (2.0279%, 14.2 mV at ``macro_clock_14_leaf0``), an item that signoff/pending did not cover, since its rows had no ``NAME:CHECK`` key.

Cause
-----

The rows of the channel between the two banks of a pair run from 1.08 um off one macro to 1.08 um off the other. Between integer banks 8 and 9 (and 0 and 1) they span x = 111.348 to 117.072 um. The M5 straps repeat every 5.4 um, VSS at 111.16 and 116.56 um and VDD at 111.352 and 116.752 um there, so the VSS strap at 111.16 um falls on the halo and the rows' VSS rails reach the grid only at 116.56 um. The tree stage placed each macro clock leaf buffer at its clock pin, and bank 8's two leaves (BUFx16f, SLVT, switching every cycle) stood at the west end of those rows, 5.1 um of 18 nm rail from the one strap. In sign-off's drop map of run 21 (``signoff run signoff/ffd.toml --only power,ir`` on the rebuilt run 21, 2.0279%) the drop fell by about 2 mV a um along that rail, from 14.19 mV at the leaves to 12.15 mV at x = 113.24 um, and no instance outside that channel read more than 10.55 mV (1.51%, at string bank 1's macro).

In run 21 the leaves of 13 of the 22 macros stood more than 2 um from the nearest strap of one supply on their row segment, up to 4.7 um, measured on the final DEF from the leaf's centre to the strap's.

Mend
----

flow/scripts/cts.tcl places each macro clock leaf buffer, when it is made and again at its final size, at the x nearest its pin whose centre lies within ``leaf_strap_reach`` (2.0 um, flow/settings/cts.tcl) of an M5 strap of each supply that crosses its row segment. Where no such x exists it stays at the pin. Bank 8's leaves moved 2.7 um east. Legalization and the later stages leave some leaves a site or two past the reach: in run 22 every leaf stands within 2.5 um of a strap of each supply.

The rebuilt layout stopped in route repair on a ``scan_en`` tree net at 166.4 ps of slew (limit 160 ps) after the stage's incremental global route; the upsizing ran before that route and had found nothing over. flow/scripts/route_repair.tcl now runs the upsizing again on the updated routes, and places and routes the resized cells again (one buffer on run 22).

Run 22
------

Run 22 is ``make gds`` with these changes on run 21's netlist, floorplan and placement (seed 1): the stages up to placement are byte for byte run 21's. Its first build, with the 5 ps hold margin on the extracted wires, read 1.51% (10.5 mV) on VSS and 1.59% (11.1 mV) on VDD in sign-off's ``--only power,ir`` run, both at the string banks' macros, and the ir check passed. Sign-off's whole run of that build then failed hold at FF by 0.09 ps on one scan input (``u_front.u_desc.template_id[13]``'s SI, from a skid register of the formatter), which the flow's extraction read at +5.46 ps; 249 ends lay under 7 ps there. flow/settings/route.tcl now holds 7 ps, and the detailed route stage's hold repair added 302 cells to that build. The table gives the final build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 21
     - run 22
   * - global route overflow
     - 13,212
     - 12,676
   * - setup, hold at SS and FF, extracted
     - +2.8 ps, +18.0 ps, +5.1 ps
     - +16.5 ps, +20.0 ps, +7.1 ps
   * - placed cells, hold cells
     - 113,449, 1,350
     - 113,947, 1,904
   * - SLVT share
     - 4.2%
     - 10.4% (10,186 in logic, 1,676 in the tree and gates)
   * - ``clk_core`` insertion and skew, tready offset
     - 347.5 ps, 76.7 ps, +21.20 ps
     - 344.0 ps, 75.4 ps, +21.67 ps

Route repair swapped about 5,200 cells to SLVT on run 22 (6,633 after the tree repair, 11,863 after route repair), which takes the share over the plan's own budget of 10% (doc/plan.rst); the specification's limit is 35%.

ECOs
----

On the first build of run 22, ECO 2 stopped in its patch stage with 437 cells added against the limit of 400. Its seven new ``map_room`` flops had taken the clock leaves of the registers nearest their first median places, two leaves 60 um apart, and the new gates between them were strung across the descriptor store: setup read -1,709 ps after the edit, and repair added 169 cells. A first change, further median passes over all new cells, made it worse (-2,110 ps, 479 cells). flow/eco/patch.tcl now settles all new cells, flops included, with the global placer before the flops take clock leaves, and gives the bits of a new register word the leaf nearest the word's median place: the edit read -790 ps and ECO 2 added 373 cells (22 removed) on that build.

``make eco1-equiv`` then stopped in the clock tree fold: repair had rebuilt the enable of the copies of ``u_back.u_dict.u_hold_gate`` into an inverted NOR3 of an OR3 and an OR4, against the original's OR3x4 of an OR3x2 and an OR4x1 over the same eight nets, and the decision diagram over the registers and ports of both cones outgrew its limit. flow/eco/merge_clock_tree.py now compares the two over the nets that both cones hold first. It folded 583 copied gates and 938 clock buffers in 10 s, and a copy of the netlist with that copy's enable moved to the NOR3's output, or to one of the eight shared nets, still stopped it.

On run 22 (final build), ECO 1 and ECO 2 route with no violation and move no base cell; ``make eco1-equiv`` proves ECO 1's routed netlist equal to its patched RTL (63 s), and the scan shift and four-state simulations pass on both routed netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ECO 1
     - ECO 2
   * - cells added, removed, moved
     - 45, 0, 0
     - 359, 22, 0
   * - setup, hold at SS and FF, extracted
     - +15.6 ps, +20.0 ps, +7.1 ps
     - +15.5 ps, +19.5 ps, +6.9 ps
   * - ``clk_core`` insertion and skew
     - 344.0 ps, 75.4 ps
     - 344.2 ps, 75.3 ps

Sign-off
--------

Each level of run 22 had a whole recorded run of the sign-off command at commit 7309e4f, the three side by side (five, four and four jobs), with the scan shift and four-state simulations of each routed netlist passing before:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - level
     - result
   * - base
     - SIGNOFF PASS, 28 passed. Setup +22.7 ps, hold +1.2 ps at FF; IR drop 1.59% (11.1 mV) on VDD and 1.51% (10.5 mV) on VSS, both at string bank 1's macro; 75,692 DRC markers in stock rules; 78 min
   * - ECO 1
     - SIGNOFF PASS, 29 passed. Setup +22.7 ps, hold +1.2 ps; 45 cells changed; IR drop as on the base; 94 min
   * - ECO 2
     - SIGNOFF OPEN, 28 passed, ``equiv`` open: 7 of 17,049 registers' next states undecided (``u_front.u_header.absent_max[6:0]``). Setup +22.9 ps, hold +1.1 ps; 359 cells changed; IR drop as on the base; 94 min

The bypass loop with sign-off's parasitics (``make eco-loop``) keeps +46.7 ps against its 940 ps bound on the base and +25.8 ps after ECO 1 and after ECO 2.

``absent_max`` counts 70 map bits. Its function is the same in ECO 1 and ECO 2, so ECO 2's netlist edit keeps ECO 1's gates for it, while the ECO 2 synthesis, which sign-off's equivalence check takes as the reference, builds the count with other gates; the check's SAT runs end undecided on the two structures. ``make eco2-equiv`` ended without an answer after 2,392 s on the first build of run 22 and 2,396 s on the final one (budget 2,400 s), with 275 registers left without a partner. The item stands in signoff/pending under ``ffd-eco2:equiv:registers``; the earlier rows there had keys that sign-off does not read as ``NAME:CHECK``, which is why ``make signoff`` failed on the IR item rather than listing it as open.
