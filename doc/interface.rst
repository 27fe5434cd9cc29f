Bastia-FFD interface
====================

Bastia-FFD takes FAST 1.1 messages from the session parser as 32-byte windows, decodes each field with its template's descriptor and dictionary entry, and hands one 96-bit record per field to the book builder. Firmware loads the templates, descriptors and dictionary over APB. This document gives what is seen at the ports and registers. The plan (doc/plan.rst) says how it is built.

``LANES`` is the number of decode lanes and records per transfer. It is 8 in this revision, and the widths below use it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - description
   * - ``clk_core``
     - in
     - 
     - core clock, 1.0 GHz in function, 100 MHz in scan shift
   * - ``clk_apb``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``apb_rst_n``
     - in
     - async
     - APB reset, active low
   * - ``s_axis_tdata[255:0]``
     - in
     - core
     - window bytes, byte ``i`` in bits ``8i+7:8i``, byte 0 first on the wire
   * - ``s_axis_tkeep[31:0]``
     - in
     - core
     - valid bytes of the last window of a message (see below)
   * - ``s_axis_tlast``
     - in
     - core
     - last window of a message
   * - ``s_axis_tvalid``
     - in
     - core
     - window valid
   * - ``s_axis_tready``
     - out
     - core
     - window accepted when ``tvalid`` and ``tready`` are both high
   * - ``rec_data[96*LANES-1:0]``
     - out
     - core
     - records, lane ``l`` in bits ``96l+95:96l``
   * - ``rec_mask[LANES-1:0]``
     - out
     - core
     - lanes that carry a record in this transfer
   * - ``rec_valid``
     - out
     - core
     - transfer valid
   * - ``rec_ready``
     - in
     - core
     - transfer taken when ``rec_valid`` and ``rec_ready`` are both high
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - APB
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata[31:0]``
     - in
     - APB
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - APB
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - APB
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - APB
     - the access was refused, valid with ``apb_pready``
   * - ``irq_error``
     - out
     - APB
     - high while any unmasked error status bit is set
   * - ``scan_en``
     - in
     - 
     - scan shift enable, low in function
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 
     - scan chains 0 to 14 on ``clk_core``, chain 15 on ``clk_apb``

Window stream
-------------

A message is a run of windows that ends with ``s_axis_tlast``. Every message starts at byte 0 of a window. All 32 bytes of a window without ``tlast`` belong to the message, whatever ``tkeep`` says. On the window with ``tlast``, the message holds bytes 0 to ``n-1``, where ``n`` is the index of the lowest clear bit of ``tkeep`` (32 when all are set), so only a contiguous mask from byte 0 is meaningful. A last window with ``n`` = 0 ends the message with no further bytes.

``s_axis_tready`` comes from a register, gated with the synchronized core reset. It is low from the second core edge after ``core_rst_n`` falls, where the core reset takes hold, until the reset has ended, while the window queue has no room for the windows that can arrive before the next ``tready`` takes effect, and for a cycle or more after the block has accepted more work than it can issue in time (for example two cycles after a window of 32 one-byte fields). The work is counted in descriptors: a window's stop bits as it arrives (a last window's only where ``tkeep`` is set), and at a message's last window the rest of the message's descriptors, rounded up to whole groups, against the descriptors per group of the templates in flight, which strings lower. The block keeps what it measured of the templates of the last six messages: the descriptors per group, and how many descriptors of the last message took no bytes (constants and absent fields), which lie ahead of a message's later windows. At four descriptors a group (a string in every fourth field) it lets less work wait than at eight, because a window of eight fields then takes two or three groups of its own. A first window whose template is known at the port (it omits the template ID, or sends an ID of one to three bytes up to 0xFFFF, behind a presence map of up to ten bytes, that the block has seen) is charged those descriptors, and ``tready`` is low for the two cycles after it if there are any or if the template issues fewer descriptors a group; a known one-window message that sends its ID takes ``tready`` low for one cycle. A first window that sends the ID of a template that the block does not know takes ``tready`` low for three cycles, until its header is decoded, and is charged every descriptor of its message not yet seen, or only its presence map's clear bits when the descriptor rows around the template's hold no mandatory constant. ``tvalid`` may stay high across any number of windows. The first accepted window after a core reset starts dropping: windows are discarded up to and including the next window with ``tlast``, because the parser may have been in mid-message. A window offered from that edge on waits for the release, so a parser that was idle when the reset took hold loses one message, the first it offers from then on.

