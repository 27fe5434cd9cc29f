Bastia-FFD plan
===============

Bastia-FFD decodes FAST 1.1 messages for one 100GbE feed port of the feed handler. The session parser hands it one 32-byte window of a message per cycle. We split each window into fields by stop bit, match the fields to the descriptors of the message's template, and decode up to eight fields per cycle in eight lanes. Each lane applies the field's operator against its dictionary entry and hands a 96-bit record to the book builder. The chip carries four copies, one per port, and this document covers one.

The block is one flat level, ``ffd`` (top module ``ffd_top``), in ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C). We keep it flat because the next-window bypass and the dictionary crossbar span all lanes in one cycle, so a hardened lane would put a one-cycle loop across a block boundary. What the ports and registers do is specified in doc/interface.rst. This document says how the block is built and why it is sized as it is.

Lane count
----------

``LANES`` sets the fields issued per cycle, the lane count, the records per transfer and the integer dictionary banks (two per lane). The window stays 32 bytes for every value, and the string banks (4) and descriptor RAMs (2) do not scale. With ``LANES`` = 8 the block has 22 macros. The specification accepts 6 to 9 lanes. We count cells at the first synthesis and then set ``LANES`` to come nearest 52,000 placed cells, counting the hold buffers expected at the macro inputs. The count and the decision are kept in runs/.

Pipeline
--------

Cycle numbers count from the clock edge that captures a window in the input register.

.. list-table::
   :header-rows: 1
   :widths: 6 6 20 68

   * - cycle
     - stage
     - unit
     - work
   * - 0
     - IN
     - ingress
     - input register for ``s_axis_*``
   * - 1
     - LOC
     - window aligner, field locator
     - stop bits masked by the kept bytes, field ends numbered by prefix count, field start and length table, straddle carry. The window joins the window queue. At a message start the presence map and template ID are found
   * - 2
     - HDR
     - header
     - presence map (up to 70 bits), template ID under its copy rule, template table match, first descriptor row. The header record travels with the message's windows
   * - 3
     - DSC
     - descriptor store
     - one row of eight descriptors read per cycle, two rows buffered, per-row prefix counts of presence bits and of byte-consuming descriptors
   * - 4
     - SEQ
     - sequencer
     - group of up to ``LANES`` descriptors: presence bits by prefix count, fields matched by prefix count, bank-conflict cut, strings on two lanes, per-lane start, length and key
   * - 5
     - XBR
     - lanes, dictionary
     - per-lane byte select of up to 10 bytes out of the 64 bytes of the two oldest windows (the crossbar), dictionary bank read
   * - 6
     - PCK
     - lanes
     - stop-bit strip, pack to the type, nullable adjust, bank data to the lanes, forwarding of results still in flight
   * - 7
     - OPR
     - lanes
     - next-window bypass select, 64-bit add, operator, result register
   * - 8
     - WBK
     - dictionary, formatter
     - bank write-back, records built in field order
   * - 9
     - OUT
     - formatter
     - record output register for ``rec_*``

A window with up to eight fields and no older fields ahead of it is therefore seen on ``rec_*`` in cycle 9. The latency target is 12 cycles, which leaves room for one older group ahead of the window (R10) and one bubble at a message start. The count is measured by the testbench's workload run.

Every stage advances together. Backpressure from ``rec_ready`` is registered at the east edge and stalls every stage from the sequencer on through the stage clock-gate enables. The macros' read enables and the bypass and forwarding state stall with them, so a stalled group's bank data is never overwritten (R11). A skid buffer at the output holds what the pipeline produces while the stall takes effect. The ingress keeps accepting the windows already admitted, and ``s_axis_tready`` falls when the window queue has no room for more.

Window queue
^^^^^^^^^^^^

Windows wait in a queue between LOC and SEQ. A field belongs to the window that holds its stop bit. The sequencer's field pointer runs across the two oldest windows of a message, so a group takes the next fields that have arrived whatever window they are in, and a field that starts in the older window and ends in the newer one is simply a straddling field (R2). A window is popped once every field with bytes in it has issued. A field that started more than one window back is over 32 bytes long and can only be an error, so it needs no bytes.

