R10: ECO 1, uint32 increment and delta wrap at 2^32 (RTL and bench)
===================================================================

ECO 1 makes increment and delta of a ``uint32`` field wrap modulo 2^32. The base adds all 64 bits, so ``0xFFFF_FFFF + 1`` gives ``0x1_0000_0000``, and it sign-extends a ``uint32`` delta. As planned for R8, we gate both the carry into the upper word and the sign extension of the delta's upper word, in every lane. Gating the carry alone would turn 5 - 3 into ``0xFFFF_FFFF_0000_0002``. The upper word of the result is then the upper word of the dictionary value, unchanged, which is 0 for every value that a ``uint32`` field writes itself. ``int32``, ``uint64`` and ``int64`` are unchanged. eco/eco1/interface_operators.rst gives the new rule with examples, for the interface document.

The change is three small edits a lane, all in rtl/back:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal (lane N, under ``u_back.g_lane[N].u_lane``)
     - change
   * - ``u_pack.opr_uint32``
     - new flop at the end of PCK, D = ``pck_ftype == TYPE_UINT32``, on the lane's OPR stage clock gate (``u_pack.u_gate``), no reset
   * - ``u_operator.u_adder.carry_32``
     - the kept carry into bit 32 is ANDed with ``~opr_uint32`` (adder input ``wrap_32``)
   * - ``u_pack.delta_sign_extend``
     - the kept control of the delta's upper word also needs ``pck_ftype != TYPE_UINT32``, so a ``uint32`` delta is zero-extended

OPR knows nothing of the field's type in the base, so the carry gate needs the new flop, eight in all. The gate sits on ``carry_32`` alone, which the adder joins to the upper word two gates before the sum, so the bypass loop gains one gate. Its 40 ps reserve is measured on the routed database by the layout ECO, not here. The whole netlist synthesized from the patched RTL (``make eco1-synth``) has the base's registers with the same names and 8 more, and synthesis' own estimate moved within its usual spread:

.. list-table::
   :header-rows: 1

   * - synthesis of ``tools/synth.tcl``
     - base (build/flow/synth)
     - ECO 1 (build/eco/eco1/synth)
   * - standard cells
     - 90,710
     - 90,586
   * - flops
     - 17,180
     - 17,188
   * - estimated miss of the 1,000 ps clock (FLOW-040, before layout)
     - 150 ps
     - 178 ps
   * - latest path (FLOW-046)
     - bypass loop, ``opr_bypass`` to ``wbk_value``
     - PCK, ``pck_length`` to ``opr_addend``

Patch and build
---------------

The RTL, the reference model, the testbench and the generated cases change by the patches in eco/eco1, applied in name order with ``patch -p1`` to a copy of rtl/, model/, tb/, tests/, design.json and constraints/ in ``$(BUILD)/eco/eco1/src`` (``make eco1-src``). The frozen tree is not touched. The step then runs the copy's model self-test and its case generator, and stops when the patched cases differ from what the patched generator writes. 04_cases.patch is written by eco/cases_patch.py (``make eco1-cases-patch``), which must be run again whenever the base's cases or generator change. Both guards were seen to act while this work went on: the case check stopped ``make eco1-src`` when the base gained phases in ``test=fields`` and ``test=core_reset``, and ``patch --fuzz=0`` refused ECO 2's testbench patch after the base's testbench moved its context. eco/design_json.py writes ``$(BUILD)/eco/eco1/design.json`` from the copy's own, with absolute paths into the copy and ``+cases=`` on every bench run, because the testbench reads its cases relative to the repository root. Sign-off's run names therefore end in ``cases=cases``. ``make eco1-synth`` runs the base's synthesis script on the copy's file list. Both steps are stamped with the SHA-256 of their inputs as in flow/Makefile. signoff/ffd_eco1.toml is the base configuration with its paths moved under ``$build`` (``-D build=FOLDER``), a ``[frozen]`` table against the routed base and the goal of at most 400 cells added or moved.

Tests
-----

The model adds a ``uint32`` in the low word and keeps the upper word. Its self-test now checks the operator examples of the final revision, the kept upper word, and the unchanged carries of the other types.

``test=operators`` gains two phases. p4 loads four templates of eight groups of eight fields, in which lane j of every group uses bank j, and a key comes back one, two, three or four groups later (bypass, forwarding from write-back, forwarding from the retired registers, bank). Lanes 0 to 3 and 7 are ``uint32`` increments, deltas, or both in turn, and lanes 4 to 6 are ``int32``, ``uint64`` and ``int64`` with increment and delta in turn. The entries start a few steps below the point where each type wraps or carries, and some ``uint32`` entries have a set upper word. Twelve messages send increments and large positive and negative deltas. p5 reads the ``uint32`` entries back and checks ``ERR_STATUS``.