Encoding
--------

Every field is a run of bytes whose last byte has bit 7 set (the stop bit). The remaining seven bits of each byte form the field's value, most significant group first.

A message is its presence map, then the template ID when presence bit 0 is set, then the fields of its template in order.

Presence map
   Up to ten bytes, so at most 70 bits. Bit ``i`` of the map is bit ``6 - i mod 7`` of byte ``i / 7``. Bits past the end of the map are 0, and set bits past the template's own presence bits are ignored. A map is too long when none of its first ten bytes has a stop bit and an eleventh byte exists.

Template ID
   Presence bit 0 belongs to the template ID, which has the copy operator. When bit 0 is set, the ID follows the map as an unsigned integer field and is stored as the current template ID. Every sent ID replaces the stored one, known or not, and a message dropped before its ID is read leaves the stored ID as it was. An ID field longer than 10 bytes sets ``FIELD_LONG``, the message is dropped, and the stored ID then matches no template. When bit 0 is clear, the stored ID is used. Core reset clears the stored ID, and a message with bit 0 clear and no stored ID is an error. IDs above 0xFFFF match no template. The ID is not taken modulo 2^64, so a set bit above bit 15 in any of its groups matches no template.

Field presence bits
   The ``k``-th descriptor of the template that uses a presence bit takes map bit ``k + 1``. A template may use at most 64 presence bits. The operators that use one are default, copy and increment, and constant on a nullable field.

Integers
   An integer field is at most 10 bytes. Its value is the concatenation of its 7-bit groups, taken modulo 2^64. A signed type takes bit 6 of the first byte as the sign and sign-extends. A nullable field codes null as 0 and every value ``v >= 0`` as ``v + 1``, so the decoder subtracts 1 from a positive wire value. A nullable field is null when all its 7-bit groups are zero, whatever its length, and the subtraction comes before the packing, so the largest nullable ``uint64`` is sent as 2^64 in 10 bytes. The packed value of a 32-bit type is the low 32 bits of the decoded value, zero-extended for ``uint32`` and sign-extended for ``int32``. The 64-bit types keep all 64 bits. A delta's wire value is always signed, as in FAST 1.1, whatever the field's type, and nullable when the field is.

Strings
   An ASCII field is at most 16 bytes. Its characters are its bytes with the stop bit cleared. A mandatory string of the single byte 0x80 is the empty string. A nullable string codes null as 0x80 and the empty string as 0x00 0x80. Characters after the last one sent read as 0.

Operators
---------

Each descriptor names a type, an operator, whether the field is nullable, and a dictionary key. The key of an integer field is a bank (0 to ``2*LANES - 1``) and an entry (0 to 127). The key of a string field is a pair (0 or 1) and an entry (0 to 63). Each dictionary entry holds a value and an empty flag. The empty flag marks a previous value that is absent, either because firmware loaded it so or because a null was assigned.

The table gives the record for each case. ``P`` is the dictionary entry, ``pbit`` the field's presence bit and ``wire`` the decoded field bytes. Where the table says *null or error*, a nullable field gives a null record and a mandatory field gives an error record and sets ``EMPTY_PREVIOUS``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 20 28

   * - operator
     - pbit
     - record
     - bytes
     - dictionary after
   * - none
     - no
     - ``wire`` (null if a nullable field sends null)
     - always
     - unchanged
   * - constant
     - nullable only
     - value of ``P`` (the empty flag is ignored); null when a nullable field's pbit is clear
     - never
     - unchanged
   * - default
     - yes
     - pbit set: ``wire`` or null. pbit clear: ``P``, or null or error when ``P`` is empty
     - when pbit set
     - unchanged
   * - copy
     - yes
     - pbit set: ``wire`` or null. pbit clear: ``P``, or null or error when ``P`` is empty
     - when pbit set
     - pbit set: the value, or empty on null
   * - increment
     - yes
     - pbit set: ``wire`` or null. pbit clear: ``P + 1``, or null or error when ``P`` is empty
     - when pbit set
     - pbit set: the value, or empty on null. pbit clear: ``P + 1``, and unchanged when ``P`` is empty
   * - delta
     - no
     - ``P + wire``; null when a nullable field sends null; error when ``P`` is empty
     - always
     - the value; unchanged on null or error

