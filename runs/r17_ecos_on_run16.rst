R17: ECO 1 and ECO 2 on the signed-off base
===========================================

Both ECOs were built again on run 16, the base that ``make gds`` builds and that passed sign-off (R16), with ``make eco1`` and ``make eco2``. ECO 1 starts from run 16's final database and ECO 2 from ECO 1's. The scripts are those of R12 and R13 with three changes that the new base needed.

Netlist edit
------------

On run 14 the netlist edit copied seven cones of lane 6 (122 cells), because the layout's setup repair had rebuilt lane 6's adder and made copies of its carry into the upper word, which the comparison by gate did not find. The edit now looks, behind every endpoint that still reads old logic after the kept nets are driven anew, for layout nets that carry the old logic of a driven net, or its complement, and drives them anew as well (each with its old driver and one more gate). A set of such nets is kept only where it mends more endpoints. Where no copy is found, a net that matches a base gate within three gates of the changed net is tried, the nearest first. On run 16 the edit found four such copies of the carry into the upper word (three in lane 6, one in lane 1) and mended 30 endpoints with them:

.. code-block:: text

    cone_patch: 30 endpoints mended by 4 more nets driven anew
    480 endpoints of the revised synthesis differ from the base's, 8 registers are new, 20 layout nets are
    driven anew; 0 layout endpoints take new logic through 39 new gates and 0 ties

Equivalence of the clock tree
-----------------------------

The equivalence check of an ECO folds the copied clock gates back into their originals and needs each copy's enable to be its original's. Run 16's repair rebuilt the enable of a copy of ``u_regs.g_template[21].u_gate`` into another AND tree (AND3 of AND3 against AND4 behind two inverters), which no comparison by gate covers, so the fold stopped on the base netlist itself. flow/eco/merge_clock_tree.py now compares such a pair by a decision diagram over the registers, ports and macro outputs of their cones. It folded 759 copied gates and 774 clock buffers of run 16, and it still stops when a copy's enable is moved to another net (a copy of run 16's netlist with the enable of that gate moved to one input of its AND tree).

ECO 2's edit and a false match
------------------------------

The first build of ECO 2 on run 16 reused 58 layout nets because their simulated words equalled those of the revised synthesis, and added 323 cells. Sign-off's equivalence check of that build (``--only equiv``) failed on two registers, with a counterexample from the SAT solver:

.. code-block:: text

    FAIL  equiv        5 of 6 items passed
            fail registers: 2 of 17230 registers' next states differ from the synthesised netlist: u_front.err_event[8], u_front.u_header.map_last[3]

``map_last[3]`` had been given layout net ``_064972_``, whose word matched but whose logic differs on inputs that random values rarely set. The words of the edit tell nets apart, but they do not prove two nets equal. A net found by its word is now reused only where a decision diagram over the nearest nets that both netlists share shows it equal, and it is copied otherwise. The second build reused 52 nets so proved, copied 252 gates instead of 196 and added 387 cells, within the goal of 400.

Frozen exceptions
-----------------

Sign-off's ``[frozen]`` check allows the cells that an ECO adds, removes or clocks anew only by name. The names of the base gates that ECO 2 removes differ from one base to the next, so the layout flow writes each ECO's list from its changes into ``final/frozen.toml``, which signoff/ffd_eco1.toml and signoff/ffd_eco2.toml include.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 16)
     - ECO 1
     - ECO 2
   * - cells added, removed, moved, resized (flow/eco/compare.py on the DEFs)
     -
     - 71, 0, 0, 0
     - 387, 35, 0, 0
   * - cells added plus moved (goal at most 400)
     -
     - 71
     - 387
   * - nets new, removed, rewired, routed anew
     -
     - 71, 0, 67, 949
     - 391, 35, 397, 738
   * - router and antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup at SS, hold at SS and FF, the flow's extraction (ps)
     - +15.9, +24.5, +5.1
     - +2.2, +24.5, +5.1
     - +2.2, +24.7, +4.5
   * - setup at SS after the edit and after repair, global routes (ps)
     -
     - -55.3, -12.5
     - -224.4, -13.6
   * - bypass loop against its 940 ps bound, flow's extraction (ps)
     - +20.6
     - +2.2
     - +2.2
   * - bypass loop against its 940 ps bound, sign-off's parasitics at SS (ps)
     - +29.1
     - +11.4
     -
   * - layout time, four threads (patch, route, final, s)
     -
     - 118, 117, 41
     - 112, 84, 39
   * - scan shift simulation, four-state simulation
     - pass, pass
     - pass (3,437 shift cycles), pass
     - pass (3,512 shift cycles), pass

