R09: testbench checks for the surviving mutants
================================================

The mutant run on the frozen RTL (commit 59b4d95, testbench before this change) caught 27 of 30 mutants over all modules and 19 of 20 in control logic. Its survivors were a stuck bit in the stop-bit count of the window on the port (drawn twice), a stuck bit of ``index_b`` in the sequencer's straddle compare, and the header stage's clock gate stuck open. The first full pass had also left ``scan_en`` stuck at 0 on a clock gate as a survivor. In this run mutant 17, ``scan_en`` stuck at 0 on lane 1's write-back gate, was set aside as a scan-mode change instead. The testbench now checks ``s_axis_tready`` against the admission rule in every cycle, raises ``scan_en`` on a stalled pipeline, and makes an APB write across a core reset. The other two survivors can't change an output, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - outcome now
   * - 5, 32
     - ffd_front_input.sv:79, bit 3 of a partial sum of ``port_count`` stuck at 0
     - caught by the ``s_axis_tready`` check in ``test=fields`` p1: ``s_axis_tready high after a window of 32 stop bits with room for 24``
   * - 15
     - ffd_front_issue.sv:155, bit 3 of ``index_b`` of slot 6 stuck at 0 in ``index_b[i] == 0``
     - can't occur, see below
   * - 97
     - ffd_front_header.sv:124, enable of the header stage gate stuck at 1
     - no output can see it, see below
   * - 17 (set aside in this run)
     - ffd_clock_gate.sv:9, ``scan_en`` stuck at 0 on the SE pin of lane 1's write-back gate
     - caught by the ``scan_en`` check in ``test=core_reset`` p3: ``after the scan_en pulse a transfer of 8 records is not a run of the expected ones``

The mutant numbers are those of the run before this change, and the catches were found by running its mutated netlist with the new testbench. The whole run after the change is at the end.

Admission check
---------------

The register behind ``s_axis_tready`` counts the stop bits of all 32 bytes of the window on the port, whatever ``tkeep`` says, and keeps the stop bits accepted beyond eight a cycle (the excess). The excess trails by the input register. In each cycle the testbench works out the same excess from the windows it has handed over, less eight, and the room left, which is 24 less that excess. ``tready`` may be high in the next cycle only if the window accepted now has at most as many stop bits as the room left. The queue's room and the fields not yet issued can hold ``tready`` low too, so in general the check is one-sided.

It is exact on the first two windows of a message of a paced phase, where the testbench offers each message only after every earlier record has left and eight idle cycles have passed. The excess is then 0 and the queue empty. The queue rule then counts at most three windows against seven. At the first window no field waits, and at the second only the first window's, at most 24. The lowest field limit is three groups at the rate of the last full group (while the sequencer waits for a message's first row), and every full group of these templates and of p1 takes eight fields, so the limit is at least 24. So the stop bits alone decide. ``test=fields`` p2 sends such messages on four templates of one-byte to five-byte ``uint32`` fields: one-window messages of 24, 25 and 32 stop bits, and two-window messages whose first window of ``c`` stop bits (``c`` of 8, 9, 12, 16, 20, 22, 23 and 24) leaves room for ``32 - c`` and whose second window has exactly that many stop bits or one more. Together these set and clear every bit of the count on both sides of the limit, and a window of 32 sets bit 5. The phase judged 11 windows at exactly the room left and 9 at one more, and fails if either count is 0.

A window of eight fields right behind a first window of 24 stop bits leaves its last record 12 cycles after it was taken, which meets the 12-cycle latency limit with nothing to spare (``test=fields`` p2). The windows of p1 stay at 11.

Header stage gate
-----------------

The header stage's registers (``pmap``, ``map_found``, the template ID groups and flags) load from the input register, which itself loads only with an accepted window. With the gate stuck open they reload every cycle, but from an input register that has not changed since the last window, so they hold the same values as with the gate. The one exception is during a core reset, when both gates are open anyway (the enable is ORed with the reset), and the first cycle after it, when the stuck gate takes whatever the port held during the reset's last cycle. Every consumer of these registers is qualified by the locator's ``valid``, which is high only in the cycle after the stage loaded a new window: the header record goes into the queue with ``write``, ``push`` and every error event include ``valid``, and ``dropping``, ``stored_id`` and ``stored_valid`` update only on ``valid``. So no output differs in any cycle, and no test can catch this mutant. The sign-off's proof, which replaces a mutant that changes no output, did not replace it, so it stays a survivor.

Straddle compare of window b
----------------------------

``start[i]`` marks a field in window b that began in window a by ``b_window.straddle & (index_b[i] == 0)``. While window a is the head of the queue, every group starts at a field no later than the first field of window b, because window a is popped in the cycle in which a group issues its last field (the straddling one included, through ``need_a``). Slot ``i`` takes at most ``i`` fields after the group's first, so ``index_b[i]`` is at most ``i``, at most 7, and its bits 3 and 4 are 0 wherever the compare is used (a slot that issues with its field in window b). Stuck at 0, bit 3 changes nothing. tb/ffd_bounds.sv checks ``index_b[i] <= i`` for every issued slot whose field is in window b (runs/r08_array_bounds.rst). Tightened to ``index_b[i] < i``, that check fires in eleven of the twelve runs, so slot ``i`` does reach field ``i`` of window b and the bound is tight.

scan_en
-------

