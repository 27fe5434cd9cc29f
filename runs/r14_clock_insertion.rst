R14: clock insertion at every sink, SLVT where it pays
=====================================================

Run 12 reached the tready register at 358.6 ps at SS, over the 350 ps cap, because that register's clock was delayed by 60 ps on purpose, and its other registers at up to 333.2 ps. A layout that differed only in placement read 362.8 ps. The aim was about 330 ps for the latest sink, the tready register included, on two layouts that differ in placement, with skew within 80 ps and the macros still early.

Where the time goes
-------------------

The clock path of the latest registers in run 12 had eight levels: the port at the southwest corner, three BUFx12f in a row that carry the clock about 150 um to where the tree starts to branch (110 ps), two tree levels, the stage's clock gate and two or three buffers behind it. Each level costs 25 to 45 ps at SS, and the gate about 20 to 33 ps. The tready register then had three BUFx2 in front of its clock pin for its 60 ps.

Attempts
--------

All trials were made in a scratch copy of the flow and read at the tree stage (placement parasitics) and at global routing.

1. SLVT buffers for the tree and the macros' clock buffers, with SLVT also free in every setup repair. The builder's latency fell from 288 to 312 ps to 256 to 283 ps and the latest register from 331.7 to 304.5 ps at the tree stage (320.1 ps at global routing). The tready register still read 349.0 ps with its 60 ps, and skew grew to 79.2 ps. The placement's setup repair, free to use SLVT, swapped about 7,000 cells to it and its cell moves lengthened the placed wires by 3 to 5%, so global routing overflowed 29,458 tracks (6,926 in run 12) and setup missed by 147 ps there. The run was stopped.
2. As 1, with the clock gates swapped to SLVT before the builder. The builder copies no gate whose cell it may not use, and SLVT is barred outside the tree, so it made no copies. It built 1,003 to 1,115 buffers in 10 or 11 levels, and the latest register read 331.4 ps at the tree stage. Rejected.
3. The gates swapped to SLVT after the builder (915 gates and copies), the tready register's delay cut from 60 to 20 ps, and SLVT in setup repair only as a second pass of threshold swaps where a path still fails after LVT and RVT repair. The placement met setup without that pass (1.0% SLVT, all from synthesis), and after the tree the pass took the stop-bit count into the tready register to SLVT. This is run 13.

.. list-table::
   :header-rows: 1

   * - figure (ps, SS)
     - run 12
     - trial 1
     - run 13, seed 1
     - run 13, seed 2
   * - tree levels (builder)
     - 8
     - 9
     - 9
     - 10
   * - latest register, tree stage
     - 331.7
     - 304.5
     - 281.9
     - 319.2
   * - latest register, global routing
     - 332.1
     - 320.1
     - 287.2
     - 326.9
   * - tready register, global routing
     - 358.3
     - 349.0
     - 275.0
     - 299.7
   * - skew, global routing
     - 70.6
     - 79.2
     - 76.0
     - 77.3
   * - setup after repair on the global routes
     - not kept
     - stopped
     - +11.4
     - -32.6

Seed 2 is the same flow with the placer's seed changed (flow/settings/place.tcl), run to the repair on the global routes and stopped there. Both placements keep every sink within 330 ps at global routing, which read within 2 ps of the extracted routes in run 12, but the tree builder gave seed 2 one more level and 40 ps more insertion, and its setup repair on the global routes left two macro inputs of the dictionary 32.6 ps short. The insertion target is therefore met with little margin on an unlucky placement, and the spread comes from the builder's choice of levels, not from the cells.

Tie cells
---------

Sharing the tie cells of the dictionary macros' constant pins (1,376 pins, one tie cell each) was tried at the floorplan, with one tie cell for each run of 16 and of 4 neighbouring pins of a macro. Both lengthened the placed wires by 3.5 to 4.7% and raised the first global route's overflow from 24,650 to 35,283 to 41,121 tracks, against the same flow without sharing. The shared nets run along the macros' pin edges, where the pin access of the banks is already the tightest part of the die. Sharing was taken out again, so the 1,376 tie cells stay.
