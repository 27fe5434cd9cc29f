R08: reads past an array end
=============================

The equivalence check proves the placed netlist equal to the RTL with an x in the RTL reference taken as any value (tools/equiv/job.yaml.in). The reference that the check builds from the RTL lists 21 places that give such an x, and in each of them the x comes from an array or vector read whose index has more codes than the array has entries. Where the index can't reach past the end, the x never matters. Where it can, the netlist may give anything there while the proof still passes, and simulation gives x. So every place needs either an argument and a check that its index stays in range, or a report to the RTL owner.

We rebuilt the reference from the RTL of commit 59b4d95 and proved the placed netlist of the current layout build (build/flow/place/ffd_top.v of this tree's ``make gds``) against it with the project's own script, into a separate folder and with 4 threads:

.. code-block:: text

    PLATFORM_DIR=... EQUIV_THREADS=4 EQUIV_BUDGET=540 bash tools/equiv/run.sh \
        build/flow/place/ffd_top.v build/flow/synth/stages OUT
    equivalent, exit 0 after 117 s, 22 boxes compared at their pins, scan_en held at 0

The reference names an x by the wire that carries it. Three names are classes that the reference merges at the top level (an x constant, an index past the end into an unnamed wire, a read of an unpacked memory), so we rebuilt the reference of each module alone and took one read at a time out of a scratch copy of the RTL to see which finding each read gives. Nothing in rtl/ was changed.

Findings and checks
-------------------

Every index below stays in range by construction, so none is reported as reachable. Each is checked by a checker in tb/ffd_bounds.sv, bound into its RTL module. ``python3 tb/run_bounds.py`` builds the testbench with these checkers and runs its twelve runs (the runs of design.json).

.. list-table::
   :header-rows: 1
   :widths: 4 22 30 26 18

   * - #
     - finding
     - RTL read
     - why the index stays in range
     - check (tb/ffd_bounds.sv)
   * - 1
     - ``Const`` (top level)
     - ffd_front_issue.sv:112 ``row1.desc[offset + i - 8]``, padded with x below column 0. Also ffd_apb_slave.sv:90-96, the process of ``req_toggle`` with no final ``else``, whose x default is never loaded because the register loads only while ``handshake_rst`` or ``launch`` is high (no array read)
     - the read sits in the branch ``offset + i >= 8``, so the column is 0 to 6. The x of ``req_toggle`` is not selected by any input
     - ``ffd_issue_bounds``: slot 7 column within row1; ``ffd_apb_bounds``: ``req_toggle`` known after the APB reset
   * - 2
     - ``Index`` (top level)
     - ffd_front_queue.sv:170 and 173 ``count_q[read_index]``, ``count_q[second]``; ffd_front_issue.sv:109 ``row0.desc[offset + i]``; ffd_front_issue.sv:168-178 ``slot[source]``, ``start[source]``, ``size[source]``; ffd_front_desc.sv:193 ``map[uses_before[j]]``
     - queue indices as in 4; column ``offset + i`` is read only below 8; ``source`` is ``l - 1`` only when a string lies below lane ``l``, never for lane 0; ``uses_before[j]`` counts ``j`` one-bit terms, so it is at most ``j``
     - ``ffd_queue_bounds``; ``ffd_issue_bounds`` (slot 7 column, lane 0 never a string's second half); ``ffd_desc_bounds`` (``uses_before[j] <= j`` on every row written)
   * - 3
     - ``MemRead`` (top level)
     - ffd_front_queue.sv:164 ``start_q[start_head]``, 7 entries, 3-bit index
     - ``start_head`` advances by ``advance()``, which wraps at 7
     - ``ffd_queue_bounds``: ``start_head < 7``
   * - 4
     - ``u_front.u_queue.a_window``
     - ffd_front_queue.sv:140 ``window_q[read_index]``
     - ``read_index`` advances by at most 2 through ``advance()``, which wraps at 7
     - ``ffd_queue_bounds``: ``read_index``, ``second``, ``third`` below 7
   * - 5
     - ``u_front.u_desc.row0``
     - ffd_front_desc.sv:296 ``rows[read_ptr]``, 3 rows, 2-bit pointer
     - ``read_ptr`` wraps at 3 and ``row_consume`` is at most 2
     - ``ffd_desc_bounds``: ``read_ptr`` and ``write_ptr`` at most 2
   * - 6
     - ``u_front.u_queue.b_window``
     - ffd_front_queue.sv:141 ``window_q[second]``
     - as 4
     - as 4
   * - 7
     - ``u_front.u_desc.row1``
     - ffd_front_desc.sv:297 ``rows[(read_ptr == 2) ? 0 : read_ptr + 1]``
     - as 5
     - as 5
   * - 8
     - ``u_front.u_queue.a_fields``
     - ffd_front_queue.sv:138 ``fields_q[read_index]``
     - as 4
     - as 4
   * - 9
     - ``u_front.u_queue.b_fields``
     - ffd_front_queue.sv:139 ``fields_q[second]``
     - as 4
     - as 4
   * - 10
     - ``u_front.u_queue.c_window``
     - ffd_front_queue.sv:142 ``window_q[third]``
     - as 4
     - as 4
   * - 11
     - ``u_front.u_queue.header``
     - ffd_front_queue.sv:164 ``header_q[start_q[start_head]]``
     - each ``start_q`` entry is a ``write_index`` (below 7) written with a message start; it is read only while ``header_valid``
     - ``ffd_queue_bounds``: ``start_q[start_head] < 7`` while ``header_valid``, ``write_index < 7``
   * - 12
     - ``u_front.u_queue.a_data``
     - ffd_front_queue.sv:136 ``data_q[read_index]``
     - as 4
     - as 4
   * - 13
     - ``u_front.u_queue.b_data``
     - ffd_front_queue.sv:137 ``data_q[second]``
     - as 4
     - as 4
   * - 14 to 21
     - ``u_back.g_lane[0]`` to ``[7].u_lane.u_extract.groups``
     - ffd_back_extract.sv:90 ``block[fine_offset +: 10]``, 34 bytes, 5-bit offset
     - ``fine_offset`` is ``start[2:0]`` (at most 7) plus at most 17 (a string's second half) or 15 (an integer), so at most 24 and the last byte read is 33
     - ``ffd_extract_bounds``: ``fine_offset <= 24`` for every valid lane

The queue's depth of 7 and the three-row buffer are the only arrays without 2^n entries. Giving them 8 and 4 entries, or a value for the missing codes, would take these x out of the proof, but that is an RTL change after the freeze and is left to the RTL owner.

Checks seen to fail
-------------------

Each checker was run once with its bound made one tighter than the design's (for example ``read_index < 6``, ``read_ptr <= 1``, ``fine_offset <= 20``, ``uses_before[j] <= j - 1``, ``index_b[i] < i``, lane 1 in place of lane 0 for the string half, and a set ``req_toggle`` in place of an unknown one), in a scratch copy of the tree, with the simulator's error limit raised so that a run goes on past the first error. Every checker fired, in these runs among others:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - checker, tightened
     - runs that fired it
   * - queue read, write, message start and header entry
     - all twelve
   * - row buffer pointer
     - all twelve
   * - presence bit column
     - header, operators, random, strings, apb and others
   * - slot 7 column in row1
     - apb, backpressure, banks, operators, random, strings
   * - lane 0 source
     - apb, apb_reset, backpressure, errors, random, strings
   * - window b field (``index_b``)
     - every run but core_reset
   * - lane block bytes
     - apb, apb_reset, backpressure, random, strings and others
   * - ``req_toggle``
     - all twelve

With the bounds restored, all twelve runs pass with the checkers bound in.

Not checked
-----------

The sign-off command refuses a ``bind`` in the bench files that design.json names (its design check, bench/inside), so the checkers can't run inside sign-off's bench, its mutant runs or its gate-level runs. tb/run_bounds.py runs them in a build of its own, which neither ``make`` nor CI calls yet. The checkers watch the RTL only. A netlist has none of these modules, so the simulator drops the bindings there.
