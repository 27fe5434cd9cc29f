R21: admission by groups, and DESC_CMD reads in a stall
========================================================

Four defects were seen at the ports of the final revision after R20: streams of 64-field messages with absent fields decoded about 5,300 fields per 1,000 cycles, short windows behind descriptors without bytes or behind a partly filled last group took up to 17 cycles, the first windows of a string template took 14, and a ``DESC_CMD`` read was not answered while ``rec_ready`` stayed low. The causes are in RTL that the base shares. Each now has a test in the bench that fails on the RTL of R20 (commit 7390dea) and passes after the mend, the latency allowances of the fields run are gone, and the block was laid out again as run 20, with ECO 1 and ECO 2 on it.

The tests
---------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - test
     - on R20's RTL, after the mend
   * - absent fields (a third of 64 fields absent increments or copies, three windows a message)
     - ``workload`` p7 to p9, 200 messages each, judged against 7,000 x ``LANES`` / 8 fields per 1,000 cycles and, like every stream phase now, the latency limit
     - 5,269, 5,263 and 5,282; 7,720, 7,724 and 7,720 (largest latency 11)
   * - a short window behind a one-window message of 64 constants
     - ``fields`` p7 to p12 and p14, no longer held at their measured figures
     - 17 and 19; 10
   * - one-window messages of six integers and four constants, constants last, first and spread
     - ``fields`` p16 to p18, 120 messages each
     - 17, 14 and 13; 12, 12 and 12
   * - string templates right behind full integer groups: every fourth field, one or two a window, one a window in field 0 or 7, two in fields 3 and 7, 1 and 5, 0 and 7, 3 and 4, 6 and 7
     - ``fields`` p4, p5 and p20 to p28
     - 14, 12, 14, 12, 12, 12, 13, 14, 13, 15 and 14; at most 12
   * - a ``DESC_CMD`` read while 16, 32 or 64 copies stall in the pipeline
     - ``banks`` p5 to p8: the first read of an unused row must be answered within 12 APB cycles with ``rec_ready`` low, then 34 more with the sink stepped around the RAM access, and every record checked after
     - "DESC_CMD read in a stall: not answered within 12 APB cycles while rec_ready was low" (unanswered after 300 APB cycles in a probe); answered in about 6 APB cycles

A window of eight strings always has two fields of one string pair in a group, so it is outside the target, and it has no test. The bench runs at ``LANES`` = 8 only. Its cases load 16 banks, which a block of six lanes refuses, so the figures at six lanes were not measured.

Cause and mend
--------------

The admission charged each window by its stop bits and drained one group's worth of them a cycle, at the fields per group of the last full group, as if every window reached the sequencer at once. Three things were missing from that count. A descriptor without bytes takes a lane like the rest, and the charge for them came only a cycle after the message's last window was written to the queue, four cycles after the window behind it could already be taken. A message ends its last group, so a message of ten descriptors takes two groups, and was charged as 1.25. And the rate was measured at the sequencer, about four cycles after the window, so the first windows of a template were taken at the rate of the one before. The fix for the absent fields' throughput had to come with the latency fix, because the late charge also held ``tready`` low once the message was in, while the next message still needed four cycles to reach the sequencer, which then ran dry.

The excess now counts descriptors:

* At a message's last window, the rest of its descriptors, rounded up to whole groups with the presence map and template ID, are charged. Where the header is known by then, ``tready`` for the next cycle already allows for it. The header is known two cycles after the first window, or at once when the first window omits the template ID and so keeps the template of the message before. A message that sends its ID and ends within three cycles closes the port for three cycles, until the charge is made from the queue write.
* A message of the same template as the last closed one is charged, in the cycle after its first window, what that one had beyond its stop bits, so its later windows wait for its absent fields too, and its close charges only the rest. Without this the last windows of the absent-field streams measured up to 13 cycles.
* The rate is kept for the last four templates seen: the fewest descriptors that a full group of the template took. A template without a rate counts ``LANES`` / 2, the admission drains at the lower rate of the message being issued and the newest one, and a first window that sends a template ID closes the port for a cycle. The fewest, not the last, because templates with two strings a window alternate groups of four and seven descriptors, and a window taken at seven measured 13 cycles.