Dictionary values are used as stored, all 64 bits, with no repacking for 32-bit types. A null assigned by copy or increment stores the value 0 (sixteen zero characters for a string) with the empty flag, which a constant on the same key then reads as 0. A nullable delta that sends null gives a null record even when the entry is empty. Error records leave the dictionary unchanged. Increment and delta are 64-bit two's complement additions, and the 32-bit types carry into the upper word (``0xFFFF_FFFF + 1`` of a ``uint32`` gives ``0x1_0000_0000``). A delta of a 32-bit type is its low 32 bits, sign-extended, so ``5`` with a delta of ``-3`` gives ``2``. Strings take the operators none, constant, default and copy only.

A key resolved by one group is the base for the same key in the next group, with no stall, so a message decodes as if its fields were taken one at a time.

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - 63:0
     - value. Integers as packed or computed. A string's first record holds characters 0 to 7 and its second characters 8 to 15, character ``i`` in bits ``8i+7:8i``. 0 in null and error records
   * - 79:64
     - template ID
   * - 85:80
     - field slot, the descriptor's index in its template
   * - 86
     - null
   * - 87
     - string, set in both records of a string field
   * - 88
     - last record of the message
   * - 89
     - error
   * - 95:90
     - 0

Every descriptor of a decoded message gives one record, or two for a string, in template order. A string's two records are in consecutive lanes of one transfer, and a null or error string gives two null or error records, both with the string bit set. The lanes of a transfer that carry records are ``rec_mask``'s low bits, and records leave in field order within and across transfers. ``rec_valid`` does not wait for ``rec_ready``, and ``rec_data`` and ``rec_mask`` hold their values while ``rec_valid`` is high and ``rec_ready`` is low. ``rec_ready`` may fall in any cycle without a record being lost or repeated. ``rec_valid`` is low from the second core edge after ``core_rst_n`` falls until the core reset has ended, so a transfer can still be taken on that edge and none after it.

Errors
------

Each case sets its bit in ``ERR_STATUS``. None of them leaves ``s_axis_tready`` low, and the next message decodes normally.

.. list-table::
   :header-rows: 1
   :widths: 5 22 73

   * - bit
     - name
     - case and outcome
   * - 0
     - ``UNFINISHED``
     - bytes after the last stop bit of a message's last window, also in a message dropped for another reason. They are discarded. A field with no stop bit at ``tlast`` is unfinished, never ``FIELD_LONG``. A message that ends before its header is complete (no presence map, or presence bit 0 set and no template ID) is dropped and sets this bit too
   * - 1
     - ``SURPLUS``
     - complete fields (ending in a stop bit) left after the template's last descriptor. They are dropped up to ``tlast``
   * - 2
     - ``MISSING``
     - the message ends while descriptors still need bytes. Each of them gives an error record. Descriptors that need no bytes decode as usual
   * - 3
     - ``UNKNOWN_TEMPLATE``
     - no valid template has the message's ID. The message is dropped with no record
   * - 4
     - ``NO_TEMPLATE_ID``
     - presence bit 0 clear and no ID stored since core reset. The message is dropped
   * - 5
     - ``PMAP_LONG``
     - presence map longer than ten bytes. The message is dropped
   * - 6
     - ``FIELD_LONG``
     - an integer field of more than 10 bytes or a string of more than 16. Its descriptor gives an error record, and the field's bytes count as its field
   * - 7
     - ``EMPTY_PREVIOUS``
     - an operator needs a previous or initial value and the entry is empty. The descriptor gives an error record

