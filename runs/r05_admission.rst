R05: admission by the port window's stop bits
=============================================

``test=fields`` sends a window of 32 one-byte fields followed by windows of eight fields. With ``s_axis_tready`` registered and the admission counting fields only once a window sat in the input register, the window right behind the long one was always admitted blind and waited behind three more groups: 13 cycles against the limit of 12. The admission now counts the stop bits of the window on the port in the cycle it is accepted, and ``tready`` falls while the stop bits accepted beyond eight a cycle exceed two groups. Every bench run passes, and ``test=fields`` measures 11 cycles at most.

The count sits on an input path. The port's data arrive 400 ps into the cycle, and a 32-input population count takes about 300 ps at SS before any compare, so the path missed badly at first. Synthesis then relaxed the whole clock (its FLOW-042 warning), which showed up as misses in the sequencer and the bypass loop as well. Runs 6 to 10 placed each variant with the content-stamped flow, ideal clocks, at SS.

.. list-table::
   :header-rows: 1

   * - run
     - admission logic
     - WNS (ps)
     - TNS (ps)
     - bypass loop (ps)
     - cells
   * - 6
     - port count added into the excess register and compared (2f8052f)
     - -155.9
     - -5,667
     - -63.9
     - 102,672
   * - 7
     - excess register trails by the input register, port count only compared (dbf2c9f)
     - -21.6
     - -50
     - +16.0
     - 102,757
   * - 8
     - two 16-byte counts, room looked up by the upper one
     - -82.2
     - -614
     - +12.5
     - 103,702
   * - 9
     - a fit bit for every count worked out ahead, selected by the count
     - -105.0
     - -681
     - +83.0
     - 103,581
   * - 10
     - run 7 (dbf2c9f) with the tready register's clock 60 ps late, the constraint of 070abfb
     - +39.5
     - 0
     - +60.8
     - 103,083

In runs 8 and 9 the count itself came out later than in run 7, because synthesis built the smaller counts from full-adder chains, so neither restructuring paid. The register's only other loads are the ``tready`` port, which has about 400 ps to spare, and its own next state, so the fix is a useful skew: synthesis and placement see the register's clock 60 ps late (constraints/ffd_implementation.sdc), the clock tree is to build that delay, and sign-off lists the register as an offset register. The next-worst paths in run 10 are the error event register (+42.4 ps) and the sequencer's lane outputs (+50 ps).

The clock tree stage builds the delay with two buffers in front of the register (+51.3 ps on the mean register arrival in run 11, aim +60 ps), and sign-off's clocks check leaves the listed register out of the port-register skew bound. Its clock then arrives above the 350 ps insertion target (370.9 ps in run 11, 358.6 ps in run 12), which stays open in signoff/pending.