``s_axis_tready`` for a cycle is registered in the cycle before, so the queue must hold the windows that can arrive before a full queue takes ``tready`` down (R3). The ingress admits windows no faster than their descriptors issue, so a window of up to eight fields never waits behind more than one group of older fields (R10). Because ``tready`` is registered, the count of a window's fields must be known in the cycle the window is accepted, or the window behind a long one is admitted blind. The admission therefore counts the stop bits of the window on the port itself (a 32-input population count ahead of the ``tready`` register) and keeps the number of descriptors accepted beyond one group a cycle. ``tready`` falls while that excess, with the window on the port, is above the room that the rate leaves: three groups, less the groups beyond the first that a window of ``LANES`` fields can take at that rate. A group takes one string at most, so at four descriptors a group (a string in every fourth field) a window of eight fields takes two groups, or three when it starts inside one, and the room is one group; at ``LANES`` descriptors a group it is two. After a window of 32 one-byte fields ``tready`` falls for two cycles, and the windows of eight fields behind it measure 11 cycles. Two slower rules back it up: the queue's room for the windows in flight, and the fields not yet issued against a limit of seven groups.

A descriptor that takes no bytes (a constant or an absent field) still takes a lane, so the excess counts descriptors, and a window's stop bits stand for its descriptors only as it arrives. The port counts a last window's stop bits only where ``tkeep`` is set, so that bytes past a message's end hold no window back and cause no bubble at the next message's start. At a message's last window the rest of the message's descriptors are added, rounded up to whole groups with the presence map and template ID, because a group never spans two messages and the next message waits behind all of them. A one-window message of 64 constants, for example, is charged eight groups, and a short window behind it measures 10 cycles in the testbench's ``fields`` run.

A message's descriptors without bytes lie ahead of its own later windows as well, wherever the template has them. The queue therefore keeps an entry for each template of the last six messages, with its table index, its group rate, and, from each message's close, its last descriptor, the number of its descriptors that took no bytes and its template ID as the port read it. A first window's template is known at the port when the window omits the ID (the template of the message before), or when an entry holds the ID that it sends: the port takes the byte after the presence map's last (a map of up to ten bytes) and reads an ID of one to three bytes that fits 16 bits. A known template's descriptors without bytes are charged two cycles after its first window, which keeps the entry's lookup off the port's path, and ``tready`` is low for those two cycles when there are any or when the template's rate is below the current one. A first window whose template is not known closes the port until its header is written, three cycles, and is then charged from the entry of its table index, or, for a template seen for the first time, with every descriptor of the message not yet seen, which the later windows' stop bits add to again. The descriptor store marks each block of eight rows into which a row with a mandatory constant has been written. The marks follow the RAM, which neither reset alone clears, so only the two resets together, as at power-up, clear them. When neither the block of the template's first row nor the next one is marked, the template's only descriptors without bytes are absent fields, and the charge is the presence map's clear bits instead. The workload run, whose first message comes right after the configuration, measures 7,025 fields per 1,000 cycles with this bound. A one-window message whose template is known by its ID is charged its rounded count in the next cycle, with the port closed for that cycle. In the ``fields`` run, windows behind 48 constants of their own message measure 10 to 11 cycles, with two templates in turn or one, and the last windows of the streams with a third of their fields absent at most 11. The ``core_reset`` run measures the same streams of six such templates again after a core reset alone, at most 11 cycles.

The excess drains at a rate kept for each template: the fewest descriptors that a full group of that template took. A group is full when it takes ``LANES`` descriptors or a string ends it, since a string takes two lanes and a group takes one string at most; a template whose messages end in their first group without a full one counts ``LANES``. A rate counts above ``LANES`` / 2 only once a message of the template has ended, because a message's first full group can hold more descriptors than the groups after it (a string at the end of eight lanes). The admission drains at the lower rate of the message being issued and the newest one taken, and a template without a rate, or any template after a configuration write, counts ``LANES`` / 2. In the ``fields`` run, windows of eight 4-byte fields with one or two strings measure at most 12 cycles, also with random bytes past the end of each last window and with every string template in turn, and the messages of 24 and 32 fields with a string in every fourth measure 11. The smaller room slows such streams: 20 messages of 32 fields take 249 cycles where three groups of room took 217. The excess counts only the bytes of a message (the kept run of a last window), because the bytes past a message's end are free.

Throughput
^^^^^^^^^^