To see that p4 reaches the paths it aims at, a scratch copy of the RTL, not kept, counted the adds whose low word carried out of bit 31, by type and by where the base came from, over the whole ``test=operators`` run and over p0 to p3 alone:

.. list-table::
   :header-rows: 1

   * - type
     - bypass
     - forwarded from write-back
     - forwarded from retired
     - bank
   * - ``uint32``, p0 to p3
     - 0
     - 0
     - 0
     - 22
   * - ``uint32``, whole run
     - 31
     - 35
     - 28
     - 100
   * - ``int32``, whole run
     - 6
     - 4
     - 7
     - 29
   * - ``uint64``, whole run
     - 6
     - 3
     - 5
     - 41
   * - ``int64``, whole run
     - 7
     - 3
     - 4
     - 21

Every ``uint32`` record of a negative delta or of an increment past ``0xFFFF_FFFF`` in the other runs changes with the ECO, as it must. The regenerated cases differ from the base's only in such records and in the new phases:

.. list-table::
   :header-rows: 1

   * - case file
     - records changed
   * - workload/p1_rec.hex
     - 624 of 6,400
   * - fields/p1_rec.hex
     - 156 of 1,024
   * - backpressure/p1_rec.hex
     - 115
   * - core_reset/p1, p2 and p3_rec.hex
     - 99, 30 and 8
   * - strings, operators p1 and p2, random, header, banks (p1_rec.hex)
     - 25, 23 and 9, 14, 10, 3

Results
-------

Run eco1-bench is ``signoff run signoff/ffd_eco1.toml --only lock,design,bench``, and run base-bench the same on signoff/ffd.toml, both on the working tree of this record. Every run passed, and the workload's figures did not move. The two new phases make ``test=operators`` the longest run, well inside the bench's time budget.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run base-bench, signoff/ffd.toml)
     - ECO 1 (run eco1-bench)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - fields per 1,000 cycles
     - 7,048
     - 7,048
   * - latency (cycles)
     - 10
     - 10
   * - RTL simulation time of all runs
     - 7.1 s
     - 9.3 s
   * - longest run (cycles)
     - 27,188
     - 49,818 (``test=operators``)

Each new check was seen to fail on a bad input. The patched bench ran against the base RTL and against three faulty versions of the ECO, each in a scratch copy of the patched tree:

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - RTL under the patched bench
     - runs failed
     - first failure of ``test=operators``
   * - base RTL
     - 9 of 12
     - p1, a ``uint32`` increment gives ``0x1_0000_0000`` for 0
   * - carry gated, sign extension not (R8)
     - 9 of 12
     - p1, a delta gives ``0xFFFF_FFFF_0000_00C2`` for ``0xC2``
   * - sign extension gated, carry not
     - 9 of 12
     - p1, ``0x1_0000_00C2`` for ``0xC2``
   * - carry gated except when the base comes from the bypass
     - 5 of 12
     - p4 (the new phase), group 2 of the first message: ``0x1_0000_0000`` for 0

``test=errors``, ``test=apb`` and ``test=apb_reset`` passed on all of them, since they hold no ``uint32`` add that wraps. The last version also passed ``test=workload``, ``test=fields``, ``test=strings`` and ``test=banks``, so in ``test=operators`` only the new phase catches it.

Mutants and coverage
--------------------

Run eco1-mutants is ``signoff run signoff/ffd_eco1.toml --only lock,design,bench,coverage,mutants -j 4`` on the same tree. Coverage reached 100% of lines (895 of 895) and of branches (313 of 313). The mutants check caught 28 of 30 drawn over all modules (one more proved equivalent and replaced) and 19 of 20 in control logic, against bars of 26 and 14 (85% and 70%). None of the 50 draws fell on the lines that ECO 1 changed, which the faulty versions above stand in for. The three survivors lie in logic that ECO 1 does not touch, and no test was added for them here (the base's own mutants run, with its own draw, is not repeated in this record):

.. code-block:: text

    survivor 1 (all): ffd_front_queue.sv:107: u_front.u_queue.fields_q[630] stuck at 0
    survivor 15 (all): ffd_front_issue.sv:155: u_front.u_issue.index_b[33] stuck at 0 in 'index_b[i] == 5'd0'
    survivor 97 (control): ffd_front_header.sv:124: u_front.u_header.u_stage_gate.enable stuck at 1

Open points
-----------

The layout ECO, its equivalence proof, gate-level simulation and the bypass loop's slack on the routed database are outside this record. The patches were made against the working tree of the base, whose testbench, generator and cases were being extended at the same time (admission probes in ``test=fields``, writes across a reset and a ``scan_en`` check in ``test=core_reset``). 02_model.patch and 03_testbench.patch apply to it without fuzz, and 04_cases.patch covers its new phases, but any later change to those files needs ``make eco1-cases-patch`` and, where a hunk no longer applies, a new patch. ``patch`` (Debian package ``patch``) is not installed by .ci/run.
