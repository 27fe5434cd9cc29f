R03: back-end paths restructured
================================

With layout repair in place (R02) the back end met the clock at placement, but with little margin on three families, and only because repair buffered the deep paths. The RTL was changed so that the margin comes from the logic instead.

- Empty flags: the bank's read address is registered with the macro's read, as the macro does inside, and the 128:1 flag select moved to PCK. The selected flag is held from the second cycle after a read, so a stall keeps it the way the macro keeps its data.
- Byte select: the start's high bits pick an 8-byte block first, and the low bits with the length pick the ten bytes, with no adder in front of the shifter.
- Bypass loop: operator decode, null and empty handling and the write flag moved to PCK. OPR is only the one-hot base select (eight previous results, the lane's own base, or none) feeding the 64-bit add.
- Bank selects are one-hot AND-OR instead of priority chains.

The change is cycle-exact at the ``ffd_back`` ports: a lockstep bench ran the old and new RTL side by side over nine seeds with every output compared every cycle, and the byte select and flag module were proved equal to the old ones for every input the front can send.

.. list-table::
   :header-rows: 1

   * - slack at SS after placement (ps)
     - before
     - after
   * - flag read
     - +51.5
     - +70.5
   * - byte select
     - +89.8
     - +50.9
   * - bypass loop against 940 ps
     - +60.7
     - +67.0
   * - PCK operand into the adder
     - +35.7
     - +44.7
   * - placed cells
     - 111,040
     - 105,566

The byte select lost margin because repair no longer had to rebuild it, but it stayed positive. Under tighter trial bounds (loop 580 ps, extract 700 ps) the new RTL cut the total negative slack from -2,518 ps to -470 ps, which is the figure that shows the gain. These runs used private copies of the flow with one front-end snapshot.
