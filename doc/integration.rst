Bastia-FFD integration
======================

Bastia-FFD (``ffd_top``) is a flat hard block of 293.976 x 147.960 um in ASAP7. It decodes FAST 1.1 messages from the session parser on its west edge and hands records to the book builder on its east edge. Firmware reaches it over APB on the south edge. The chip carries four copies, one per feed port. This note is for the owner of the chip's top level. It says what we hand over, how the views were made, and what the top must provide at the block's pins. What the ports and registers do is specified in the Bastia-FFD interface (doc/interface.rst).

Views
-----

We hand over two revisions. The base revision is the routed block without the late changes. The final revision is ECO 2 (with ECO 1 under it) applied to the routed base database. ECO 2 changes no port, so both revisions have the same pins and outline. ``make views`` writes the base views to ``build/views/base`` from the final stage of the layout flow (``build/flow/final``) and the final views to ``build/views/final`` from ECO 2's routed database (``build/eco/eco2/final``). ``make views-base`` and ``make views-final`` build one revision each. Until ECO 2's database and GDS exist, ``make views-final`` stops with a message that names the missing file. None of the views is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - content
   * - ``ffd_top.gds``
     - copy of the revision's merged GDS
   * - ``ffd_top.lef``
     - abstract: outline, pins, and every layer that the block uses (M1 to M7 and the threshold implants) blocked over the whole die
   * - ``ffd_top.v``
     - netlist without fill and tap cells
   * - ``ffd_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of ``func`` at SS (0.63 V, 100 C), TT and FF
   * - ``ffd_top_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed block, one per corner
   * - ``ffd_top_func.sdc``, ``ffd_top_shift.sdc``
     - the block's constraints of each mode, as the timer held them
   * - ``check.txt``
     - the check of the abstract and the models against the routed DEF

The views other than the GDS copy are written by layout sessions on four threads, from ``flow/views.mk`` and the scripts ``flow/scripts/views_*.tcl``. The abstract and the netlist come from one session that reads the routed database. Each corner has a session that reads that corner's cell libraries, extracts the wires with the platform's RC rules as the final stage does, writes the SPEF and then the timing model. The model is written from a copy of the constraints without their ``set_driving_cell`` lines. With the driver in place the timer counts the clock port's driving cell into every arc, and the top would then read hold about 25 ps better than it is. Each mode's SDC is written in a session that has all three corners loaded, so that the reference register of each port budget is the one nearest the mean clock arrival at every corner, as in sign-off. The SDC files are the ones that the sign-off reads (``func`` and ``shift``). The bounds that only synthesis and layout read (the bypass loop's 40 ps reserve and the tready register's clock latency before the tree) are left out.

Every rule is stamped by the content of its inputs, like the flow's stages, so a view is made again only when the database, a script, a constraint or the tool changes. ``BUILD`` moves the outputs, and ``VIEWS_BASE_FROM`` and ``VIEWS_FINAL_FROM`` name other routed folders. For example, ``make views-base BUILD=/tmp/scratch VIEWS_BASE_FROM=build/flow/final`` writes the views of the flow's own layout into a scratch folder.

``scripts/check_views.py`` runs last in each revision. It reads the routed DEF and fails when the LEF's name, size, pins, directions, uses, layers or pin shapes differ from the DEF's design, die and ports, or when a Liberty model's cell, pins, directions or supply pins differ from its ports. ``make check-views-mutant`` gives it an abstract with a pin dropped, a pin moved to M3 and a width of 100 um, and a model with ``rec_ready`` renamed and ``s_axis_tlast`` turned into an output. The target passes only when the check fails on all six faults.

