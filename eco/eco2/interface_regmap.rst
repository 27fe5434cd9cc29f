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
