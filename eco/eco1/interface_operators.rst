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
