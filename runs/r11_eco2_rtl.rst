R11: ECO 2, sticky status bit for a presence map longer than the template needs (RTL and bench)
================================================================================================

ECO 2 adds ``PMAP_EXCESS``, bit 8 of ``ERR_STATUS`` and ``ERR_MASK``, on top of ECO 1. A message sets it when its presence map has more bytes than the template needs, or a set bit past the bits it uses. The used bits are the template's presence bits and the template ID bit, rounded up to whole bytes of seven bits (S4), so a template with four used bits is satisfied by a one-byte map. The bit is sticky in ``clk_core``, cleared by writing 1, masked by ``ERR_MASK`` bit 8, and ORed into ``irq_error`` like the other eight. Decoding is unchanged. eco/eco2/interface_regmap.rst gives the final revision's register map beside the base's, for the interface document.

Where the check is made
-----------------------

The plan makes the comparison in HDR from the whole map. HDR does not know how many presence bits the template uses, though. The template table holds the ID, the first row and the field count, and the count is only known from the descriptors, which DSC reads a row at a time and already uses to shift the map. So HDR measures the map and DSC compares, at the message's last descriptor row:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - change
   * - ``u_front.u_header``
     - ``map_last``, the index of the map's last byte (0 to 9), encoded from the stop-bit mask that already gives the map and registered with it
   * - ``u_front.u_queue``
     - ``map_last_q``, four bits beside each of the seven header records, on the entries' own clock gates, read with the header at the head of the message list. The header record itself is unchanged, so no register of the queue is renamed
   * - ``u_front.u_desc``
     - ``map_room``, loaded with 7 * ``map_last`` (the map bits ahead of its last byte, ID bit included) when the fetch starts a message, and lowered by the presence bits of each row as the row leaves the RAM output. At the last row the map is too long when ``map_room`` less the row's presence bits is still above 0, and a set bit past the used ones shows in the map, already shifted past the earlier rows, above the row's own bits. Only the descriptors of the message count, so a row that the field count cuts short is counted up to its last field
   * - ``u_front``
     - ``err_event[8]``, registered like the other events
   * - ``u_regs``
     - ``ERR_BITS`` grows from 8 to 9 in ffd_pkg, which widens ``err_status``, ``err_mask``, the clear and the interrupt OR with no edit of the register file

A message dropped before DSC (unknown template, no template ID, a map over ten bytes, a long or cut ID) is not checked, and the model agrees. The event comes when the message's last row is fetched, ahead of its last record.

The patched RTL synthesizes (``make eco2-synth``) with 42 flops more than ECO 1 and every ECO 1 register under its own name: four ``map_last``, 28 ``map_last_q``, seven ``map_room``, ``err_event[8]``, ``err_status[8]`` and ``err_mask[8]``. A first version carried ``map_last`` inside the header record, which renumbered 700 bits of the queue's ``header_q`` in the netlist, so it was moved to an array of its own.

.. list-table::
   :header-rows: 1

   * - synthesis of ``tools/synth.tcl``
     - ECO 1
     - ECO 2
   * - standard cells
     - 90,586
     - 91,149
   * - flops
     - 17,188
     - 17,230
   * - estimated miss of the 1,000 ps clock (FLOW-040, before layout)
     - 178 ps
     - 162 ps

Synthesis rebuilds the whole netlist, so its cell count moves by a few hundred either way. The layout ECO copies only the changed cones.

Tests
-----

The model sets ``PMAP_EXCESS`` by the same rule, and its self-test checks the four-bit and seven-bit templates and the template ID bit alone.

``test=eco2_presence`` is new. Its templates use 4, 7, 8, 1, 14, 9, 4 and 65 bits, template ID bit included. The 14 bits are counted over three descriptor rows, and one template of three fields shares its row with a template of eight, whose five further descriptors use presence bits outside the shorter message. p1 sends maps of exactly the used length, shorter ones, and the 65-bit template's ten-byte map, and p2 reads ``ERR_STATUS`` as 0. Each phase from p3 to p13 reads the bit set by the single message of the phase before, clears it and reads 0, for one padding byte too many, a set bit past the used ones, the template ID bit alone with a second byte and with bit 1 or 6 set, seven bits in two bytes, eight bits in three, the three-row template with one byte more and with the first unused bit set, the cut row with bit 4 set, and bit 65 of the 65-bit template. p13 to p15 check ``irq_error`` with the mask bit set, after the clear, with the mask bit cleared while the status bit is set, after the mask bit is set again, after a clear of the other bits only, and after the clear of bit 8. p15 also sends a long map in a message with a surplus field, which sets both bits. p17 to p33 send one random map each, of the used length, one or two bytes longer, or with a random bit past the used ones, and each is read in the next phase (seven of the 16 set the bit).

