R02: first placement at 1.0 GHz
===============================

The first run through detailed placement had no timing repair in layout. At SS in ``func``, with ideal clocks and placement parasitics, it missed by 129 ps (TNS -12.2 ns). The worst endpoints were RTL depth, not placement:

.. code-block:: text

    u_front.u_desc.map[58]$_DFFE_PP_/D          -129.1   RAM data into presence-bit prefix counts and a 69-bit shift
    u_back.u_dict.g_int[1].u_flags.rempty/D      -86.5   group register, bank address crossbar, 128:1 flag select
    u_back.g_lane[3].u_lane.u_extract.pck_groups -67.9   10-of-64 byte select
    u_back.g_lane[5].u_lane.u_operator.wbk_value -61.4   next-window bypass loop

The congestion estimate overflowed on 24,278 tracks in the first global route pass and on one gcell edge at the end, with M6 the most used layer (42%). The picture showed the cells spread evenly between the bank rows and the ingress, with no hot spot beyond the crossbar band.

Fixes
-----

- Layout: a resize stage (port buffers, fan-out, ``repair_design``) and a setup-only ``repair_timing`` stage before detailed placement. The placer no longer keeps its own trial buffers, which removed about 2,800 buffers.
- The bypass loop gets a 940 ps bound in synthesis and layout only (constraints/ffd_implementation.sdc), so that 40 ps stay free for ECO 1.
- RTL: the flag select moved behind the bank's read register, and the byte select and the bypass loop were restructured (R03).

.. list-table::
   :header-rows: 1

   * - figure (same RTL snapshot)
     - before
     - after
   * - WNS at SS, placed
     - -115.8 ps
     - +22.0 ps
   * - TNS
     - -13,921 ps
     - 0
   * - bypass loop slack against 940 ps
     - -78.3 ps
     - +42.1 ps
   * - placed cells (taps excluded)
     - 104,966
     - 102,086
   * - SLVT share
     - 1.1%
     - 0.7%

Hold was not repaired at this stage and the clock tree is not built, so these figures use ideal clocks.