Registers
---------

Registers are 32 bits wide and word addressed. Reserved bits are ignored on write and read 0, and the write-only command registers read 0. A command write with neither command bit set completes and does nothing. An access to an address not listed, a write to a read-only register, or a write that the table calls refused completes with ``apb_pslverr`` and changes nothing. An access that meets a core reset also ends with ``apb_pslverr``, but it may have been done (see below).

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4646_4401
   * - 0x004
     - ``CONFIG``
     - RO
     - [3:0] ``LANES``, [9:4] integer banks (``2*LANES``)
   * - 0x008
     - ``ERR_STATUS``
     - RW1C
     - sticky error bits as above. Writing 1 clears a bit. An event in the same cycle as the clearing write sets it again
   * - 0x00C
     - ``ERR_MASK``
     - RW
     - a set bit lets its status bit drive ``irq_error``
   * - 0x010
     - ``DESC_ROW``
     - RW
     - [7:0] descriptor row for ``DESC_CMD``
   * - 0x014
     - ``DESC_CMD``
     - WO
     - bit 0 writes the eight staging words to the row, bit 1 reads the row into them. Both set is refused
   * - 0x020 to 0x03C
     - ``DESC_STAGE0`` to ``7``
     - RW
     - one descriptor each, word ``w`` at column ``w`` of the row. A descriptor with a reserved type or operator, an increment or delta on a string, or a key outside its dictionary is refused
   * - 0x040
     - ``DICT_SEL``
     - RW
     - [6:0] entry, [12:8] bank, [16] string. A bank of ``2*LANES`` or more, or a string pair above 1 or entry above 63, is refused
   * - 0x044
     - ``DICT_CMD``
     - WO
     - bit 0 writes ``DICT_DATA`` and ``DICT_FLAGS`` to the selected entry, bit 1 reads the entry into them. An integer read leaves ``DICT_DATA2`` and ``3`` as they were. Both set is refused
   * - 0x048
     - ``DICT_FLAGS``
     - RW
     - bit 0 empty
   * - 0x050 to 0x05C
     - ``DICT_DATA0`` to ``3``
     - RW
     - entry value, ``DICT_DATA0`` least significant. An integer uses words 0 and 1, a string all four (character 0 in bits 7:0 of word 0). For a string, a ``DICT_CMD`` write ignores bit 7 of ``DICT_DATA0`` and a ``DICT_CMD`` read loads it as 0. ``DICT_FLAGS`` carries the empty flag
   * - 0x100 to 0x17C
     - ``TEMPLATE0`` to ``31``
     - RW
     - [15:0] template ID, [23:16] first descriptor row, [29:24] field count minus 1, [31] valid

Descriptor word
   [2:0] type (0 ``uint32``, 1 ``int32``, 2 ``uint64``, 3 ``int64``, 4 ASCII), [5:3] operator (0 none, 1 constant, 2 default, 3 copy, 4 increment, 5 delta), [6] nullable, [12:8] bank or string pair, [19:13] entry. Other bits are reserved and must be 0.

Template table
   Field ``s`` of a template is column ``s mod 8`` of row ``first + s / 8``, modulo 256. When two valid templates share an ID, the lower index is used. A template of 64 fields spans eight rows.

Reset values
   Core reset clears ``ERR_STATUS``, ``ERR_MASK``, the valid bits of the template table, ``DESC_ROW``, ``DICT_SEL`` and the stored template ID. The other template fields, the staging words, the descriptor RAMs and the dictionary keep their contents and are undefined after power-up, so firmware loads every entry that its templates use. The block's record of which descriptor rows hold a mandatory constant follows the descriptor RAM and is cleared only when both resets are asserted together, as at power-up. After that, a row that firmware does not write again counts as free of constants, so a template on such rows can have its first message charged too little.

The APB slave adds no wait state of its own but takes the core's answer across the clock boundary. A register access lasts at most five APB cycles, setup phase included, with ``clk_core`` at 1.0 GHz. ``DESC_CMD`` and ``DICT_CMD`` add their wait for the RAM port.

