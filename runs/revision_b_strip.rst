Revision B: what the strip cost
===============================

Both revisions come from the release build of commit a692541 (``make signoff``, ``runs/release_1_0.rst``): the same synthesized netlist, the same flow and settings, except where ``flow/flow.mk`` and ``tools/pnr.mk`` name revision B (its tree without the wire bound and without the moved clock loads, no slew repair on global routes, a higher gate for detailed routing, and setup repair that closes the ends within reach). Setup, hold, wire, power and the verdict are the sign-off command's figures; overflow, route calls and cell counts are the layout tool's; utilization is the own check's.

The tables below were written by ``scripts/strip_cost.py`` (``make strip-cost``, the last step of ``make signoff``) from that build and copied here unchanged. Endpoints are given the clock of the register that owns them; ends without a register clock (ports, macro pins and clock-gate enables) are counted apart.

Setup at ss as WNS (ns) / TNS (ns) / failing ends, by clock, and hold at ff

.. list-table::
   :header-rows: 1

   * - Mode, clock
     - Revision A
     - Revision B
   * - func, clk_map
     - +1.920 / 0.000 / 0
     - -0.137 / -0.137 / 1
   * - func, clk_pix
     - +0.893 / 0.000 / 0
     - -0.146 / -0.146 / 1
   * - func, other ends (ports, macros, clock gates)
     - +0.684 / 0.000 / 0
     - -0.894 / -1.272 / 3
   * - shift, clk_map
     - +2.795 / 0.000 / 0
     - +3.409 / 0.000 / 0
   * - shift, clk_pix
     - +22.131 / 0.000 / 0
     - +21.183 / 0.000 / 0
   * - shift, other ends (ports, macros, clock gates)
     - +4.093 / 0.000 / 0
     - +0.033 / 0.000 / 0
   * - func, hold WNS at ff
     - +0.101
     - +0.080
   * - shift, hold WNS at ff
     - +0.101
     - +0.080

Routing

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Global-route overflow, first route (tracks)
     - 240
     - 1694
   * - Global-route overflow at the gate, after repair
     - 281
     - 1781
   * - Setup WNS at the gate (ns)
     - +0.601
     - -2.456
   * - Detailed-route calls: violations after each
     - 0
     - 0
   * - Detailed-route iterations
     - 11
     - 41
   * - Router violations at sign-off
     - 0
     - 0
   * - Wire length (um)
     - 4,011,470
     - 4,112,288
   * - Vias
     - 674,172
     - 725,748

Overflow of the first global route by region (tracks)

.. list-table::
   :header-rows: 1

   * - Region
     - Revision A
     - Revision B
   * - total
     - 240
     - 1694
   * - column
     - 0
     - 35
   * - channel_N_west
     - 0
     - 56
   * - channel_N_east
     - 0
     - 1
   * - macro_row_0_west
     - 10
     - 62
   * - macro_row_0_east
     - 0
     - 0
   * - channel_A_west
     - 226
     - 950
   * - channel_A_east
     - 0
     - 18
   * - macro_row_1_west
     - 3
     - 152
   * - macro_row_1_east
     - 0
     - 6
   * - channel_B_west
     - 1
     - 299
   * - channel_B_east
     - 0
     - 78
   * - macro_row_2_west
     - 0
     - 4
   * - macro_row_2_east
     - 0
     - 24
   * - channel_S_west
     - 0
     - 9
   * - channel_S_east
     - 0
     - 0

Cells of the final layout by kind

.. list-table::
   :header-rows: 1

   * - Kind
     - Revision A
     - Revision B
   * - logic
     - 50876
     - 48378
   * - buffers
     - 12288
     - 12366
   * - hold buffers
     - 3180
     - 2033
   * - delay cells
     - 71
     - 53
   * - clock tree
     - 2317
     - 2195
   * - diodes
     - 71
     - 95
   * - Standard-cell area (um2)
     - 787,778
     - 755,353
   * - Utilization of the free area (own check, %)
     - 43.01
     - 47.73

Clocks, power and verdict

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - clk_pix mean arrival at ss, func (ns)
     - 6.040
     - 5.864
   * - clk_map mean arrival at ss, func (ns)
     - 5.753
     - 5.495
   * - Clock skew (ns)
     - 1.145
     - 0.760
   * - Power (mW)
     - 125.82
     - 126.37
   * - IR drop (%)
     - 0.036
     - 0.037
   * - Sign-off verdict
     - PASS
     - OPEN

Where the strip cost
--------------------

Revision B gives up 51.995 um of the die's height: 19 rows of the core and 0.31 um of the north margin. The floorplan takes the 19 rows from channels N, A and B by their net counts (``flow/floorplan.tcl``), so channel S and the macro rows are the same in both revisions and the three upper channels are 13.6 to 24.4 um lower. The cells that lived there move into fewer rows: the placement densities of channels N east and A east rose from 0.88 and 0.71 to 0.98 and 0.92 (``runs/revb_route.rst``).

The cost is routing. The first global route of revision B overflows by 1,694 tracks against 240, and 950 of them lie in the west of channel A, where the write buses, read returns and the line-control fan-out cross between the column and the west macros; channel B west adds 299 and the west half of the middle macro row 152. Detailed routing cleared that in one call (41 iterations against 11), with 2.5 % more wire and 7.6 % more vias. The wires that went round the crowded gcells are the cost in timing: revision B misses setup by 0.895 ns on 5 ends in mode func, worst the reset branch into the clock gate of decode lane 1, then the line-control state fan-out, and one end each of clk_pix and clk_map by about 0.14 ns; mode shift is met. 51 pins exceed the 0.5 ns slew limit at ss. The build of commit 1fd7ced, from the same flow, ended at -1.668 ns on 7 ends and 84 slew pins, since revision B's detailed routing does not repeat exactly. One net into two LUT macros (``net6570``, ``din0[5]``) needs a diode at each pin to pass sign-off's antenna check, which the antenna stage places (``runs/revb_antenna.rst``): revision B has 95 diodes against 71. Revision A meets all of these with 0.684 ns of setup in hand.

What the strip did not cost: power (126.37 against 125.82 mW), IR drop (0.037 against 0.036 %), hold (+0.080 against +0.101 ns at ff), and the clock trees, whose insertion delay is about the same (clk_pix 5.86 against 6.04 ns at ss) and whose skew is lower on revision B (0.760 against 1.145 ns by the sign-off command's figure), because its tree has no wire bound. Revision B has fewer hold buffers (2,033 against 3,180) and less standard-cell area (755,353 against 787,778 um2), which follows from its own flow settings (no slew repair on global routes, a tree without the wire bound) as much as from the strip; these runs do not separate the two. Utilization of the free area rises from 43.01 to 47.73 %, under the 48 % that the outline allows.