The figures of this document come from the views that ``make views`` made at commit 93a6763 from run 23 (the base: RTL of R24 and placement seed 4, section Layout of the run note "R24: admission behind strings, after a core reset and for IDs the port could not place; ECO 2's count proved") and from ECO 2 on it (the final revision), unless a paragraph names another build. The final stage of run 23 reads -0.6 ps of setup and +17.5 ps of hold at SS and +7.1 ps of hold at FF in ``func``, and that of ECO 2 -1.1 ps, +17.8 ps and +6.4 ps. The sessions took the times below for the base (the final revision's corner sessions took 26 to 37 s).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - session
     - time
     - output
     - size
   * - abstract and netlist
     - 2 s
     - LEF, Verilog
     - 0.2 MB, 16.8 MB
   * - SS, TT, FF
     - 37 s, 35 s, 33 s
     - Liberty, SPEF
     - 3.0 to 3.1 MB, 129.8 MB each
   * - ``func``, ``shift``
     - 25 s, 24 s
     - SDC
     - 0.52 MB, 0.41 MB
   * - GDS copy
     - under 1 s
     - GDS
     - 251.6 MB

The check of the base views printed::

    build/flow/final/ffd_top.def: ffd_top, die 293.976 x 147.960 um, 1188 signal ports, supplies VDD VSS
    build/views/base/ffd_top.lef: ffd_top, 293.976 x 147.960 um, 1190 pins, supplies VDD VSS on M7
    build/views/base/ffd_top_ss.lib: cell ffd_top, 1188 pins, supply pins VDD VSS
    build/views/base/ffd_top_tt.lib: cell ffd_top, 1188 pins, supply pins VDD VSS
    build/views/base/ffd_top_ff.lib: cell ffd_top, 1188 pins, supply pins VDD VSS
    check_views: passed

The broken copies failed as they must (``make check-views-mutant`` on run 22's base views, not repeated on run 23)::

    .../mutant/ffd_top.lef: ffd_top, 100.000 x 147.960 um, 1189 pins, supplies VDD VSS on M7
      FAIL size 100.000 x 147.960 um, die 293.814 x 147.960 um
      FAIL ports missing from the LEF: 1 (rec_data[5])
      FAIL layers that differ: 1 (scan_en M3 for M5)
      FAIL ports whose shapes the LEF pin does not cover: 1 (scan_en)
      FAIL LEF pins with shapes off their port: 1 (scan_en)
    .../mutant/ffd_top_ss.lib: cell ffd_top, 1188 pins, supply pins VDD VSS
      FAIL ports missing from the model: 1 (rec_ready)
      FAIL model pins that are no port: 1 (rec_readx)
      FAIL directions that differ: 1 (s_axis_tlast output for input)
    check_views: FAILED

As a test outside ``make``, made on release 1.0 and not repeated on run 22, run 16's base netlist, SS and FF SPEF and written SDC were read with the kit's SS and FF cell libraries in a plain OpenSTA session on two threads, without our scripts or the sign-off helper. In ``func`` it found the final stage's worst paths. Hold matched (+24.5 ps at SS, and +5.0 ps against +5.1 ps at FF on the same path), and setup at SS read +16.9 ps against +15.9 ps on the same path into the tready register. The 1.0 ps comes from the port budget's reference register. The written SDC takes the register nearest the mean arrival at all three corners, and the final stage, which has only SS and FF loaded, took one whose clock arrives 1.0 ps later at SS. In ``shift`` the session gave +774.5 ps of setup at SS and +6.5 ps of hold at FF. OpenSTA read the three models, and OpenROAD the abstract and the models, without an error. The final views of run 23 were made by ``make views-final`` from ECO 2's routed database on run 23, and their check passed with the same die, 1,188 signal ports and 1,190 LEF pins as the base. On run 12 the final revision's rules were run once on a scratch folder that linked to the base layout (3 min 28 s). Their check passed, and the abstract, netlist, models, SDC and GDS equalled the base's byte for byte (the SPEF files were not compared).

Each corner's model is written in a layout session that loads only that corner's libraries, since a session with several corners loaded gives the fast model the slow corner's clock-to-output and hides hold misses at the top. In the final revision's models (ECO 2 of run 23), the clock-to-output arc of ``rec_valid`` reads 257.2 to 500.3 ps over its table at FF, 313.8 to 589.9 ps at TT and 417.9 to 758.0 ps at SS.

Hold inside the block is thin at FF. Sign-off's whole runs of run 23 read +2.9 ps on the base, +2.8 ps on ECO 1 and +1.9 ps on the final revision. The sign-off command's own notes on closing ASAP7 blocks of this size report hold inside a block 4 to 6 ps worse in flat timing of the top than in the block alone. The top should therefore time the block flat at FF (its netlist, ``ffd_top_ff.spef`` and ``ffd_top_func.sdc``) before it relies on the FF model's internal margin, and we would take a miss found there as a block ECO of delay cells on the paths named.

Pins
----

Every signal pin is on the die edge, and the north edge has none. Pins lie on the routing tracks of their layer.

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 10 30

   * - edge
     - layer
     - ports, in order
     - pins
     - place
   * - west
     - M4
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tkeep[0:31]``, ``s_axis_tdata[0:255]``, from the south
     - 291
     - y 2.41 to 145.55 um, pitch 0.48 to 0.53 um
   * - east
     - M4, M6
     - lanes 0 to 7 from the south, each lane's ``rec_data`` bits from low to high and then its ``rec_mask`` bit. ``rec_valid`` and ``rec_ready`` stand between lanes 3 and 4 (y 73.9 um)
     - 778
     - M6 within about 30 um of the north and south corners (y 2.26 to 31.63 and 116.37 to 145.68 um), where the string banks stand, and M4 between them, at least two tracks apart
   * - south
     - M5
     - ``clk_core``, ``core_rst_n``, ``clk_apb``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``, ``apb_prdata[0:31]``, ``apb_pready``, ``apb_pslverr``, ``irq_error``, ``scan_en``, then ``scan_in[c]`` and ``scan_out[c]`` for each chain ``c``
     - 119
     - west half only, x 4.14 to 146.41 um

The pin shapes are 0.084 x 0.024 um on M4, 0.070 x 0.032 um on M6 and 0.024 x 0.084 um on M5. The exact shapes are in the LEF.

The block routes signals on M2 to M7 and keeps its supply at or below M7, so the top owns M8 and M9 over the block. The LEF blocks M1 to M7 over the whole die. The top reaches the edge pins from outside the outline and must not route through the block below M8.

Supplies
--------

``VDD`` and ``VSS`` are the block's M7 straps, 27 of each, 0.544 um wide, running north to south from y 2.151 to 145.809 um. The pairs repeat every 10.8 um, with ``VSS`` centred at x = 4.16 + 10.8 k um and ``VDD`` 0.8 um east of it (k = 0 to 26). The top joins them from M8 through V7 vias. The block's static IR drop is 1.51% (10.5 mV) on ``VSS`` and 1.59% (11.1 mV) on ``VDD`` in the sign-off runs of run 23 and its ECOs, both at string bank 1's macro (x 287.36, y 16.08 um), an estimate with the grid fed along its M7 straps, against the limit of 2% per rail. The drop of the top's own grid down to M7 adds to it.

Clocks
------

``clk_core`` enters on M5 at the south edge 4.14 um from the southwest corner, and ``clk_apb`` 9.95 um from it. The two clocks are asynchronous. ``clk_core`` runs at 1.0 GHz in ``func`` and at 100 MHz in ``shift``, and ``clk_apb`` at 100 MHz in both.

The insertion delay at SS, from the flow's clock report of the base revision (``build/flow/final/clock_report.rpt`` of run 23), is the mean of the early and late rising arrival at each clock pin with the 5% derates, measured from the clock port with the SDC's BUFx2 driver on it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 16 16 14

   * - clock
     - sinks
     - count
     - first (ps)
     - last (ps)
     - skew (ps)
   * - ``clk_core``
     - registers
     - 16,983
     - 248.7
     - 314.0
     - 65.3
   * - ``clk_core``
     - SRAM clock pins
     - 42
     - 250.4
     - 263.2
     - 12.8
   * - ``clk_core``
     - tready register, late on purpose
     - 1
     - 299.8
     - 299.8
     -
   * - ``clk_apb``
     - registers
     - 92
     - 141.5
     - 148.0
     - 6.4

The mean register arrival of ``clk_core`` is 281.8 ps. The SRAM clock pins are clocked 18.6 to 31.4 ps ahead of that mean by design, and the register behind ``s_axis_tready`` is clocked 18.1 ps after the mean (the tree aims at 20 ps) so that the stop-bit count of the window on the port meets setup. That register is within the 350 ps insertion target like every other sink. The timing models carry the clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin, without a driver. At a rising input slew of 0 ps run 23's base models give 205.2 to 281.8 ps for ``clk_core`` at SS, 165.2 to 223.7 ps at TT and 142.8 to 194.7 ps at FF, and 106.9 to 119.8 ps, 83.0 to 92.7 ps and 69.9 to 77.9 ps for ``clk_apb``.

Port budgets
------------

The specification's budgets hold at the block's pins. Each delay counts from the mean clock arrival at the block's registers, which models the neighbours' matched insertion delay. A neighbour whose registers are clocked as late as ours has the input budget for its clock-to-output and wire, and the output budget for its wire and setup. Each input is driven by a BUFx2_ASAP7_75t_R, and each output sees the load in the table.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 16 16 10

   * - ports
     - mode
     - clock
     - input delay, min and max (ns)
     - output delay, min and max (ns)
     - load (fF)
   * - ``s_axis_*``, ``rec_*``
     - ``func``
     - ``clk_core``
     - 0, 0.4
     - 0, 0.5
     - 4
   * - ``apb_*``, ``irq_error``
     - ``func``
     - ``clk_apb``
     - 0, 4.5
     - 0, 4.5
     - 10
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``shift``
     - ``clk_core``
     - 0, 3.0
     - 0, 3.0
     - 10
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``shift``
     - ``clk_apb``
     - 0, 3.0
     - 0, 3.0
     - 10
   * - ``clk_core``, ``clk_apb``, ``core_rst_n``, ``apb_rst_n``, ``scan_en``
     - both
     -
     -
     -
     - 4

The ports that a mode leaves idle (scan ports in ``func``, stream, record and APB ports in ``shift``) are bounded by a 1 ns maximum delay and have no hold check. The resets are bounded the same way, because each goes only into two-flop synchronizers. ``scan_en`` is held by case analysis in both modes, so it must be static while either mode is timed and is not timed itself. Bits 1 and 0 of ``apb_paddr`` are read by nothing.

The timing models hold the block's derates (5% on cells and wires, 10% on the SRAM macros) in the setup and hold checks of the inputs only. Their clock-to-output arcs and clock tree paths are written without them. We saw this on run 12 by writing the SS model once more with every derate set to 1, where the checks changed and those arcs did not. On run 16 (release 1.0; not measured again on run 22), with the port drivers left out as in the model, the block's own timer puts ``rec_valid`` 473.2 ps after the clock edge at SS with the derates and 450.7 ps without, and the SS model gives 451.1 ps. The top should therefore derate the cell delays of the block's instance by 5%, early and late (``set_timing_derate -cell_delay`` on the instance), which brings those arcs to the block's own figures and leaves the checks as they are.

The models cover ``func`` only. They leave out path exceptions with ``-to``, so they time ``scan_out`` as a plain clock-to-output arc of ``clk_core`` or ``clk_apb``, where our SDC bounds it by 1 ns, and the top should treat ``scan_out`` as idle in ``func``. For shift timing across the boundary, the top reads the netlist, a SPEF and ``ffd_top_shift.sdc``. Every input goes straight to a register and every output comes straight from one, so the models have setup, hold and clock-to-output arcs only and no path through the block. The ``area`` of the model is the area of the cells and macros in their Liberty files (25,333 um\ :sup:`2` in run 23's base, 25,391 in its final revision). The footprint is the LEF's.

The written SDC names register clock pins of the netlist as the reference of each port delay, so it is read with ``ffd_top.v`` and not with the model.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low. Each is synchronized by two flops in each clock domain, and the registers take the synchronized reset synchronously, so both clocks must run while a reset is asserted. Each reset must stay asserted for at least 4 APB cycles (40 ns). Each reset alone has a defined outcome (below), so no order is required between them. Either reset starts the handshake reset of the APB bridge on both sides, which ends on the APB side 7 APB cycles after the later release. An APB access before then completes with ``apb_pslverr``, so firmware starts its first access at least 8 APB cycles after the later release.

At power-up we assert both resets with both clocks running, release them, and wait out the handshake reset. Firmware then loads every descriptor row and dictionary entry that its templates use, because the RAMs are undefined after power-up, and only then sets the templates' valid bits. ``s_axis_tready`` is low until the core reset has ended. The first window accepted after a core reset starts a drop up to the next ``tlast``, so a parser that was idle when the reset took hold loses one message, the first it offers from then on.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - outcome
   * - ``core_rst_n``
     - The pipeline, the window queue, the stored template ID, ``ERR_STATUS``, ``ERR_MASK``, the template valid bits, ``DESC_ROW`` and ``DICT_SEL`` are cleared. ``s_axis_tready`` and ``rec_valid`` are low from the second core edge after ``core_rst_n`` falls until the reset ends. The dictionary and descriptor RAMs keep their contents. APB accesses to the core, and one pending when the reset arrives, complete with ``apb_pslverr``
   * - ``apb_rst_n``
     - The APB slave and the handshake are reset and ``irq_error`` is low, while the core keeps decoding. A pending access is done on the core side at most once and its answer is dropped. ``apb_pready`` is low from the second APB edge after ``apb_rst_n`` falls until the reset ends

Scan
----

The block has full scan with 16 chains, 0 to 14 on ``clk_core`` and 15 on ``clk_apb``. No chain mixes clocks, and every ``scan_in`` reaches its first flop through a delay cell for hold. Mode ``func`` has ``scan_en`` low. Mode ``shift`` has ``scan_en`` high and both clocks at 10 ns from the tester. The scan flops have only an inverted output, so a chain of odd length inverts its data. In the base revision (the stitching record of run 23, ``build/flow/scan_stitch/chains.txt``) chains 3, 7, 11 and 14 hold 1,133 flops and invert, the other chains on ``clk_core`` hold 1,132 flops and do not invert, and chain 15 holds 92 flops and does not invert. The 8 flops of ECO 1 and the 38 of ECO 2 join existing chains, so the final revision's chains differ from the base's, and the test patterns of one revision do not fit the other. In ECO 2's record (``build/eco/eco2/final/chains.txt`` on run 23) chains 3, 7, 11 and 14 hold 1,135, 1,133, 1,133 and 1,133 flops and invert, the other chains on ``clk_core`` hold 1,132 to 1,156 flops and do not invert, and chain 15 is unchanged.

Registers
---------

The register map is in the Bastia-FFD interface, section Registers. The base revision has the error bits 0 to 7 of ``ERR_STATUS``. In the final revision ECO 2 adds one sticky error bit in the existing error registers. It is set when a message's presence map is longer than its template needs or has a set bit beyond the bits that the template uses. The bit stands in ``ERR_STATUS`` and is cleared by writing 1 like the others, its mask bit stands at the same place in ``ERR_MASK``, and the masked bit drives ``irq_error`` with the rest. ECO 2's register note (eco/eco2/interface_regmap.rst) gives the bit's position and its exact rule. On the base revision that bit is reserved, so it is ignored on write and reads 0, and firmware written for the final revision runs on the base without the check.

Estimates
---------

The 22 SRAM macros have a typical Liberty view only. The SS and FF sessions read that view for the macros, under the SDC's 10% derate, so every figure of a path into or out of a macro at SS or FF is an estimate. The port arcs of the models do not pass through a macro, but the block's own closure does (the ``minimum_period`` of ``clk_core`` in run 23's SS models is 976.8 ps for the base and 994.5 ps for the final revision), and so does the clock tree's balance between the macros and the registers. Power and IR drop rest on the stated 1.5 mW of each macro. ASAP7 has one set of RC rules, so the three SPEF files carry the same parasitics (66 to 88 values differ in their last digits between two corners) and the corners differ by their cell libraries alone.