The peak is one group of ``LANES`` fields per cycle. A 64-field message of integer fields needs eight groups. The sequencer may take one bubble at a message start when ``LANES`` is 8 or more, to fetch the next template's first descriptor row, so such a message takes nine cycles and the block decodes 64,000 / 9 = 7,111 fields per 1,000 cycles against the goal of 7,000. The input side carries 32 bytes a cycle, so a message of eight windows arrives in eight cycles and the queue absorbs the bubble. When the next message's header is in the queue before the last group issues, its first row is fetched ahead and there is no bubble, so the streams with a third of the fields absent, three windows a message, decode about 7,800 fields per 1,000 cycles. Messages that send their template ID enter at the input's rate once their templates are known: in the ``workload`` run, 64-field messages of two and of six templates in turn, about 12 windows each, with IDs of one or three bytes or maps of up to ten bytes, enter at one window a cycle from the second round of messages, one-window messages of six fields take two cycles each with IDs of one to three bytes and 1.2 without, and messages of six templates in turn with fields of 1 to 3 bytes decode about 7,700 fields per 1,000 cycles. The first message of a template takes three closed cycles and its later windows wait for its whole descriptor count.

Message header
--------------

The presence map and the template ID lie in a message's first window, because the map has at most ten bytes and the ID at most ten, and the header looks at one byte more to tell an ID that is too long from one cut short by ``tlast`` (21 of the 32 bytes). An ID may be sent with leading zero groups, so only its last three groups give the 16 bits that a template matches, and a set bit in any group ahead of them makes the ID larger than 0xFFFF, which matches no template. Presence bit 0 belongs to the template ID, which has the FAST 1.1 implicit copy operator (R1). When the bit is set, the second field is the ID and is stored. When it is clear, the stored ID is used. Field presence bits start at bit 1, so the map register holds 70 bits and a template may use 64 of them.

The header record (map, ID, template table entry) travels with the message's windows to the sequencer, because a later message's header is decoded while the earlier message is still issuing (R4). The template table is 32 registers, matched by ID at HDR. It gives the first descriptor row and the field count.

Errors
------

Every error case of doc/interface.rst section Errors ends at ``tlast`` at the latest and never leaves ``s_axis_tready`` low (R5). ``tlast`` ends the message and discards any unfinished field. Descriptors that still need bytes then give error records, surplus fields are dropped up to ``tlast``, and a message with an unknown or missing template ID, or with a map of more than ten bytes, is dropped with no record. An integer longer than 10 bytes or a string longer than 16 gives an error record. Each case sets a sticky bit in ``ERR_STATUS``, whose masked OR drives ``irq_error``.

Single-cycle loops
------------------

Three loops can't be pipelined, so they were sized first.

Next-window bypass
   A key resolved at OPR in cycle ``t`` must be the base of the same key at OPR in cycle ``t+1``. The key compares between the two groups are made a stage ahead and registered as one-hot lane selects, so only the select of the previous group's result registers and the 64-bit add are in the loop. The adder is a parallel-prefix adder split at bit 32, with its carry into the upper word as a named signal in every lane, and the sign extension of a delta's upper word is driven from one control signal per lane. ECO 1 gates both for ``uint32`` (R8), so the loop keeps 40 ps of setup slack at SS for it.

Issue loop
   The descriptor pointer, the presence-bit pointer and the field pointer into the window queue are updated each cycle from the group just issued. Presence-bit positions inside a descriptor row are prefix counts that do not depend on the windows, so they are computed at DSC. Field numbers inside a window are computed at LOC. The loop only adds a group's counts to pointers.

Queue admission
   Whether ``s_axis_tready`` rises next cycle depends on the windows in flight and the fields issued this cycle.

Results still in flight are forwarded to a later group that read the bank before the write-back. A bank read at the end of XBR on the same edge as a write-back returns the old word, so the forwarding covers the groups one, two and three stages ahead at the time of the read, and the bypass covers the group right ahead at OPR. Two fields of one group never share a key, because a shared key is a shared bank and the group is cut there.

Memories
--------

All macros are ASAP7 platform views with a typical Liberty only, so figures that rest on them are estimates. Each sits behind a wrapper in rtl/mem/, with a behavioral model of our own in rtl/mem/model/ for simulation, because the platform's models are empty or have other ports.

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - use
     - macro
     - count
     - organization
   * - integer dictionary
     - fakeregfile_128x64 (1R1W)
     - 2 x ``LANES``
     - 128 entries of 64 bits per bank, 2,048 entries at 8 lanes. The write mask is tied
   * - string dictionary
     - fakeregfile_64x64 (1R1W)
     - 4
     - two pairs, characters 0 to 7 in the even bank and 8 to 15 in the odd one, 128 entries of 16 bytes
   * - descriptors
     - fakeram_256x128 (1RW)
     - 2
     - read together as one row of eight 32-bit descriptors, 2,048 descriptors

