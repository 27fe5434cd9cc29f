R16: routing at the banks' pin faces, and setup on the routed block
===================================================================

Cause
-----

Run 14 left 92 router markers, all at the pin faces of the integer banks. Two kinds made up nearly all of them.

Shorts and end-of-line spacing on M4 lay at the faces of the R0 banks (x = 117.3, 162.6, 208.0 and 253.4 um). Each ``fakeregfile_128x64`` pin is a 24 nm square on M4 at the macro's edge, and every third pin sits in line with one of the macro's M4 supply stripes, whose end is 24 nm further in (``rdata_out[16]`` of bank 1 at y = 4.512 um, with VSS from x = 117.336 um on the same track). Such a pin can be reached cleanly only by an M4 wire that leaves the macro on the pin's own track. Where that track was taken in front of the face, the router put a via or a wire end on the pin and touched the stripe.

Cut spacing on V5 and shorts on M6 lay just inside the face of banks 4 and 12 (x = 199 to 200 um), where the select nets of the banks' muxes, driven from about x = 180 um, cross the bank on M6 and drop to M5 at the edge to reach the muxes in the channel between banks 4 and 5. That channel held 482 and 621 cells in the two rows in run 14, against 340 and 442 in run 12, and five times as many buffers.

The global route treated the M4 tracks in front of the faces like any others. Its overflow map of run 14 had more than twice run 12's overflow in the column x = 190 to 200 um (5,585 against 1,967 tracks), and the nets through that column held twice as many repair buffers (1,293 against 641 ``rebuffer`` nets).

Attempts
--------

All three started from run 14's database after the clock tree repair, with the same placement.

1. More capacity kept back on M4, M5 and M6 (50%) within 1.5 um of every macro's pin extent. The global route detoured the banks' write data round the faces: overflow rose to 13,487 tracks and setup on the global routes fell from -34.8 to -191.4 ps. Stopped after the global route.
2. The router told to keep vias inside the M4 pins (``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4``), on run 14's global routes. The violation count of every iteration equalled run 14's (2,212 and 2,206 at iterations 6 and 7), so the option changed nothing on these macros. Stopped.
3. M4 alone, 60% kept back within 1 um of each macro's pin extent (flow/settings/route.tcl, flow/scripts/routing.tcl), for every global route of the flow and of the ECOs. This is run 16.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
   * - global route overflow (tracks)
     - 11,955
     - 12,176
   * - setup on the global routes before and after repair (ps)
     - -34.8, +11.4
     - -31.7, -0.6
   * - router violations after the first and second call
     - 97, 87 (92 after the last)
     - 977, 0
   * - router time, eight threads (min)
     - 47
     - 12
   * - setup and hold on the extracted routes, SS / FF (ps)
     - +14.9, +23.2 / +5.1
     - +4.9, +24.5 / +5.1
   * - hold cells
     - 1,289
     - 1,274

Setup on the routed block
-------------------------

Run 16 met setup by only 4.9 ps on the layout's extraction, on the locator's stop-bit counts and the header's template match, which the repair on the global routes had left with less margin than in run 14. A new stage, route_timing, repairs setup on the extracted routes to 15 ps and hold to 5 ps, and routes the changed nets again. Sign-off's extraction read every end's setup at least 4.7 ps better than the layout's on run 12 (runs/r15_hold_slvt_routing.rst), so 15 ps in the layout keeps 15 ps at sign-off. On run 16 it resized two cells, added none and left no router violation, and setup became +15.9 ps (51 s).

Clock tree after the final stage (scripts/clock_report.tcl, SS, extracted):

.. code-block:: text

    clock     sinks        count  first (ps)   last (ps) skew (ps)  result
    clk_core  registers    17087       240.4       291.6      51.2
    clk_core  macros          42       213.6       238.7      25.1
    clk_core  offset           1       277.5       277.5       0.0
    clk_core  all          17129       213.6       291.6      78.0    pass

Not checked: whether the band also serves another placement of the same netlist (a second placer seed was not routed).

Whole sign-off run
------------------

``signoff run signoff/ffd.toml --record`` on run 16, as ``make gds`` builds it from commit 71f3b58, with signoff/pending empty (commit bcd46b5), six jobs, 98 minutes. A first start with the old routing and LVS rows still pending was stopped after 30 minutes, because sign-off fails a pending row under which nothing fails (its LVS check had passed 7 of 8 items and failed on that row). The main lines of the second run:

.. code-block:: text

    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed   (151 of 55512 compare points rest on 20000 random cycles)
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed   (1.6319 % on VSS, 1.5381 % on VDD)
    PASS  drc          3 of 3 items passed   (74237 markers lie in 13 rules that stock blocks break too)
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed   (28 of 30, 19 of 20 in control logic)
    figures: setup_slack_ns=0.020594 hold_slack_ns=0.002791 power_mw=166.51 die_area_um2=43217 synth_cells=90663
    SIGNOFF PASS ffd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at sign-off (+20.6 ps) read 4.7 ps better than the layout's +15.9 ps, the least gain seen per end on run 12, and hold at FF (+2.8 ps) 2.3 ps worse than the layout's +5.1 ps. The scan shift simulation (16 chains, 3,428 shift cycles) and the four-state simulation pass on run 16's routed netlist.
