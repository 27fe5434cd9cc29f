R12: ECO 1 in the routed layout
===============================

ECO 1 makes ``uint32`` increment and delta wrap at 2^32 (R10 gives the RTL and its tests). In every lane it cuts the carry into the upper word of the adder (the kept net ``carry_32``) when the type is ``uint32``, stops the delta's sign extension for ``uint32`` (the kept net ``delta_sign_extend``), and adds one flop, ``opr_uint32``, that carries the type into the operator stage. We built it on the routed and filled base of run 12 (``make gds`` at commit a719e1b) with ``make eco1`` (flow/eco.mk), which takes the base's final database to ``build/eco/eco1/final`` without touching the clock tree, the macros or any cell of the base.

The edit comes from comparing the revised synthesis with the base's, endpoint by endpoint (every register, clock gate and macro input and every output port). Synthesis restructures logic that the RTL change does not reach, so the two netlists are compared by logic, not by gates: each net gets a structural id and a word of 4,096 simulated values from random register and port values that both netlists share. ``flow/eco/cone_patch.py`` found 480 endpoints whose words differ, all of them upper result bits (``wbk_value[63:32]``) and upper addend bits (``opr_addend[63:32]``), and the 8 new flops. Another 162 endpoints differ in structure but have words that are nearly constant. These lie where the RTL reads past the end of an array (the window queue, the descriptor rows, the issue stage), which each synthesis run fills in its own way, so they keep the base's logic. The proof below shows that this was right for ECO 1.

Rather than copy the cones of 480 endpoints, the edit drives the two kept nets anew. Each ``carry_32`` takes an AND of its old driver and the new flop's output, and each ``delta_sign_extend`` an AND of its old driver and a type decode. In lanes 0, 1, 3 and 6 repair had folded ``delta_sign_extend`` into other gates, so the first net behind it in the base netlist was found in the layout by its simulated word and driven anew instead. Every other endpoint then follows without a new gate, which a simulation of the layout with those 16 nets driven anew confirmed before any cell was placed. The 32 new gates (``eco1_*``) were placed at the median of the cells on their nets and then settled by the global placer among the locked cells, and the 8 flops (``u_back.g_lane[N].u_lane.u_pack.opr_uint32``) beside the registers of their clock leaf (the lane's ``u_pack`` clock gate). Each flop joined that leaf, the nearest ``scan_en`` leaf with room, and the scan chain right behind the nearest register of its clock. Every cell of the base was locked during legalization and repair and set back to placed after. Slew and load (with 20% of each limit in hand), setup and hold were repaired on the touched nets alone, with every other cell and net held by dont_touch, on the global routes and again on the extracted wires if they missed. The router then routed the 114 touched nets and moved some neighbouring wires aside.

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 12)
     - ECO 1
   * - cells added, removed, moved, resized (flow/eco/compare.py on the DEFs)
     - 
     - 51 (8 flops, 32 gates, 11 repair buffers), 0, 0, 0
   * - nets new, rewired, with other wires only
     - 
     - 51, 63, 408
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - setup at SS, hold at SS and FF, the flow's extraction (ps)
     - +3.4, +17.4, +3.3
     - +3.3, +17.4, +3.3
   * - bypass loop against its 940 ps bound, the flow's extraction (ps)
     - +40.4
     - +26.6
   * - bypass loop, sign-off's parasitics at SS (ps)
     - +49.7
     - +35.8
   * - setup and hold in ``func`` and ``shift``, sign-off (worst over SS, TT, FF; ps)
     - +20.8, +0.2
     - +20.7, +0.1
   * - slew, capacitance, sign-off
     - pass
     - pass
   * - ``clk_core`` insertion and skew (scripts/clock_report.tcl)
     - 333.2, 71.5 ps
     - 333.2, 71.5 ps (17,095 registers)
   * - scan chains (flops)
     - 16 (17,180)
     - 16 (17,188)

ECO 1 took 13.9 ps of the bypass loop's 40 ps reserve by sign-off's parasitics (+49.7 to +35.8 ps, ``make eco-loop`` with the SPEF of each sign-off run) and 13.8 ps by the flow's extraction, since the new AND gate sits between the carry and its 31 loads. The loop's worst path now runs from a result register through the lower word's carry chain into an upper result bit (``wbk_value[59]`` of lane 3). The block's own worst setup path is elsewhere and did not move.

It took three builds. The first placed the flops by their logic, far from the registers of their clock leaf, and passed sign-off's slack and electrical checks (setup +20.8 ps, hold +0.1 ps). Placing the flops among the registers of their leaf, which ECO 2 needed (R13), left two data pins at the end of long wires behind an AND3x1, and sign-off read 447 ps and 325 ps of slew at SS there, against the 320 ps limit, although its slack still passed. The repair of timing passes slew by, so the repair on the touched nets now starts with a repair of slew and load.

The routed netlist is proved equal to the patched RTL by ``make eco1-equiv`` (tools/eco_equiv.mk), in 139 s on four threads. The same proof on the routed base netlist ended without an answer after 865 s, with 4,930 registers left without a partner, because the clock tree builder copies clock gates (837 copies) and buffers the clocks. The ECO target therefore folds the routed netlist back to the clocks of synthesis first (``flow/eco/merge_clock_tree.py``), and checks that every copied gate has the same enable logic as its original. With that step the base's routed netlist was proved equal to the base RTL as well, and a copy with one copied gate's enable moved to another net stopped the folding step. A copy of the ECO netlist in which lane 0's ``opr_uint32`` reads lane 1's type decode ended without an answer after the 900 s budget, which the target counts as a failure, as ``make equiv-mutant`` does for the base. The shift simulation passes on the ECO netlist with its own chain record (16 chains, 3,437 shift cycles). With the base's record it failed on the chains that took a new flop, as it must (2 of 16 chains on the first build). The four-state simulation passes.

ECO 1 takes about 3 minutes on four threads: about 60 s for the edit and repair, 35 to 50 s for detailed routing and 31 s for fill and the final views, after the revised synthesis (about 70 s) and 80 s for the netlist comparison.

Not done or not checked: the whole sign-off run (only slack and electrical were run, and the lead runs the rest, ``[frozen]`` among them). The words compare logic by simulation, so an endpoint whose change shows only in rare cases could be missed; the proof is what rules that out, and a new register's readers are always patched. The revised synthesis is not the same from one run to the next (a second run of ``eco1-synth`` on the same RTL gave a netlist with other wire order, from which the edit took 32 gates instead of 31), so the patch can differ by a gate between builds. The base flow changed in commit 9e44e85 (SLVT clock tree, 20 ps tready delay, 5 ps hold margin on extracted wires) after this base was built, so ECO 1 must be built again on the new base, by the same target, and checked again. A first build on run 14's base (commit 0614ed8, stopped at 16:15 during detailed routing, with 157 violations left against the base's 92) shows it will not carry over unchanged. Run 14's layout restructured lane 6's upper adder (cells ``remap*``), so its ``carry_32`` no longer reaches seven upper result bits (``wbk_value[50..63]``). The edit therefore copied those seven cones: 74 new gates instead of 32, and 26 of the restructured base cells removed. Repair on the global routes left setup at -5.3 ps. The edit should also drive anew the layout nets that carry the old carry's logic inside the restructured cells, so that lane 6 costs one AND gate as the other lanes do. Until that is done and checked, ECO 1 on the new base is not ready.