``DESC_CMD``: a read was granted only while no fetched row sat in the RAM's output, and in a stall the row stays there until the stall ends. The read now goes ahead in any cycle without a fetch read. When it replaces a waiting row, one flop marks it, the row is read again from its own address in the next cycle, and in that cycle the row is not passed to the row buffer and no fetch starts.

Attempts on the way, each judged on the fields and workload runs:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - the close charge in whole groups, with the three-cycle close after short messages
     - constants and ten-descriptor cases met; absent-field streams 5,011, because the rate still counted fields with bytes while the charge counted descriptors, so absent fields were paid twice
   * - the rate in descriptors
     - streams 7,828, but the last window of some messages 13 cycles (p9)
   * - a bubble a message added to the charge
     - workload 6,918 and streams 6,979, under the goal; dropped
   * - two cycles of close after a first window that sends its ID
     - workload 6,903, under the goal; one cycle kept (7,025)
   * - the learned charge made from the header
     - too late for a third window taken three cycles after the first (14 cycles); made from the port for a first window without an ID
   * - the last full group as the rate
     - two strings in fields 3 and 4: 13 cycles (p27); the fewest kept
   * - a rate for each of the 32 template entries
     - starting utilization 47.38%, over the floorplan check's 47%; four entries and a queue of six windows instead