A dictionary entry needs an empty flag beside its value, because FAST 1.1 lets a null make the previous value empty and a ``uint64`` uses every code of its 64 bits. The integer flags are flops beside each bank (128 per bank, 2,048 in all), read and written in step with the macro. A string's flag is bit 7 of its character 0, which a 7-bit character never uses.

The firmware chooses each key's bank, spreading consecutive keys of a template over consecutive banks (R7), and a bank of ``2*LANES`` or more is refused. The descriptor RAMs have no write mask, so descriptors are staged a row at a time in ``DESC_STAGE0`` to ``7`` and a row is written whole (R13). A load takes the RAM's port in a cycle in which the sequencer does not read it. The dictionary's write port gives the pipeline priority over APB.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - clock
     - port
     - period
     - notes
   * - ``clk_core``
     - ``clk_core``
     - 1.0 ns (``func``), 10 ns (``shift``)
     - enters at the southwest corner
   * - ``clk_apb``
     - ``clk_apb``
     - 10 ns
     - asynchronous to ``clk_core``

The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both clocks at 10 ns from the tester). Setup uncertainty is 30 ps and hold uncertainty 8 ps in both.

``core_rst_n`` and ``apb_rst_n`` are asynchronous active-low inputs. Each goes through a two-stage synchronizer in each domain, and every register that needs a reset takes the synchronized reset synchronously, because ASAP7's scan flops have no reset pin. Such a register clears on the edge after the reset takes hold, so ``s_axis_tready``, ``rec_valid`` and ``apb_pready`` are also ANDed with the inverted synchronized reset of their domain, which takes them low on the second edge after the raw reset falls. Datapath registers have no reset. A synchronous reset only acts on a register whose clock runs, so the enable of every clock gate in front of registers with a reset is ORed with the core reset. Gates in front of registers without a reset keep their plain enable, which saves a hold multiplexer per bit. A reset during a ``rec_ready`` stall therefore still clears the stalled stages, and no group from before the reset leaves after it.

The APB slave is in ``clk_apb`` and the registers are in ``clk_core``. They are joined by a request and acknowledge toggle handshake, with the address, direction and write data held stable in ``clk_apb`` registers while a request is open (a qualified crossing). The handshake has its own reset. In each domain both raw resets are synchronized, ORed and stretched, and the result clears both toggles, their synchronizers and any pending access. A toggle that followed the other side's toggle during a reset would replay an access on every change, so the handshake is reset whole from either side. The APB side completes an access with ``apb_pslverr`` while its handshake reset is active, which ends 7 APB cycles after the later reset's release.

Error status bits are sticky in ``clk_core``. Their masked OR is registered, crosses to ``clk_apb`` through a synchronizer and drives ``irq_error`` from a register that the APB reset clears one APB edge after it takes hold.

What a reset of one domain alone does:

- ``core_rst_n`` clears the pipeline, the window queue, the stored template ID, the error status and mask and the template table's valid bits. ``s_axis_tready`` and ``rec_valid`` are low from the second core edge after ``core_rst_n`` falls until the reset ends. The dictionary and descriptor RAMs keep their contents. After it the ingress drops windows up to the next ``tlast``. APB accesses to the core complete with ``apb_pslverr`` until the handshake reset has ended.
- ``apb_rst_n`` resets the APB slave and the handshake. The core keeps decoding. ``apb_pready`` is low from the second APB edge after ``apb_rst_n`` falls and ``irq_error`` from the third, until the reset ends. A pending access is done on the core side at most once.

Test
----

Full scan with 16 chains, 15 on ``clk_core`` and one on ``clk_apb``, none mixing clocks and none ending on a synchronizer's first stage. Flops are swapped to scan flops after the floorplan and stitched by location after global placement. The scan ports stand in the RTL with their outputs tied low until stitching. Clock gates are ASAP7 ``ICGx*`` cells behind a wrapper, with ``SE`` on ``scan_en``. The chains are checked by a shift simulation of the netlist.

Floorplan
---------

Data flows from west to east. The outline is a rectangle about 2:1 east-west.

