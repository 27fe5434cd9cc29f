Bastia-FFD design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. The first review hunted ordinary operation, limits, errors and mode changes, and the budgets. A second reading of the plan added cases S1 to S4. Each row gives the failing case, its severity, the fix now in the plan and the test or run that covers it. Tests are runs of the top-level testbench (``test=NAME``) with the phase of its case files (``pN``, tests/cases/README.rst), unless named otherwise. Every testbench run named here and both Murphi models pass on the frozen RTL (runs/r09_bench_checks.rst). Rows that name a layout or sign-off run cite its record, and those runs were not made again for this table. The ECO revisions' tests are run with their own revisions.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - two messages of template 5 in a row, the second with presence bit 0 clear and no ID (0x80 0x83 ...), read 0x83 as template 3. A template of 64 optional fields needs 65 map bits
     - serious
     - bit 0 selects the sent or the stored ID, field bits start at bit 1, the map register holds 70 bits
     - ``test=header`` p1 (IDs omitted after a sent one, alternating templates, a template of 64 presence bits)
   * - R2
     - groups confined to one window: 64 ``uint32`` fields of 3 bytes made 13 groups, 4,923 fields per 1,000 cycles
     - serious
     - window queue, groups draw fields across the two oldest windows, the crossbar reads 64 bytes
     - ``test=fields`` p1 (3-byte and the other field layouts), ``test=workload`` p1 (7,048 fields per 1,000 cycles)
   * - R3
     - the registered ``tready`` let one more window in after the sequencer learned a window needed a second group, and a one-cycle ``rec_ready`` drop did the same
     - serious
     - the queue has room for the windows in flight behind the registered ``tready``
     - ``test=backpressure`` p1 (``tvalid`` held through long windows and ``rec_ready`` drops), ``test=fields`` p2 (admission probes), and the ``s_axis_tready`` admission check in every run
   * - R4
     - one HDR register for map and ID: with one-window messages A then B, A's last window read B's presence bits
     - serious
     - a header record travels with the message's windows
     - ``test=header`` p1 (alternating one-window messages of two templates)
   * - R5
     - ``tlast`` in mid-field carried bytes into the next message's map. A surplus field or an unknown ID left ``tready`` low forever
     - serious
     - ``tlast`` ends the message and discards the unfinished field, surplus and unknown messages are dropped to ``tlast``, missing fields give error records, each sets a sticky bit
     - ``test=errors`` p1 to p16
   * - R6
     - after one APB write both toggles are 1, and a reset pulse on either side alone made the core repeat the held write
     - serious
     - handshake reset from either reset (see S2), a pending access ends with ``apb_pslverr``, the ingress drops to the next ``tlast`` after a core reset
     - ``test=core_reset`` p1 (core resets in mid-traffic and mid-access) and its writes across core resets before p3, ``test=apb_reset`` p1, Murphi handshake model (``make model``)
   * - R7
     - bank taken from key bits [10:7]: keys 0 to 63 of one template all in bank 0, one field per group, 985 fields per 1,000 cycles. At 6 or 7 lanes high keys addressed no macro
     - serious
     - the descriptor carries a 5-bit bank and a 7-bit entry chosen by the loader, banks of ``2*LANES`` or more are refused
     - ``test=workload`` p1 (consecutive keys), ``test=banks`` p1, ``test=apb`` p0 (refused bank)
   * - R8
     - ECO 1 as a carry gate only: a ``uint32`` 5 with delta -3 gave 0xFFFF_FFFF_0000_0002
     - serious
     - ECO 1 also gates the delta's sign extension, which the base drives from one signal per lane
     - ``test=operators`` p2 for the base (``0xFFFF_FFFF + 1`` of a ``uint32`` gives ``0x1_0000_0000``, 5 with a delta of -3 gives 2). The ECO 1 revision's own ``test=operators`` p2, p4 and p5 belong to that revision
   * - R9
     - utilization set before the scan swap and without hold buffers: 51% at the start, 55% later
     - serious
     - utilization measured after the scan swap, macro clocks about 40 ps early, hold buffers counted as placed cells
     - floorplan check in CI (46.05% after the scan swap, CI run of 2d44ebf), and hold cells counted among the placed cells (2,014 of 107,505 in run 12, runs/r07_scan_enable.rst)
   * - R10
     - a window of eight fields waited 13 cycles behind a window of 32 one-byte fields
     - serious
     - the ingress admits windows no faster than their descriptors issue: it counts the stop bits of the window on the port before the ``tready`` register (a last window's kept bytes only), charges a message's other descriptors in whole groups at its last window, drains at a group rate learned for each of the last four templates, and charges the descriptors without bytes that lie ahead of a message's later windows in the cycle after its first window, from an entry for each recent template that the port finds by the template ID's bytes (runs/r22_admission.rst)
     - ``test=fields`` p1 (latency after a window of 32 one-byte fields, 11 cycles), p2 (after the admission probes), p7 to p18 (behind constants and partly filled last groups) and p20 to p28 (string templates behind integer groups), every window at most 12 cycles
   * - R11
     - during a stall an ungated macro read overwrote the bank data of the group waiting at PCK
     - serious
     - the stall gates every macro enable and the bypass and forwarding state
     - ``test=backpressure`` p1 (stalls on consecutive groups of one bank), Murphi dictionary model (``make model``)
   * - R12
     - a window of ten integer fields could not leave in one record transfer
     - minor
     - one transfer per group, records in field order within and across transfers
     - every run (record order and ``rec_mask`` checks)
   * - R13
     - a 32-bit descriptor write overwrote its three neighbours in a RAM without a write mask
     - minor
     - descriptors are staged a row at a time and written whole
     - ``test=apb`` p0 (row write and read-back)
   * - R14
     - the middle band between the bank rows, about 40 um, is too short for 778 record pins
     - minor
     - pins in lane order along the whole east edge on M4 and M6
     - floorplan check in CI (scripts/check_floorplan.py)
   * - R15
     - output budget computed from an ideal clock left 26 ps
     - no fault
     - none: budgets count from the mean clock arrival, which leaves about 400 ps. Every port is driven from or goes to a register at its pin
     - sign-off slack of run 12 in both modes at every corner (runs/r07_scan_enable.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - a nullable ``uint64`` copy field with previous value 7 receives null, then is absent. The 64-bit entry can't say that the previous value is now empty, so the second message gave 7
     - serious
     - an empty flag per entry: flops beside each integer bank, bit 7 of character 0 in a string entry, loadable over APB and carried through read, bypass, forwarding and write-back
     - ``test=operators`` p1 (nulls assigned by copy and increment, then read by a mandatory template on the same keys)
   * - S2
     - an APB reset during a dictionary write: the APB toggle followed the core's synchronized acknowledge, so each change of either toggle was another write, every three APB cycles, until the reset ended
     - serious
     - one handshake reset per domain from both synchronized resets, stretched, clears both toggles and their synchronizers and fails the pending access
     - ``test=apb_reset`` p1 (APB reset during a clearing write of ``ERR_STATUS``), Murphi handshake model (``make model``)
   * - S3
     - ``core_rst_n`` pulsed while ``rec_ready`` held the stage clocks off: the synchronous reset never reached the stalled valid bits, and old groups left after the reset
     - serious
     - every clock-gate enable is ORed with the synchronized core reset
     - ``test=core_reset`` p1 (the first reset falls while the sink is stalled)
   * - S4
     - ECO 2 compared map length with used presence bits, so a one-byte map (7 bits) for a template using 4 bits raised the error on every valid message
     - serious
     - used bits are rounded up to whole seven-bit bytes before the comparison, and any set bit past the used bits is flagged as well
     - ECO 2 revision, ``test=eco2_presence``, which belongs to that revision