The queue keeps at most five windows while records flow, in every bench run with its former seven entries, and the seventh only filled during stalls. With six entries every figure of the bench stays the same (the cycle counts too, but for the backpressure run's, 3 cycles shorter), and about 700 flops go: 94,598 cells and 13,914 um2 at synthesis without macros, against 93,846 and 14,002 um2 at R20.

Three tests of the bench had to change with the admission. The admission model's port closes are now part of its one-sided check, and the paced probes skip windows that end a message, whose charge the stop bits don't show. The probes send their templates once in p1, so their rates are known, and omit the ID where the template repeats. ``apb_reset`` p3 needs the descriptor fetch busy in every cycle: one-window messages of 17 fields now come one every four cycles, so it sends one-window messages of 16 fields and 48 constants. ``core_reset`` p3's ``scan_en`` pulse may repeat a group, and a repeated delta gives another value, so the message behind the pulse has copies and plain fields on keys of their own.

Mutants: 28 of 30 and 19 of 20 in control logic, coverage 100% of 1,065 lines and 402 branches (``make bench-full`` at commit c95d89c). The survivors are 16 and 102 of R09, and a new one, 27: the reset value of ``newest_index``, the template entry of the newest message, with bit 4 stuck at 1. The register only decides which message's rate a group updates and whether a message repeats the learned template. A core reset empties the queue and drops the first message after it, so the first group after a reset always belongs to a message whose first window has written ``newest_index``, and the learned template is invalid until a message closes with its header known. No output can show the reset value.

Layout: run 20
--------------

Run 20 is ``make gds`` on the R21 RTL with run 19's floorplan, clock tree settings and placement seed 5, and one change of the flow: the route repair's last detailed route left three router markers at a pin of integer bank 1 that lies in line with a supply stripe, so the repair now routes the signal nets of the pins near a marker again, with M4 blocked where a marker lies inside a macro, for up to four rounds while the count does not rise. Three rounds left none. Figures are from the flow's final report and scripts/layout_figures.py, scripts/clock_report.tcl and the floorplan check on the build of commit d81e881, which gave the same figures as the first build of run 20:

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - synthesized cells, area without macros
     - 93,846, 14,002 um2
     - 94,598, 13,914 um2
   * - starting utilization
     - 46.73%
     - 46.34%
   * - global route overflow
     - 13,448
     - 7,261
   * - setup, hold at SS and FF, extracted
     - +16.3 ps, +20.9 ps, +5.1 ps
     - +13.7 ps, +14.8 ps, +5.0 ps
   * - placed cells, hold cells
     - 111,419, 1,335
     - 112,814, 1,811
   * - SLVT share
     - 4.4%
     - 3.3%
   * - ``clk_core`` insertion, skew, tready offset
     - 332.5 ps, 79.2 ps, +20.83 ps
     - 313.9 ps, 74.2 ps, +21.99 ps
   * - router violations
     - 0
     - 0 (3 before the marker rounds)

ECO 1 and ECO 2 on run 20
-------------------------

``make eco1 eco2`` applies the unchanged ECO patches (ECO 2's RTL patch regenerated against the R21 RTL). ECO 1 adds 71 cells and removes none, ECO 2 adds 367 and removes 19, and neither moves a base cell. ECO 2's first build on run 20 routed clean but missed the tready register's aim: its detailed route had moved a leaf wire of the clock tree aside for its new wires, which put the register 23.43 ps after the mean register arrival against +20 +/- 3 ps. The ECO route now bounds each routed clock net to its present length before detailed routing, so the frozen tree keeps its wires and only new clock leaves are routed freely. The tready offset is then +21.96 ps after ECO 1 and +22.11 ps after ECO 2, and setup is +13.7 and +13.8 ps, hold at FF +4.9 and +4.6 ps on the layout's extraction, with 0 router violations. ``make eco1-equiv`` and ``make eco2-equiv`` proved both routed netlists equal to their patched RTL (72 s and 78 s). ``make eco-loop`` with sign-off's SS parasitics gives the bypass loop +45.7 ps against its 940 ps bound on the base, +26.9 ps after ECO 1 and +27.0 ps after ECO 2.

Sign-off
--------

Each level had a whole recorded run, the three side by side at five, four and four jobs, after the scan shift and four-state simulations of its routed netlist passed. Main lines of the base's run (``signoff run signoff/ffd.toml -j 5 --record``):

.. code-block:: text

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed    (1065 of 1065 lines, 402 of 402 branches)
    PASS  mutants      2 of 2 items passed    (28 of 30, 19 of 20 in control logic)
    PASS  rtl          7 of 7 items passed    (212 of 54393 compare points rest on 20000 random cycles)
    PASS  slack        36 of 36 items passed  (setup/func/SS 0.021484 ns, hold/func/FF 0.000934 ns)
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed    (1.698 % on VSS, 1.5867 % on VDD)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed    (68878 markers lie in 14 rules that stock blocks break too)
    PASS  lvs          7 of 7 items passed
    figures: bench_fields_per_kcycle=7025 bench_latency_cycles=10 synth_cells=94598 die_area_um2=43473 power_mw=166.9 setup_slack_ns=0.021484 hold_slack_ns=0.000934
    SIGNOFF PASS ffd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO 1 (``signoff/ffd_eco1.toml``, 75 min) and ECO 2 (``signoff/ffd_eco2.toml``, 76 min) ended ``SIGNOFF PASS ffd-eco1: 29 passed`` and ``SIGNOFF PASS ffd-eco2: 29 passed``, with setup +21.5 and +21.7 ps, hold +0.861 and +0.837 ps at FF, ``eco_cells_changed`` 71 and 367, and 68,998 and 69,100 unjudged DRC markers. The figures of all three are in runs/signoff.csv.

Not run
-------

No figure at ``LANES`` = 6 was measured, since the bench's cases load 16 banks. No run with ``--release`` was made. ``make views`` made the hand-off views of run 20 and of ECO 2 on it (each corner's model in a session of its own, 13 to 18 s a session) and its check against the routed DEFs passed, but doc/integration.rst was not brought up to their figures.

A clean-checkout CI run of commit 975226f, with an empty HOME, passed in 8 min 47 s.
