R18: release 1.0
================

Release 1.0 is the base revision (run 16), ECO 1 on it and ECO 2 on ECO 1 (the final revision), each signed off by a whole recorded run of the sign-off command and then by one run with ``--release``. A release run applies the release bars: nothing may be open in signoff/pending, and every figure of runs/signoff.csv must be measured again within its tolerance (the ``record`` check). The command refuses ``--release`` together with ``--record`` ("CI and releases compare figures with the record; write it in a run of your own"), so ECO 2, which had no recorded run yet, had two whole runs: the recorded one (R17) and then its release run.

Inputs
------

The layouts are those that ``make gds``, ``make eco1`` and ``make eco2`` build: run 16 (RTL of commit 59b4d95, flow of commit 71f3b58) and the two ECOs on it as the flow of commit 43fc320 builds them. Before the runs, ``make eco2 eco2-equiv`` found nothing to rebuild in the layout and proved ECO 2's routed netlist equal to its patched RTL again (EQUIVALENT, 81 s). signoff/pending was emptied at commit 01c9e85: its two rows were the project's own (ECO 2's missing whole run and this release), and no locked or ``tool:`` row was open.

Memory
------

A whole run's main process holds 10 to 16 GB, and the machine's use rose to 32.7 GB during ECO 2's frozen, LVS and mutant checks when that run was alone. To run two sign-off runs side by side on the 47 GB machine, a 32 GB swap file was added to the machine (outside the repository). With two runs side by side the machine used up to 47.7 GB, and at most 2 GB of swap. No run was stopped, and no check reported a time-out. The base's release run took 106 minutes beside another run, against 98 minutes for its recorded run at the same six jobs.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 18 26

   * - revision
     - command
     - tree
     - jobs, time
     - beside
   * - base
     - ``signoff run signoff/ffd.toml --release``
     - 01c9e85
     - 6, 106 min
     - ECO 2's recorded run, then ECO 1's release run
   * - ECO 1
     - ``signoff run signoff/ffd_eco1.toml --release``
     - 2e3bbc3
     - 4, 160 min
     - the base's release run, then ECO 2's
   * - ECO 2
     - ``signoff run signoff/ffd_eco2.toml --release``
     - 5aa01d3
     - 8, 100 min
     - ECO 1's release run

The jobs of each release run are those of the revision's recorded run, except ECO 2's, whose recorded run had eight as well.

Base
----

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed   (151 of 55512 compare points rest on 20000 random cycles)
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed   (VSS 1.6319 %, VDD 1.5381 %)
    PASS  drc          3 of 3 items passed   (74237 markers lie in 13 rules that stock blocks break too)
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed   (29 of 30, 19 of 20 in control logic; survivors 15 and 97, see R09)
    PASS  routing      6 of 6 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed (every figure equal to the recorded one)
    figures: setup_slack_ns=0.020594 hold_slack_ns=0.002791 power_mw=166.51 die_area_um2=43217
    SIGNOFF PASS ffd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded run of the base (R16) caught 28 of 30 mutants; this run drew the same mutants and proved one more of them equivalent, so it caught 29 of 30.

ECO 1
-----

.. code-block:: text

    PASS  lock         1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed   (151 of 55536 compare points rest on 20000 random cycles)
    PASS  mutants      2 of 2 items passed   (28 of 30, 19 of 20 in control logic; survivors 1, 15 and 97)
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed   (74388 markers lie in 13 rules that stock blocks break too)
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        4 of 4 items passed   (eco_cells_changed 71, at most 400)
    PASS  record       19 of 19 items passed (every figure equal to the recorded one)
    figures: setup_slack_ns=0.021896 hold_slack_ns=0.00279 power_mw=166.44 eco_cells_changed=71
    SIGNOFF PASS ffd-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Survivor 1 (``u_front.u_queue.fields_q[630]`` stuck at 0) is the one that R10 lists for ECO 1; ECO 2's runs prove it equivalent and replace it. No test was added for it.

ECO 2 (final revision)
----------------------

.. code-block:: text

    PASS  lock         1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed   (152 of 55662 compare points rest on 20000 random cycles)
    PASS  mutants      2 of 2 items passed   (29 of 30, 19 of 20 in control logic; survivors 15 and 97, see R09)
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed   (74677 markers lie in 13 rules that stock blocks break too)
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        4 of 4 items passed   (eco_cells_changed 387, at most 400)
    PASS  record       19 of 19 items passed (every figure equal to the recorded one)
    figures: setup_slack_ns=0.023367 hold_slack_ns=0.001847 power_mw=166.46 eco_cells_changed=387
    SIGNOFF PASS ffd-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Further DRC draws on the final revision
---------------------------------------

Each sign-off run's DRC deck runs on 90 of the die's 450 windows, drawn by the run's seed. Two more draws were run on ECO 2's GDS after the release runs, with ``signoff run signoff/ffd_eco2.toml --only drc --seed 2`` and ``--seed 3`` (three jobs each, side by side, 46 and 47 minutes). These runs are not sign-off. Both passed with no judged violation: 74,767 markers in 14 stock rules (seed 2) and 73,935 in 13 (seed 3) are not judged. How far the three draws overlap was not counted, so at most 270 of the 450 windows have been checked on the final revision.
