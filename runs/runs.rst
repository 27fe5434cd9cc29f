Runs
====

Timing is at SS in ``func`` with 5% derates, after detailed placement with placement parasitics and ideal clocks, unless the stage says otherwise. Hold is before any hold repair. Overflow is the global route estimate's final overflow in tracks. Cells are placed cells without taps. Records of the runs that decided something are beside this table.

RTL freeze is declared at commit 59b4d95, the RTL of run 11 and of the whole sign-off run on it. Its last changes came from a failing test (the header's length rules, R05's admission) and from a sign-off report (the window queue and descriptor rows as packed registers, so that the netlist-to-RTL check could read them). A later RTL change names its report, review row or failing test in its commit and here.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - core area (um2)
     - record
   * - 1
     - first complete RTL, flow without layout repair
     - detailed placement
     - -171.2
     - -31,495
     - 25.4
     - 1
     - not run
     - 111,742
     - 40,639
     - r01_lane_count.rst
   * - 2
     - front fixes, same flow
     - detailed placement
     - -129.1
     - -12,180
     - 25.5
     - 1
     - not run
     - 105,411
     - 40,017
     - r02_first_placement.rst
   * - 3
     - resize and setup repair stages, bypass loop bound
     - detailed placement
     - +19.8
     - 0
     - 34.7
     - 1
     - not run
     - 103,639
     - 42,154
     - r02_first_placement.rst
   * - 4
     - back-end paths restructured (R03), register file gates; clean-checkout CI run of 86c2834
     - detailed placement
     - +21.6
     - 0
     - 31.6
     - 1
     - not run
     - 102,060
     - 41,211
     - r03_back_end_paths.rst
   * - 5
     - run 3's placement through the clock tree, repair and global routing
     - global route
     - -68.4
     - -772
     - 7.8 (FF)
     - 0
     - not run
     - 115,215
     - 42,154
     - r04_clock_tree.rst
   * - 6
     - admission counts the port window (2f8052f)
     - detailed placement
     - -155.9
     - -5,667
     - 29.2
     - not read
     - not run
     - 102,672
     - 41,249
     - r05_admission.rst
   * - 7
     - port count only compared (dbf2c9f)
     - detailed placement
     - -21.6
     - -50
     - 29.2
     - not read
     - not run
     - 102,757
     - 41,265
     - r05_admission.rst
   * - 8
     - two half counts and a room lookup
     - detailed placement
     - -82.2
     - -614
     - 31.8
     - not read
     - not run
     - 103,702
     - 41,304
     - r05_admission.rst
   * - 9
     - a fit bit for every count
     - detailed placement
     - -105.0
     - -681
     - 30.2
     - not read
     - not run
     - 103,581
     - 41,280
     - r05_admission.rst
   * - 10
     - dbf2c9f, tready register clocked 60 ps late (constraint of 070abfb)
     - detailed placement
     - +39.5
     - 0
     - 8.4
     - not read
     - not run
     - 103,083
     - 41,296
     - r05_admission.rst
   * - 11
     - 59b4d95 RTL, flow of 7fc2502: hold repair with delay cells, routing stages
     - GDS
     - +13.4 (extracted)
     - 0
     - +10.0 (SS), +1.2 (FF)
     - 8,877 (against a 25% reserve)
     - 0
     - 107,421
     - 41,335
     - r06_routing.rst
   * - 12
     - 59b4d95 RTL, flow of 442c4a2: scan_en tree and scan input delay cells
     - GDS
     - +3.4 (extracted)
     - 0
     - +17.4 (SS), +3.3 (FF)
     - not read
     - 0
     - 107,505
     - 41,335
     - r07_scan_enable.rst
   * - 13
     - 59b4d95 RTL, flow of 9e44e85: SLVT clock tree and gates, tready register 20 ps late, SLVT in a second setup pass, 5 ps hold margin on extracted wires
     - repair on the global routes (trial)
     - +11.4 (global routes)
     - 0
     - +23.7 (SS), +3.8 (FF)
     - 11,919
     - 79 (router, after 4 calls)
     - 107,222
     - 41,335
     - r14_clock_insertion.rst, r15_hold_slvt_routing.rst
   * - 13, seed 2
     - as run 13, placer seed 2
     - repair on the global routes
     - -32.6 (global routes)
     - -47.6
     - +22.3 (SS), +4.5 (FF)
     - 8,893
     - not run
     - 106,662
     - 41,335
     - r14_clock_insertion.rst
   * - 14
     - 59b4d95 RTL, flow of 0614ed8: run 13 with extracted hold repaired at missed ends only
     - GDS, whole sign-off run
     - +14.9 (extracted), +17.8 (sign-off)
     - 0
     - +23.2 (SS), +5.1 (FF); +1.3 at sign-off
     - 11,919
     - 92
     - 107,274
     - 41,335
     - r14_clock_insertion.rst, r15_hold_slvt_routing.rst
   * - 16
     - 59b4d95 RTL, flow of 71f3b58: M4 kept back at the macros' pin faces in global routing, setup repair on the extracted routes
     - GDS, whole sign-off run (SIGNOFF PASS)
     - +15.9 (extracted), +20.6 (sign-off)
     - 0
     - +24.5 (SS), +5.1 (FF); +2.8 at sign-off
     - 12,176
     - 0
     - 107,266
     - 41,335
     - r16_pin_faces.rst
   * - 17
     - RTL with the reset, register file and admission mends of R20, die sized at 46%
     - GDS with router violations
     - +15.2 (extracted)
     - 0
     - +12.1 (SS), +5.1 (FF)
     - 17,551
     - 686
     - 107,373
     - 41,560
     - r20_port_defects.rst
   * - 18
     - the same RTL, run 16's core
     - GDS, clock skew 81.1 ps over its limit
     - +15.5 (extracted)
     - 0
     - +19.7 (SS), +5.2 (FF)
     - 12,467
     - 0
     - 108,173
     - 41,335
     - r20_port_defects.rst
   * - 19
     - every mend of R20, core 289.494 x 143.640 um, tree and repair changes of R20, placement seed 5 (seeds 1 and 3 stopped on scan_en slew)
     - GDS, whole sign-off run
     - +16.3 (extracted), +26.6 (sign-off)
     - 0
     - +20.9 (SS), +5.1 (FF); +1.5 at sign-off
     - 13,448
     - 0
     - 111,419
     - 41,583
     - r20_port_defects.rst
   * - 20
     - admission by groups and the ``DESC_CMD`` read in a stall (R21), window queue of six entries; run 19's floorplan, tree and seed 5; three rounds of marker reroute in the route repair
     - GDS, whole sign-off run
     - +13.7 (extracted), +21.5 (sign-off)
     - 0
     - +14.8 (SS), +5.0 (FF); +0.9 at sign-off
     - 7,261
     - 0
     - 112,814
     - 41,583
     - r21_admission.rst
   * - 21
     - templates known at the port, tkeep-masked port count and the rest of R22; run 20's floorplan and tree; placement seed 1 (seeds 2 to 5 overflowed 14,188 to 33,850 tracks at global routing); the tree repair upsizes ``scan_en`` buffers
     - GDS, whole sign-off run
     - +2.8 (extracted), +11.2 (sign-off)
     - 0
     - +18.0 (SS), +5.1 (FF); +2.3 at sign-off
     - 13,212
     - 0
     - 113,449
     - 41,583
     - r22_admission.rst
   * - 22
     - run 21's netlist, floorplan and placement; macro clock leaf buffers within 2 um of a strap of each supply; ``scan_en`` upsizing after route repair's routes; 7 ps hold margin on the extracted wires
     - GDS, whole sign-off run
     - +16.5 (extracted), +22.7 (sign-off)
     - 0
     - +20.0 (SS), +7.1 (FF); +1.2 at sign-off
     - 12,676
     - 0
     - 113,947
     - 41,583
     - r23_ir_drop.rst
   * - 23
     - RTL of R24 (room by rate, six entries, IDs of up to three bytes behind any map, marks kept over a reset alone, the clear-bit count as a block); core three sites wider; ``scan_en`` upsizing repeated after route repair; placement seed 4 (seeds 1 to 3: 494 router violations, -2.0 ps)
     - GDS, whole sign-off run
     - -0.6 (extracted), +7.2 (sign-off)
     - -0.6
     - +17.5 (SS), +7.1 (FF); +2.9 at sign-off
     - 10,330
     - 0
     - 113,856
     - 41,606
     - r24_admission.rst

