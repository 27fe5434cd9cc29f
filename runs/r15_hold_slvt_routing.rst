R15: hold margin, SLVT as a resource, and routing of run 13
===========================================================

Correlation with sign-off
-------------------------

The repairs steer by the layout's own extraction, and sign-off extracts the routed block again. On run 12 the two were compared end by end: the layout's extraction of the final stage against sign-off's timing of ``func`` (``signoff run --only slack``, which leaves a table of every end's slack).

.. list-table::
   :header-rows: 1

   * - run 12, per end
     - ends compared
     - sign-off less layout: least, 10th percentile, median, 90th percentile, most (ps)
   * - setup at SS (ends under 50 ps in the layout)
     - 48
     - +4.7, +5.7, +12.3, +23.0, +81.0
   * - hold at FF (ends under 50 ps in the layout)
     - 23,051
     - -8.6, -1.6, -0.6, +2.8, +22.6

Setup reads better at sign-off on every end, so the layout's +3.4 ps became +20.8 ps. Hold reads worse on about half the ends, by more than 5 ps on 39 of them and by at most 8.6 ps, all scan inputs. Sign-off's worst hold end (+0.2 ps, ``u_front.u_desc.rows[1003]`` SI) read +6.0 ps in the layout.

Hold
----

Hold on the extracted routes is now repaired to 5 ps instead of 0, and only at the ends under that margin (``-hold_missed_only``). On run 12, 14 ends would have been padded. The first run 13 trial repaired without that option and added 2,634 cells for 52 ends, because the repair also padded ends that met the margin narrowly. The scan inputs are otherwise left as run 12 left them, and the repair behind the tree and on the global routes keeps its margins of 0 and -0.1 ps.

SLVT
----

SLVT is barred in the layout but for the clock tree and a second pass of setup repair, which may swap the cells of a path that still fails after LVT and RVT repair to SLVT and changes nothing else. doc/plan.rst derives the 10% budget. In run 13 the placement needed no such pass, and after the tree it took the stop-bit count into the tready register to SLVT. The share after repair on the global routes is 2.9% (3,082 cells), of which the clock tree and gates are about 1,700.

Routing
-------

Run 13's global routing overflowed 11,919 tracks against the 25% reserve (run 12: 8,144), and detailed routing stopped at 79 to 97 violations after each call instead of reaching 0. They lie at the pin faces of the integer banks (x = 117.3, 162.6, 200.2 and 208.0 um, in both rows): shorts to the macros' M4 supply pins, end-of-line and cut spacing on M4 to M6. Another call with another seed, a call with wires allowed off the tracks, and ripping up and routing again the 85 nets of the markers each ended at 77 to 233 violations, and the router's own mending pass cut 118 to 114. Sharing tie cells, tried first, made the congestion worse and was taken out (runs/r14_clock_insertion.rst). The cause of the crowding at the pin faces in this placement has not been found, and run 12, with the same macros, routed clean.