The testbench compares ``irq_error`` with the model's value at a new APB operation kind (06), eight APB cycles after the operations before it. The bench may have twelve runs at most, and the base has twelve, so the final revision runs ``test=strings`` and ``test=banks`` in one simulation: ``+then=banks`` resets the core for eight APB cycles after the last phase of ``test=strings`` and runs the second case as after power-up. The run is named ``test=strings,then=banks``. ``test=apb`` now reads ``ERR_MASK`` back as 0x1FF after writing all ones, which is the only change that ECO 2 makes to the base's cases. The header run's map with bits past the template's own, and its padded maps, now set ``PMAP_EXCESS``, which that run never reads.

Results
-------

Run eco2-bench is ``signoff run signoff/ffd_eco2.toml --only lock,design,bench``.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (run eco1-bench)
     - ECO 2 (run eco2-bench)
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
     - 9.3 s
     - 10.8 s

Each new check was seen to fail on a bad input, with the ECO 2 bench cut to ``test=eco2_presence`` and ``test=apb`` in scratch copies of the patched tree:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL under the ECO 2 bench
     - first failure of ``test=eco2_presence``
   * - ECO 1 RTL
     - p3, ``ERR_STATUS`` 0 after a padding byte too many (``test=apb`` also fails, ``ERR_MASK`` reads 0xFF)
   * - length rule left out
     - p3, the same message
   * - set bits past the used ones not checked
     - p4, ``ERR_STATUS`` 0 after bit 4 of a four-bit template
   * - the row's presence bits counted past the message's last field
     - p12, ``ERR_STATUS`` 0 after bit 4 of the cut row
   * - ``map_room`` not lowered by the rows before the last
     - p2, ``ERR_STATUS`` 0x100 after maps of the used length (``test=apb`` also fails)
   * - interrupt OR without bit 8
     - p14, ``irq_error`` 0 with the status and mask bits set

The combined run was checked the same way: with one bit of one ``test=banks`` record flipped in a copy of the cases, ``+test=strings +then=banks`` passed the strings, reset the core, and failed at that record of ``test=banks``.

Mutants and coverage
--------------------

Run eco2-mutants is ``signoff run signoff/ffd_eco2.toml --only lock,design,bench,coverage,mutants -j 4``. Coverage reached 100% of lines (911 of 911, 16 more than ECO 1) and of branches (313 of 313). The mutants check caught 29 of 30 drawn over all modules (two more proved equivalent and replaced) and 19 of 20 in control logic. None of the draws fell on the lines that ECO 2 changed, which the faulty versions above stand in for. Two survivors remain, both in logic that ECO 2 does not touch and both also survivors of ECO 1's run (R10), and no test was added for them here:

.. code-block:: text

    survivor 15 (all): ffd_front_issue.sv:155: u_front.u_issue.index_b[33] stuck at 0 in 'index_b[i] == 5'd0'
    survivor 97 (control): ffd_front_header.sv:134: u_front.u_header.u_stage_gate.enable stuck at 1

ECO 1's third survivor (``fields_q[630]`` stuck at 0) was proved equivalent in this run and replaced.

Open points
-----------

The layout ECO, its equivalence proof and gate-level simulation are outside this record. The ``ID`` register reads the same in both revisions, so firmware cannot tell by a register whether bit 8 exists. The run ``test=strings,then=banks`` replaces two runs of the base, so a pending or report key that names ``test=strings`` or ``test=banks`` does not carry over to ffd-eco2. 03_testbench.patch was made against the working tree of the base and ECO 1, whose testbench was being extended at the same time, and must be made again if a later change moves its context.