ECO 1 and ECO 2 were built on run 16's routed database (r17_ecos_on_run16.rst). The recorded and release sign-off runs of the base, ECO 1 and ECO 2, which make release 1.0, are in r18_release.rst. r19_clock_check.rst records the clock check that now holds the tready register, and r20_port_defects.rst the port defects mended after the release, runs 17 to 19 and the sign-off runs of run 19 and its ECOs. r21_admission.rst records the admission and ``DESC_CMD`` mends of R21, run 20, ECO 1 and ECO 2 on it and their sign-off runs, r22_admission.rst the admission mends of R22, run 21, ECO 1 and ECO 2 on it and their sign-off runs, r23_ir_drop.rst the static IR drop at the macro clock leaves, run 22, ECO 1 and ECO 2 on it and their sign-off runs, and r24_admission.rst the admission mends of R24, the clear-bit count block, run 23, ECO 1 and ECO 2 on it and their sign-off runs.

The whole sign-off run on run 11 (configuration signoff/ffd.toml with its files pointed at run 11's views, eight jobs, 94 minutes) ended SIGNOFF FAIL with 26 checks passed and slack, electrical and record failed. Its main lines:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed   (68390 markers lie in 14 rules that stock blocks break too)
    PASS  gatesim      24 of 24 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 31 pins over; worst scan_en_tree_2_3/A 0.6838 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        33 of 36 items passed
            fail hold/func/FF: -0.005073 ns (at least 0), ... header_q[211]$_DFF_P_/SI; 9 of 36780 endpoints miss
            fail hold/shift/FF: -0.00872 ns (at least 0), scan_in[7] to ...flags[111]$_DFFE_PP_/SI; 14 of 36507 endpoints miss
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    ERROR record       runs/signoff.csv has no row for ffd_run11
    figures: setup_slack_ns=0.021267 hold_slack_ns=-0.00872 power_mw=164.42 ir_drop_pct=1.538 clock_skew_ns=0.0686

The whole sign-off run on run 14 (signoff/ffd.toml with ``--record``, eight jobs, 106 minutes, the layout that ``make gds`` builds from commit 0614ed8) ended SIGNOFF FAIL. Its main lines:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed   (71028 markers lie in 14 rules that stock blocks break too)
    PASS  ir           2 of 2 items passed   (1.54 % on VDD)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed   (150 of 55512 compare points rest on 20000 random cycles)
    FAIL  lvs          6 of 7 items passed
            fail shorts: 15 shorts: VDD to _017541_ to _017813_ to _081912_, VSS to _017261_ ... and 10 more
    FAIL  routing      4 of 16 items passed
            fail rules/Short/M4: 18 ... VDD and _017541_ at 208.074 7.980 um ...
            fail rules/Short/M6: 14 ... _023293_ and net70877 at 199.332 112.464 um ...
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.017756 hold_slack_ns=0.001319 power_mw=166.54 die_area_um2=43217 synth_cells=90663
    SIGNOFF FAIL ffd (not signed off): 26 passed; failed: routing, lvs
