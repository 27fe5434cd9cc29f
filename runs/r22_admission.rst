R22: windows behind strings and behind their own message's constants, and the template-ID closures
====================================================================================================

Three defects were seen at the ports of the final revision after R21, on the RTL of commit 90c540e: windows of eight fields with two strings took 13 cycles when random bytes followed each message's end, a window behind descriptors without bytes of its own message took up to 17 cycles when its template differed from the last closed message's or when it came in the cycle after the first window, and every first window that sent a template ID closed the port, for one cycle or, in a one-window message, for three, so ID-sending streams lost the input rate. The causes are in RTL that the base shares (the window queue's admission and the input's stop-bit count). Each now has a test in the bench that fails on the RTL of 90c540e and passes after the mend.

The tests
---------

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - case
     - test
     - on 90c540e's RTL; after the mend
   * - a 32-field template with a string in every fourth field, 20 messages with random bytes past each message's end
     - ``fields`` p34, every window of 1 to 8 fields against 12 cycles
     - 13; 12
   * - every string template of the run (the two of p4 and p5, the seven of p19) in turn, each message with its ID, bytes past the end
     - ``fields`` p35
     - 12; 12 (it passed before; it guards the rate learned per template)
   * - eight integers, 48 constants, eight integers in two windows (the second of eight one-byte fields); two such templates in turn, each message with its ID
     - ``fields`` p30, 60 messages
     - 15; 10
   * - the same, one template, its ID in the first message only
     - ``fields`` p31, 60 messages
     - 16; 11
   * - 64 integer fields of random types, a third absent, two templates in turn, each with its ID, bytes past the end
     - ``fields`` p32, 150 messages
     - 13; 11
   * - the same, one template, its ID in the first message only
     - ``fields`` p33, 150 messages
     - 11; 11 (it passed before)
   * - 64 ``uint64``/``int64`` deltas and plain fields of 5 to 7 bytes, two templates in turn, each message with its ID
     - ``workload`` p11, 150 messages: from the fourth message on, windows must enter at one a cycle
     - 1,840 windows in 1,987 cycles (0.926 a cycle); in 1,840
   * - one-window messages of six one-byte integers, two templates in turn, each with its ID
     - ``workload`` p12, 200 messages: from the third message on, two cycles a message at most
     - 3.98 cycles a message; 1.99
   * - the same, one template, its ID in the first only
     - ``workload`` p13, 200 messages: from the second message on, two cycles a message at most
     - 2.99; 1.20
   * - 64 fields with copies and increments, so presence maps of 3 (two templates), 2, 4, 6 and 8, and 5, 7, 9 and 10 bytes, in turn, each message with its ID
     - ``workload`` p15 to p17, 100 messages each: from the message after the first of each template on, one cycle a window and one more a message
     - p15 on 90c540e's RTL 1,339 cycles for 1,242 windows of 97 messages; after the mend 1,338 for 1,241, 1,305 for 1,210 and 1,314 for 1,219, each exactly one cycle more a message (they guard the ID found in the input register: with it stuck unfound behind a map of 2 or 9 bytes, p16 or p17 fails)

The figures come from the bench run with the array index checkers (``make bounds``) of each RTL with the new cases. On 90c540e's RTL the ``fields`` run was made with that commit's testbench, whose admission check still expected a closed cycle after every first window that sends an ID; the new testbench's check fails that RTL at p2 for it. The ``workload`` run's goal figure (p1) is 7,025 fields per 1,000 cycles before and after; p3, p4 and p7 to p9 went from 7,424, 7,538 and 7,720 to 7,757, 7,619 and 7,823.

Two testbench stimuli changed with the mend, because their setup relied on the old admission, and each now states what it relies on. ``core_reset`` p3's ``scan_en`` message has 16 fields instead of 40: the pulse also writes every entry of the window queue, and with the message's later windows admitted more slowly, three windows still waited in the queue at the pulse, so a record came out of a window the pulse had overwritten. The message now issues whole into the stalled pipeline. ``apb_reset`` p3 still relies on a burst that keeps the descriptor fetch reading in every cycle; it does so because the ``DESC_CMD`` write that waits clears what the admission knows of the message's header, as before.

The bench runs at ``LANES`` = 8 only. Its cases load 16 banks, which a block of six lanes refuses, so the issue's figures at six lanes were not measured.

Cause and mend
--------------