.. code-block:: text

    north +-------+---+-------+--------------------------------------+-------+
          |       | D |       | integer banks of lanes 4..7 (8)      | str 2 |
     west |ingress| R | seq.  +--------------------------------------+       | east
    s_axis|locator| A | chan. | crossbar (lanes 0..7, south to north)|format | rec_*
          |       | M | D RAM | operators, bypass, dictionary xbar   | output|
          |       | s |       +--------------------------------------+       |
          |       |   |       | integer banks of lanes 0..3 (8)      | str 2 |
    south +-------+---+-------+--------------------------------------+-------+
     SW: clk_core      APB, irq_error, resets, scan (south edge, west half)

The two descriptor RAMs (16.7 x 84 um) stand in the west third, flush with the north edge, with their pins facing each other across the sequencer's channel. The window bus crosses to the crossbar south of them and on M6 over them. The integer banks (8.4 x 33.6 um) stand in two rows along the north and south edges of the middle third, in pairs whose pins face a shared channel, lane 0's banks southmost. The string banks (8.4 x 28 um) stand at the northeast and southeast corners. Lanes are stacked south to north in lane order. Macro pins are on M4 on one side only, so macros take N or FN orientation only and each pin side faces a channel of logic. Soft blockages keep the placer out of the mouths of the bank channels.

Sizes
^^^^^

The macros take 8,240 um\ :sup:`2` (16 x 281, 4 x 234 and 2 x 1,405). Starting utilization is 46%, measured as the standard-cell area after the scan swap, taps included, over the core area less the macro area (R9). The core was sized from the synthesized netlist at RTL freeze. Since then it keeps that height and is 1.7 um wider, because the mended RTL of run 19 had 2.4% more cell area and at 46% would have needed a die of about 44,000 um\ :sup:`2`. Run 20 starts at 46.34%, and runs/ records the figures.

The specification's 52,000 placed cells was an estimate made before any RTL existed. The first synthesis at ``LANES`` = 8 gave 94,618 cells, about twice that (runs/r01_lane_count.rst). The back end alone is 63,605 of them: about 4,300 in each lane, 18,000 in the dictionary crossbars and register port, 9,363 in the integer empty flags and 3,961 in the formatter and skid buffer. Every ASAP7 scan flop has only an inverted output, so most of the 16,180 flops bring an inverter. We therefore correct the planned size to 104,000 placed cells, which is what the limits give as ``cells``, and sign-off's size check allows the synthesized netlist 1.5 times that. ``LANES`` stays 8 because six lanes give 5,333 and seven 5,818 fields per 1,000 cycles against the goal of 7,000, and because the neighbours are built for eight records on the east bus and 22 macros. With about 15,000 um\ :sup:`2` of cells after the scan swap, taps included, the core is about 41,300 um\ :sup:`2` and the 2:1 outline about 292 x 148 um, within the 43,500 um\ :sup:`2` goal for the die. Run 19's core is 289.5 x 143.6 um, a die of 43,473 um\ :sup:`2`.

Pins
^^^^

The east edge carries 778 record pins (``96*LANES`` data, ``LANES`` mask, valid and ready) in lane order along the whole edge on M4 and M6, at least two tracks apart, and on M6 only where they pass the string banks (R14). On a 105 um edge that is a pitch of about 0.27 um across the two layers, against 0.096 um for two M4 tracks. The west edge carries the 291 stream pins, a pitch of 0.36 um. The south edge's west half carries the 81 APB pins, ``irq_error``, the resets and the 33 scan pins. ``clk_core`` enters at the southwest corner. Every output is driven straight from a register placed at its pin, and every input goes straight to a register placed at its pin.

Timing budgets
^^^^^^^^^^^^^^

The stream and record ports have 400 ps in and 500 ps out, counted from the mean clock arrival at the registers, which models the neighbours' matched insertion delay (R15). The APB ports have 4.5 ns of the 10 ns APB cycle. Scan ports have 3 ns in and out in ``shift``.

Each macro input needs 50 ps of hold at every corner (55 ps with the 10% derate of the typical-only views). At 8 lanes there are about 1,870 macro inputs (80 per integer bank, 78 per string bank, 138 per descriptor RAM). To keep the hold buffers to a few thousand, the macros' clock pins are hung on the tree about 40 ps ahead of the registers that drive them, within the skew target, which leaves about 15 ps of hold to find in wire and buffers. The hold buffers count among the placed cells and need room in the macro halos.

Clock tree and power
^^^^^^^^^^^^^^^^^^^^