A core reset that falls while an access is pending ends it with ``apb_pslverr`` and ``apb_prdata`` 0, unless the core's answer reached the APB side first, in which case the access completes normally. The APB side takes both through two-flop synchronizers on its own edges, so their order there decides. The error does not mean that nothing changed. The core side captures a request on the third core edge after the APB edge that samples its setup phase. A register write lands on the fourth, and the RAM access of ``DESC_CMD`` or ``DICT_CMD`` on the fifth when the port is free. The core reset takes hold on the second core edge after ``core_rst_n`` falls, and what lands on that edge or before it stands: a row or dictionary entry written by the command keeps its new contents, and so does a register that the core reset does not clear (staging words, ``DICT_DATA``, ``DICT_FLAGS``, the template fields). What has not landed by then is not done at all. Firmware can't tell these cases apart from the response, so it repeats such an access after the reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``DESC_CMD`` against a sequencer read of the descriptor RAM
     - the sequencer has the port. The command waits for a cycle in which the sequencer does not read, then completes. While the port is taken in every cycle the command waits, with no other bound, until a cycle is free. A message in flight whose rows are rewritten may decode each row with its old or its new descriptors, so one message can mix both. Clearing the valid bit keeps new messages of the template out but not one already taken, and no register shows when its last message has left
   * - ``DICT_CMD`` write against groups in flight on the same bank
     - the groups have the port. The APB write is done in a cycle in which no group reads or writes back that bank, and it comes after every group that has already read the key. Those groups keep their records but do not write the key back, so the written value stays in the entry and is the base of every later field. While ``rec_ready`` is low no group uses the port, so the write is done at once, and a stalled group that has read the key but not yet decoded its field takes the written value as its base. While the port is taken in every cycle the command waits, with no other bound, until a cycle is free
   * - ``DICT_CMD`` read against a group's read of the same bank
     - the group has the port. The APB read waits for a cycle in which no group reads the bank and returns the entry as written at that time. While ``rec_ready`` is low no group reads, so the read is done at once and a stalled group keeps the entry that it read. While the port is taken in every cycle the command waits, with no other bound, until a cycle is free
   * - two fields of one group in one bank or string pair
     - never: the group is cut before the second field, which goes to the next group
   * - the same key in consecutive groups, or in any later group
     - the later field sees the earlier field's result, with no stall
   * - an APB access while the core is in reset
     - completes with ``apb_pslverr`` and changes nothing, ``apb_prdata`` 0
   * - an APB access pending when the core reset arrives
     - completes with ``apb_pslverr`` and ``apb_prdata`` 0 unless the core's answer reached the APB side first. What the core side did before its reset took hold stands (see Registers), so a ``DICT_CMD`` write whose RAM write was made leaves the new entry
   * - an APB access while the APB side is in reset
     - not accepted. ``apb_pready`` is low from the second APB edge after ``apb_rst_n`` falls until the reset has ended, and an access still held then is refused with ``apb_pslverr`` after the release
   * - an access while the handshake reset is active on the APB side
     - completes with ``apb_pslverr``. Either reset starts the handshake reset on both sides within 3 cycles of their clocks, and it ends on the APB side 7 APB cycles after the later release, so an access in the first cycle after either reset ends is refused this way
   * - an access after the handshake reset has ended
     - completes normally, exactly once
   * - a window in the first cycle after the core reset ends
     - ``s_axis_tready`` is low until the core reset has ended. The first accepted window starts the drop up to ``tlast``
   * - ``rec_ready`` falling in any cycle
     - the pipeline stops within two cycles and no record is lost or repeated. A core reset during a stall empties the pipeline, and no group from before the reset leaves after it
   * - the core reset alone
     - pipeline, window queue, stored template ID and the registers listed above are cleared. Dictionary and descriptor RAMs keep their contents. The APB side refuses core accesses until the reset ends
   * - the APB reset alone
     - the core keeps decoding. ``irq_error`` is low from the third APB edge after ``apb_rst_n`` falls until the reset has ended. A pending access is done on the core side at most once, and its answer is dropped. A ``DESC_CMD`` or ``DICT_CMD`` that still waits for its RAM port is not done at all, so the first access after the handshake reset does not wait behind it
   * - reset length
     - each reset input must stay asserted for at least 4 APB cycles (40 ns), so that both sides see it

