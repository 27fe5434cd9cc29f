Runs
====

Timing is at SS in ``func`` with 5% derates, after detailed placement with placement parasitics and ideal clocks, unless the stage says otherwise. Hold is before any hold repair. Overflow is the global route estimate's final overflow in tracks. Cells are placed cells without taps. Records of the runs that decided something are beside this table.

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