The ``clk_core`` tree starts at the southwest corner and must reach the northeast string banks and the east-edge record registers within 350 ps at SS, with at most 80 ps of skew. The cap holds for every sink, the tready register with its deliberate clock delay included. The tree's nets above the leaves run on M6 and M7 with a non-default rule, and its buffers and the clock gates are SLVT, which takes a few ps off each level. Macro clock pins are taken off the tree before CTS and joined to the register tree after, so that they are balanced with the registers that talk to them. Each joins through a leaf buffer of its own, which switches every cycle and so draws the most current of the cells near it: the tree stage places it within 2 um of an M5 strap of each supply that crosses its row, since the rows of a channel between two banks can be crossed by a single strap of a supply, and legalization leaves it within 2.5 um (2.46 um at most on run 23). Clock gates sit one per pipeline stage and lane and one per register group.

The tready register counts the stop bits of the window on the port, and that count takes more than the 600 ps that the input budget leaves. Its clock therefore comes 20 ps after the mean register arrival, and setup repair may use SLVT on the count's cone to close the rest. An earlier layout delayed that clock by 60 ps with LVT cells on the cone, which put the register at 358.6 ps.

SLVT is capped at 35% of the cells. We hold our own use to 10%, because an SLVT cell leaks about six times as much as its LVT twin at SS and ten times at TT (a BUFx4 in the platform's Liberty). The clock tree and gates take about 1,700 SLVT cells (1.6%), synthesis picks under 1% on its own paths, and the rest of the budget is for setup repair, which may swap a cell to SLVT only on a failing path. ``scripts/layout_figures.py`` reports the share and its clock and logic parts, and flags a layout over the budget.

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the block's supply pins. Signals route on M2 to M7 and supply stays at or below M7, so the chip owns M8 and M9. M5 straps cross every macro so that its M4 supply pins are joined. Static IR drop must stay within 2% per rail with 1.5 mW for each macro.

Late changes
------------

ECO 1 makes ``uint32`` increment and delta wrap modulo 2^32. It gates both the carry into the upper word and the sign extension of the delta's upper word, because gating the carry alone turns 5 - 3 into 0xFFFF_FFFF_0000_0002 (R8). With one control signal for each in every lane the change is a few gates a lane, on the bypass loop, which keeps 40 ps of slack for it.

ECO 2 adds one sticky status bit in ``clk_core`` and one input to the error OR. It compares the presence-map length with the presence bits the template uses, template ID bit included. Unused zero bits in the last byte of a map are padding, so the used bit count is first rounded up to whole seven-bit bytes (a template with four used bits is satisfied by a one-byte map). Any set bit beyond the used bits is flagged too. HDR measures the map and finds its last set bit, because HDR does not know how many presence bits the template uses. The length travels with the message's windows in an array of its own beside the header record, and the descriptor fetch compares it with the used bits at the message's last row.

Both ECOs run on the routed base database with the clock tree and macros frozen and at most 400 cells added or moved.

Verification
------------

The interface document and a Python reference model (model/) come first. The model encodes and decodes messages and writes the test cases in tests/cases/ with its generator. The self-checking testbench (tb/) is written from the specification by another author than the RTL and checks every record against the model. It has twelve runs, all short. The ``workload`` run is a sustained stream of back-to-back 64-field messages of integer fields, each encoded in at most eight windows, with the record sink always ready. It prints ``FIGURE fields_per_kcycle`` (fields decoded per 1,000 cycles from the first accepted window to the last record) and ``FIGURE latency_cycles`` (the largest window-to-last-record latency of a window of up to eight fields). Latency counts clock edges from the one that accepts a window to the one at which ``rec_ready`` takes its last record, so a window alone takes 10. A window's fields are the fields that end in it. The presence map and the template ID, which the header takes and no lane, do not count, and a string counts once. The goals are at least 7,000 and at most 12. They hold for ``LANES`` = 8. At another lane count the throughput goal is 7,000 x ``LANES`` / 8, and the latency limit holds for windows of up to ``LANES`` fields.

The dictionary pipeline and the APB handshake with independent resets are model-checked in Murphi (model/murphi/, ``make model``).

The ECO revisions add their own tests to this bench. ECO 1's checks that ``uint32`` 5 with a delta of -3 gives 2 and that ``0xFFFF_FFFF + 1`` gives 0 (R8). ECO 2's checks that a template using four presence bits, template ID bit included, raises no error with a one-byte map, that a map with a set bit past the used bits raises it, and that a map one byte longer than the used bits need raises it (S4).