**Bytes past the end (item 1).** The port counted the stop bits of every byte of a window for the admission, so a last window with random bytes past its end counted up to 32 stop bits and held the next message's first window for a cycle or more. Its header then reached the queue too late for the sequencer to fetch its first descriptor row ahead, and the sequencer idled for a cycle at the message start, which the admission's count did not see; with the string templates' rate of four descriptors a cycle, the windows taken before that bubble waited one cycle more. The port's count now takes a last window's stop bits only where ``tkeep`` is set (one gate a byte ahead of the count), which removes the hold and the bubble.

**Descriptors without bytes ahead of a message's own later windows (item 2).** They were charged from the last closed message only when it had the same template, and the charge came in the cycle after the first window, so a second window taken in that cycle was not held. The rate table of R21 is now an entry for each template of the last four messages, holding with its table index and rate what each closed message measured: its last descriptor, its descriptors that took no bytes, and the template ID's bytes. A first window's template is known at the port when it omits the ID, or when it sends an ID of one or two bytes behind a one-byte presence map whose bytes an entry holds; the input register finds the ID behind a longer map a cycle later. A known template's descriptors without bytes are charged in the next cycle and the port closes for that cycle when there are any, so the second window is held by the charge. A template that is not known closes the port until its header is written (three cycles) and is then charged from the entry of its table index, or, for a template seen for the first time, with every descriptor not yet seen, unless the descriptor store has marked neither the block of eight rows of the template's first row nor the next block as written with a mandatory constant since the core reset, in which case the charge is the map's clear bits, the most fields that can be absent.

**Template-ID closures (item 3).** The port closed after every first window that sent an ID because the new template's rate and descriptor count came only with its header; a one-window message that sent its ID closed it for three cycles. With the template known at the port, such a window closes it only for a charge or a lower rate, and a one-window message for one cycle, with its whole charge made in that cycle. A template whose groups never filled was never given a rate (a message of six fields ends in its first group), so it drained at ``LANES`` / 2 and each such message took 2.25 cycles of charge; a message that ends in its first group without a full one now gives the template ``LANES``.

Two further rules came out of the tests. A template's first full group can hold more descriptors than those after it (seven with a string at the end of the lanes, then four between strings), so until a message of the template has ended, a group with a string among the next ``LANES`` descriptors counts no more than ``LANES`` / 2; without this, the first messages of the string template of p24 measured 13. And the configuration write that clears the entries is now the write itself, not the request: a ``DESC_CMD`` write that waits for the RAM cleared the rates in every cycle of the wait, so the sequencer's rate fell to four while the burst ran.

Attempts
--------

1. The tkeep count alone, on 90c540e's queue, took item 1's case from 13 to 12 in a first probe, which showed the cause.
2. A charge of every unseen descriptor for a template seen for the first time, with the later windows' stop bits credited against it instead of charged again: the windows came in sooner, but the admission's count drained while the sequencer waited for them, and later windows of string templates measured 13 (p4, p20, p25, p27, p34). Charged twice instead, as kept, every window met 12, but the workload run's first message (a new template after configuration) took about 20 cycles more, and its figure fell to 6,881, under the goal; the bound from the map's clear bits and the descriptor store's constant blocks brought it back to 7,025.
3. A count that stops draining while the sequencer idles at a message start: item 1's first messages still measured 13, and the probes of items 2 and 3 lost a fifth to a quarter of their rate, because a bubble at every message start is normal there.
4. A lower ``tready`` limit for first windows, or a higher limit while the sequencer idles: no gain in the workload figure, and the testbench's admission check failed.
5. The constant marks first kept for each of the 256 rows: the placed utilization rose to 47.39%, over the floorplan check's 46% +/- 1%; a mark for each block of eight rows, kept until the core reset, gave 46.90%.
6. At placement the ``tready`` register missed by 14 ps through the subtraction of a closing message's charge for the next first window's hold; the hold now asks only whether a charge is left, by a compare, and placement met with +8.6 ps.
7. After the clock tree and its repair, setup missed by 23.9 ps from the header stage to the new template's charge (through an adder for the template's last row and a compare of the clear bits with the unseen count) and by 10.6 ps from ``tlast`` to the ``tready`` register (a gate on each byte ahead of the count). The charge now reads the block of the first row and the next block, and takes the clear bits as they are; the port's two counts are compared with the room apart and ``tlast`` picks the result. The flow also stopped at that stage once on the ``scan_en`` tree, whose leaf slew legalization had stretched to 163.9 ps over the 160 ps limit; the stage now upsizes such buffers as route repair does.