Increment and delta of a uint32 in the final revision
-----------------------------------------------------

ECO 1 makes increment and delta of a ``uint32`` field wrap modulo 2^32. The low 32 bits of the result are the low 32 bits of the dictionary value plus the addend, and the upper 32 bits are those of the dictionary value, unchanged. A ``uint32`` delta's wire value is its low 32 bits, zero-extended. The base revision instead adds all 64 bits and sign-extends a ``uint32`` delta, as the Operators section says for every 32-bit type. ``int32``, ``uint64`` and ``int64`` behave the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - dictionary value, operation on a ``uint32``
     - base revision
     - final revision
   * - 0xFFFF_FFFF, increment
     - 0x1_0000_0000
     - 0
   * - 5, delta -3
     - 2
     - 2
   * - 2, delta -3
     - 0xFFFF_FFFF_FFFF_FFFF
     - 0xFFFF_FFFF
   * - 0xFFFF_FFFF, delta 1
     - 0x1_0000_0000
     - 0
   * - 0x5_FFFF_FFFF (loaded over APB), increment
     - 0x6_0000_0000
     - 0x5_0000_0000

A ``uint32`` entry written by its own fields always has a zero upper word in the final revision, so the last row only arises from a value that firmware loaded or that a field of another type left on the same key.

Register map of the final revision
----------------------------------

The final revision (ECO 1, then ECO 2) adds one error case, ``PMAP_EXCESS``, as bit 8 of ``ERR_STATUS`` and ``ERR_MASK``. Every other register, field, reset value and access rule is that of the base revision, and the base reads and ignores bit 8 as a reserved bit.

A message sets ``PMAP_EXCESS`` when its presence map carries more than the template needs. The used bits are the template's presence bits and the template ID bit (bit 0), and they are rounded up to whole bytes of seven bits. The bit is set when the map has more bytes than that, or when any bit past the used ones is set, whether it lies in a padding byte or in the last used byte. A template with four used bits is therefore satisfied by a one-byte map with bits 4 to 6 clear. It raises the error with a two-byte map, or with bit 5 set in a one-byte map. A template that uses only the template ID bit raises it with any map of two bytes or more, or with any of bits 1 to 6 set. The message itself decodes as in the base, since set bits past the template's own are still ignored for decoding. A map shorter than the used bits need is not an error, because bits past its end are 0. A message dropped for another error (``UNKNOWN_TEMPLATE``, ``NO_TEMPLATE_ID``, ``PMAP_LONG``, a long or cut template ID) is not checked. The bit is set once the message's last descriptor row has been fetched, which is no later than its last record.

.. list-table::
   :header-rows: 1
   :widths: 5 22 73

   * - bit
     - name
     - case and outcome
   * - 8
     - ``PMAP_EXCESS``
     - final revision only. The presence map has more bytes than the used bits need in whole bytes of seven bits, or a set bit past the used bits. The message decodes normally

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 33 33

   * - offset
     - name
     - access
     - base revision
     - final revision
   * - 0x008
     - ``ERR_STATUS``
     - RW1C
     - [7:0] sticky error bits 0 to 7. Writing 1 clears a bit. An event in the same cycle as the clearing write sets it again
     - [8:0], with ``PMAP_EXCESS`` in bit 8, under the same rules
   * - 0x00C
     - ``ERR_MASK``
     - RW
     - [7:0] a set bit lets its status bit drive ``irq_error``
     - [8:0], bit 8 for ``PMAP_EXCESS``

Core reset clears bit 8 of both registers with the others. A write of 0xFFFF_FFFF to ``ERR_MASK`` reads back as 0xFF in the base revision and 0x1FF in the final revision. ``ID`` and ``CONFIG`` read the same in both revisions, so firmware cannot tell them apart by a register.