ECO 1 took 17.7 ps of the loop's margin by sign-off's parasitics (+29.1 to +11.4 ps against the 940 ps bound, so 89.1 and 71.4 ps against the 1000 ps period), within the 40 ps reserved for it. On the flow's extraction the block's worst setup path after ECO 1 is the loop (+2.2 ps against the bound). Hold at FF after ECO 2 is +4.5 ps on the flow's extraction, under the 5 ps margin of the base, on a path that the ECO did not touch.

Equivalence
-----------

``make eco1-equiv`` proved ECO 1's routed netlist equal to the patched RTL (EQUIVALENT, 123 s). It ran in a scratch worktree of the same commit files, whose ECO 1 netlist and synthesis are byte for byte those of the build folder that sign-off read. On the first build of ECO 2, ``make eco2-equiv`` ended without an answer, at its 900 s budget and again with 3,000 s (exit 2 after 1,225 s, "no relation between the registers was found", 238 reference registers unpaired, the diagnosis pointing at the inputs of the low descriptor RAM). That build was wrong, as sign-off's check showed above. On run 12 the same proof took 232 s.

On the second build, ``make eco2-equiv`` proved ECO 2's routed netlist equal to the patched RTL (EQUIVALENT, 155 s), and sign-off's equivalence and frozen checks passed:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    figures: eco_cells_changed=387

The check that the first build failed is the one that this change answers, so the faulty build is the case where the old rule was seen to fail.

Sign-off
--------

``signoff run signoff/ffd_eco1.toml --record`` on ECO 1 (four jobs, 134 minutes) ended SIGNOFF PASS, and runs/signoff.csv holds its figures:

.. code-block:: text

    PASS  frozen       7 of 7 items passed   (clock_tree: frozen.except allows 8 changes)
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed   (74388 markers lie in 13 rules that stock blocks break too)
    PASS  mutants      2 of 2 items passed   (28 of 30, 19 of 20 in control logic)
    PASS  goals        4 of 4 items passed
    figures: setup_slack_ns=0.021896 hold_slack_ns=0.00279 power_mw=166.44 eco_cells_changed=71
    SIGNOFF PASS ffd-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ECO 2's first whole run started beside ECO 1's, at four jobs each, and the machine ran out of memory 16 minutes in (47 GB, with each run's main process holding about 12 GB while it compared the placements for the frozen check). The kernel stopped ECO 2's run, and ECO 1's went on. That run was on the first, faulty build of ECO 2 in any case.

On the corrected build, ``signoff run signoff/ffd_eco2.toml --record`` (eight jobs, 93 minutes, started alone at commit 01c9e85 with signoff/pending empty) ended SIGNOFF PASS, and runs/signoff.csv holds its figures. The main process peaked at about 15.5 GB, and the machine at 32.7 GB, during the frozen, LVS and mutant checks:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed   (clock_tree: frozen.except allows 42 changes; placement: 35)
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed   (29 of 30, 19 of 20 in control logic; survivors 15 and 97, see R09)
    PASS  slack        36 of 36 items passed (hold/func/FF 0.001847 ns, u_front.u_desc.rows[302] to u_front.u_queue.header_q[227]/SI)
    PASS  rtl          7 of 7 items passed   (152 of 55662 compare points rest on 20000 random cycles)
    PASS  drc          3 of 3 items passed   (74677 markers lie in 13 rules that stock blocks break too)
    PASS  ir           2 of 2 items passed   (VSS 1.6319 %, VDD 1.5381 %)
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        4 of 4 items passed   (eco_cells_changed 387, at most 400)
    figures: setup_slack_ns=0.023367 hold_slack_ns=0.001847 power_mw=166.46 eco_cells_changed=387
    SIGNOFF PASS ffd-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's hold at FF is +1.8 ps after ECO 2, against +2.8 ps on the base and on ECO 1, on the scan path from ``u_front.u_desc.rows[302]`` to ``u_front.u_queue.header_q[227]``, neither of whose registers the ECO changed (final/changes.txt); whether a rerouted net runs beside it was not traced. The layout's own extraction read +4.5 ps at FF. The margin is thin but met at every corner in both modes. The run also notes that the ECO's design.json, which eco/eco.mk writes into the build folder, names its flow SDC by an absolute path there (``flow.sdc``), which the main mode does not list; the mode lists the same constraints by their path in the repository. It is a note, not a failed item, and was left as it is so that the release runs read the same inputs as the recorded one.