``scan_en`` opens every clock gate, so in the RTL a stalled stage takes its input while the stall holds. ``test=core_reset`` p3 sends two messages of 20 fields into a stalled sink, so that the output register, the skid buffer and the stalled stages hold groups while the front end is idle. The testbench then raises ``scan_en`` over one core edge, between two APB edges, and the held transfer must change. In the RTL the output register then holds the group from the skid buffer, and the testbench lets the sink run. Groups are lost and repeated by the pulse, but each transfer must still be a run of consecutive expected records (5 transfers in the run). With ``scan_en`` stuck at 0 on lane 1's write-back gate, lane 1 keeps the old group while the others take the next one, and the mixed transfer fails. A core reset then clears what the pulse left.

The same testbench runs on the gate-level netlists. In a netlist with stitched chains, raising ``scan_en`` shifts the chains instead. The RTL ties ``scan_out`` low until stitching, so the testbench takes a ``scan_out`` that is ever known and nonzero as a stitched netlist, and there judges only that the held transfer changed before the core reset. We ran ``test=core_reset`` in the simulator from a random two-state start on the placed netlist of the current build, which is stitched, and on its synthesized netlist, which has no chains and is judged as the RTL. Both passed, the first with ``the stitched chains shifted the held transfer`` (6 minutes on 3 threads), the second with 5 transfers after the pulse (3 minutes).

APB write across a core reset
-----------------------------

Before p3, ``test=core_reset`` writes integer bank 15, entry 127 with ``DICT_CMD``, stages a second value, and starts a second ``DICT_CMD`` write. ``core_rst_n`` falls 7.0 ns after the APB edge that sends the request, after the RAM write (the fifth core edge). The access ends with ``apb_pslverr`` and ``apb_prdata`` 0, and reading the entry back after the reset gives the second value: the write took effect. A third write, with the reset 0.2 ns after the request leaves, also ends with ``apb_pslverr`` and leaves the second value, so it was not done. A sweep of the reset time in steps of 0.2 ns and then 0.5 ns, in a scratch copy of the testbench, gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``core_rst_n`` falls after the APB edge that sends the write
     - ``apb_pslverr``
     - entry written
   * - 0.0 to 2.8 ns
     - 1
     - no
   * - 3.0 to 10.0 ns
     - 1
     - yes
   * - 10.5 ns and later
     - 0
     - yes

doc/interface.rst (Registers, and Where requests meet) now gives this outcome. The Murphi handshake model had noted that an access can be done and still end with ``apb_pslverr``.

Checks seen to fail
-------------------

Each new check was run once against a bad input: the mutants above for the admission and ``scan_en`` checks, and a scratch copy of the testbench with one expectation changed for the rest. Nothing of these is left in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - result
   * - mutants 5 and 32, ``test=fields``
     - ``s_axis_tready high after a window of 32 stop bits with room for 24`` (phase 1)
   * - room limit taken as 23, ``test=fields``
     - ``s_axis_tready high after a window of 11 stop bits with room for 10`` (phase 1, ordinary traffic at exactly the room)
   * - room limit taken as 25, ``test=fields``
     - ``s_axis_tready 0 after probe window 1, a window of 25 stop bits with room for 25`` (phase 2)
   * - ``scan_en`` left low in the pulse, ``test=core_reset``
     - ``scan_en high over a clock edge left the stalled output register as it was``
   * - mutant 17, ``test=core_reset``
     - ``after the scan_en pulse a transfer of 8 records is not a run of the expected ones``
   * - the write after the RAM write expected lost, ``test=core_reset``
     - ``reset after the RAM write: read 050 gave c3c39696, expected 89abcdef``

Results
-------

Both runs are ``signoff run signoff/ffd.toml`` with ``--only`` design, bench, coverage and mutants at 4 jobs, the one before on a copy of the tree with the earlier testbench, the one after on this tree (with lock as well). After the change, mutant 17 was drawn, simulated and caught by ``test=core_reset``, and mutant 5 by ``test=errors``. Mutants 15 and 97 survive, as argued above. The five branches that were not covered before are the ``else`` arms of registers behind a clock gate whose load condition is also the gate's enable (ffd_regfile.sv:147, 328, 357, 399 and 432). Only a gate opened by ``scan_en`` reaches them, so the ``scan_en`` check covers them now.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - mutants, all modules
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - mutants, control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - lines covered
     - 100% (894 of 894)
     - 100% (894 of 894)
   * - branches covered
     - 98.4% (308 of 313)
     - 100% (313 of 313)
   * - ``test=workload``, fields per 1,000 cycles
     - 7,048
     - 7,048
   * - ``test=workload``, latency (cycles)
     - 10
     - 10
   * - ``test=fields``, latency after long windows (cycles)
     - 11
     - 11 in p1, 12 in p2

Not checked
-----------

The exact admission check covers only the paced probes. Elsewhere a ``tready`` held low by the admission when the rule allows it would pass. It also leans on the slower rules having room at a message start, which holds for the RTL's queue of seven windows and its field limit of three groups. A change to either would show as a probe failure, not as a silent pass.

The ``scan_en`` check on a stitched netlist judges only that the held transfer changed, and it relies on ``scan_out`` being nonzero at some point, which a random or all-ones start gives at once. The sign-off's gate-level runs were not made here, only the two runs of ``test=core_reset`` above. The bounds checkers of runs/r08_array_bounds.rst run outside sign-off and CI.

The ECO patches in eco/ were written against the testbench, generator and cases before this change. They still apply without fuzz (``make -f Makefile -f eco/eco.mk eco1-src eco2-src`` into a separate folder), the patched models pass their self-test and their cases match their generator, and all twelve runs of the ECO 2 revision's testbench pass in a simulator build made here. The ECO revisions' sign-off runs were not made.