Mutants
-------

The recorded runs draw 30 mutants; 16 and 106 survive as before (runs/r09_bench_checks.rst), and 99 is new: ``group_end`` stuck at 1 in ``group_full | group_end``, so that every issued group, not only a full one or a message's last, updates its template's rate. A group that is neither full nor last was cut by a missing field or a bank conflict. For a template with a rate it changes nothing, since such a group keeps the stored fewest descriptors; for a template without one it gives ``LANES`` a group or so earlier than the template's first full group or last group would, unless a string is near, where the rate stays at ``LANES`` / 2. The rate it gives early differs from the one that follows only where groups are cut by bank conflicts, which the latency target leaves out, so no bench case can tell the two apart. Mutant 105 of an earlier draw, the input register's ID never found behind a map of a given length, survived until ``workload`` p16 and p17 sent maps of every length from 2 to 10 bytes; with it planted for maps of 2 or 9 bytes, p16 or p17 fails.

Layout
------

Run 21 is ``make gds`` on this RTL with run 20's floorplan and tree settings. Seed 5 (run 20's) overflowed 33,850 tracks at global routing, and its route repair left -235 ps on bank inputs detoured round the congestion at the mouths of the north and south bank channels. Placements of one netlist are known to differ by up to half in overflow here (runs/r20_port_defects.rst), so seeds 1 to 4 were taken to global routing in worktrees side by side: 13,212, 14,188, 22,281 and 15,240 tracks. Seed 1, the lowest, routed with no violation. The flow keeps seed 1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 20
     - run 21
   * - synthesized cells
     - 94,598
     - 94,866
   * - starting utilization
     - 46.34%
     - 46.80%
   * - global route overflow
     - 7,261
     - 13,212
   * - setup, hold at SS and FF, extracted
     - +13.7 ps, +14.8 ps, +5.0 ps
     - +2.8 ps, +18.0 ps, +5.1 ps
   * - placed cells, hold cells
     - 112,814, 1,811
     - 113,449, 1,350
   * - ``clk_core`` insertion and skew, tready offset
     - 313.9 ps, 74.2 ps, +21.99 ps
     - 347.5 ps, 76.7 ps, +21.20 ps

ECO 1 added 65 cells on run 21 and ECO 2 377, with 22 removed; neither moved a base cell, both routed with no violation. The layout's extraction reads -10.7 ps after ECO 1 and -10.5 ps after ECO 2 on the bypass loop against the layout's 940 ps bound; with sign-off's parasitics ``make eco-loop`` gives +25.6 ps on the base, +0.0 ps after ECO 1 and +0.1 ps after ECO 2 against that bound. ``make eco1-equiv`` proved ECO 1's routed netlist equal to its patched RTL in 65 s. ``make eco2-equiv`` ran out of its 900 s budget twice, with 35,965 points undecided, beside three and then two sign-off runs.

Sign-off
--------

Each level had a whole recorded run of the sign-off command at commit be26c09, the three side by side (five, four and four jobs), with the scan shift and four-state simulations of each routed netlist passing before. None signed off:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - level
     - result
   * - base
     - SIGNOFF FAIL, 27 passed, failed ``ir``: VSS drop 2.0279% (14.2 mV) at ``macro_clock_14_leaf0`` (112.05, 142.02), limit 2%; VDD 1.5876%. Setup +11.2 ps, hold +2.3 ps, 81 min
   * - ECO 1
     - SIGNOFF FAIL, 28 passed, failed ``ir`` (VSS 2.0271% at the same place). Setup +11.2 ps, hold +2.3 ps, 65 cells changed, 101 min
   * - ECO 2
     - SIGNOFF FAIL, 27 passed, failed ``ir`` (2.0271%) and ``equiv``: 8 of 17,049 registers' next states undecided (``u_front.u_header.absent_max``). Setup +12.2 ps, hold +3.2 ps, 377 cells changed, 102 min

The VSS drop is local: eight instances read over 2%, the two clock leaf buffers of integer bank 8's macro (BUFx16f, SLVT), which the tree stage places at the macro's clock pins and legalization puts at the west end of the rows in the 6.7 um channel between banks 8 and 9 at the north edge, and the cells beside them. Run 20 placed them elsewhere and read 1.70%. The undecided registers of ECO 2 hold a count of 70 map bits that ECO 2's patch of the header stage brings into the cone that its synthesis redoes, against the base layout's gates of the same count. Both stand in signoff/pending; neither was mended in this session.
