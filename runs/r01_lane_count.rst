R01: first synthesis and the lane count
=======================================

The first synthesis of the whole design at ``LANES`` = 8 (RTL of the first complete commit, SS Liberty, LVT, RVT and SLVT allowed) gave 94,618 standard cells and 22 macros: 16,180 flops, 139 clock gates, 13,638 inverters, 288 buffers and 64,371 other logic cells. Placed with taps and port buffers, that made 111,742 cells. The plan's estimate was 52,000 placed cells.

A synthesis of the back end alone shows where the cells are.

.. list-table::
   :header-rows: 1

   * - part (``LANES`` = 8)
     - cells
   * - one lane (extract 1,417, pack 1,579, operator 714, adder 567)
     - about 4,300
   * - dictionary crossbars and register port
     - 18,000
   * - empty flags (16 x 128)
     - 9,363
   * - record formatter and skid buffer
     - 3,961
   * - back end in all
     - 63,605
   * - back end at ``LANES`` = 6
     - 43,644

Every flop of ASAP7 that has a scan twin (DFFHQN, SDFH) has only an inverted output, so most flops bring an inverter, which explains the inverter count.

Decision
--------

``LANES`` stays at 8. Six lanes would come nearest 52,000 cells (about 69,000 synthesized), but a 64-field message would then take 11 groups and a bubble, 12 cycles, which gives 5,333 fields per 1,000 cycles against the throughput goal of 7,000. Seven lanes give 5,818. Only 8 and 9 lanes meet the goal, and 8 is the nearer to 52,000. The cell count is therefore about twice the plan's estimate. After the changes of R02 and R03 it is 102,060 placed cells in run 4, under the ceiling of 104,000 that the limits give, and the miss against 52,000 stays open in signoff/pending with its figure.
