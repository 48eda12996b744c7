Revision B: what the strip cost
===============================

Both revisions come from the release build of commit 4a9a433 (``make signoff``, ``runs/release_1_0.rst``): the same synthesized netlist, the same flow and settings, except where ``flow/flow.mk`` and ``tools/pnr.mk`` name revision B (its tree without the wire bound and without the moved clock loads, its reset synchronizer clocked early, no slew repair on global routes, a higher gate for detailed routing, and setup repair on global routes limited to failing paths). Setup, hold, wire, power and the verdict are the sign-off command's figures; overflow, route calls and cell counts are the layout tool's; utilization is the own check's.

The tables below were written by ``scripts/strip_cost.py`` (``make strip-cost``, the last step of ``make signoff``) from that build and copied here unchanged. The table of cell density by region was added to the script after the build and written by it from the same build's final layouts (``flow/report_route_regions.tcl`` run on them unchanged otherwise). Endpoints are given the clock of the register that owns them; ends without a register clock (ports, macro pins and clock-gate enables) are counted apart.

Setup at ss as WNS (ns) / TNS (ns) / failing ends, by clock, and hold at ff

.. list-table::
   :header-rows: 1

   * - Mode, clock
     - Revision A
     - Revision B
   * - func, clk_map
     - +1.920 / 0.000 / 0
     - +0.544 / 0.000 / 0
   * - func, clk_pix
     - +0.893 / 0.000 / 0
     - +0.218 / 0.000 / 0
   * - func, other ends (ports, macros, clock gates)
     - +0.684 / 0.000 / 0
     - +1.136 / 0.000 / 0
   * - shift, clk_map
     - +2.795 / 0.000 / 0
     - +2.320 / 0.000 / 0
   * - shift, clk_pix
     - +22.131 / 0.000 / 0
     - +22.209 / 0.000 / 0
   * - shift, other ends (ports, macros, clock gates)
     - +4.093 / 0.000 / 0
     - +2.991 / 0.000 / 0
   * - func, hold WNS at ff
     - +0.101
     - +0.087
   * - shift, hold WNS at ff
     - +0.101
     - +0.087

Routing

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Global-route overflow, first route (tracks)
     - 240
     - 1645
   * - Global-route overflow at the gate, after repair
     - 281
     - 1843
   * - Setup WNS at the gate (ns)
     - +0.601
     - -0.073
   * - Detailed-route calls: violations after each
     - 0
     - 3, 1, 1
   * - Detailed-route iterations
     - 11
     - 222
   * - Router violations at sign-off
     - 0
     - 0
   * - Wire length (um)
     - 4,011,470
     - 4,098,181
   * - Vias
     - 674,172
     - 730,554

Overflow of the first global route by region (tracks)

.. list-table::
   :header-rows: 1

   * - Region
     - Revision A
     - Revision B
   * - total
     - 240
     - 1645
   * - column
     - 0
     - 30
   * - channel_N_west
     - 0
     - 32
   * - channel_N_east
     - 0
     - 6
   * - macro_row_0_west
     - 10
     - 83
   * - macro_row_0_east
     - 0
     - 0
   * - channel_A_west
     - 226
     - 1009
   * - channel_A_east
     - 0
     - 6
   * - macro_row_1_west
     - 3
     - 150
   * - macro_row_1_east
     - 0
     - 2
   * - channel_B_west
     - 1
     - 243
   * - channel_B_east
     - 0
     - 51
   * - macro_row_2_west
     - 0
     - 0
   * - macro_row_2_east
     - 0
     - 16
   * - channel_S_west
     - 0
     - 17
   * - channel_S_east
     - 0
     - 0

Cell density of the final layout by region (cell area over row area; fill and decap left out)

.. list-table::
   :header-rows: 1

   * - Region
     - Revision A
     - Revision B
   * - column
     - 0.546
     - 0.615
   * - channel_N_west
     - 0.894
     - 0.885
   * - channel_N_east
     - 0.938
     - 0.982
   * - macro_row_0_west
     - 0.230
     - 0.274
   * - macro_row_0_east
     - 0.198
     - 0.339
   * - channel_A_west
     - 0.732
     - 0.853
   * - channel_A_east
     - 0.759
     - 0.943
   * - macro_row_1_west
     - 0.197
     - 0.273
   * - macro_row_1_east
     - 0.214
     - 0.286
   * - channel_B_west
     - 0.792
     - 0.796
   * - channel_B_east
     - 0.859
     - 0.883
   * - macro_row_2_west
     - 0.181
     - 0.234
   * - macro_row_2_east
     - 0.587
     - 0.621
   * - channel_S_west
     - 0.721
     - 0.827
   * - channel_S_east
     - 0.924
     - 0.904

Cells of the final layout by kind

.. list-table::
   :header-rows: 1

   * - Kind
     - Revision A
     - Revision B
   * - logic
     - 50876
     - 48392
   * - buffers
     - 12288
     - 12422
   * - hold buffers
     - 3180
     - 2043
   * - delay cells
     - 71
     - 42
   * - clock tree
     - 2317
     - 2196
   * - diodes
     - 71
     - 79
   * - Standard-cell area (um2)
     - 787,778
     - 757,286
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
     - 5.781
   * - clk_map mean arrival at ss, func (ns)
     - 5.753
     - 5.537
   * - Clock skew (ns)
     - 1.145
     - 2.399
   * - Power (mW)
     - 125.82
     - 126.28
   * - IR drop (%)
     - 0.036
     - 0.037
   * - Sign-off verdict
     - PASS
     - OPEN

Where the strip cost
--------------------

Revision B gives up 51.995 um of the die's height: 19 rows of the core and 0.31 um of the north margin. The floorplan takes the 19 rows from channels N, A and B by their net counts (``flow/floorplan.tcl``), so channel S and the macro rows are the same in both revisions and the three upper channels are 13.6 to 24.4 um lower. The cells that lived there move into fewer rows: the placement densities of channels N east and A east rose from 0.88 and 0.71 to 0.98 and 0.92 (``runs/revb_route.rst``).

The cost is routing. The first global route of revision B overflows by 1,645 tracks against 240, and 1,009 of them lie in the west of channel A, where the write buses, read returns and the line-control fan-out cross between the column and the west macros; channel B west adds 243 and the west half of the middle macro row 150. Detailed routing took three calls and two rip-up rounds to reach 0 violations (222 iterations against 11), with 2.2 % more wire and 8.4 % more vias. The wires that go round the crowded gcells cost timing and slew. Setup is met in both modes once the reset synchronizer is clocked early (``runs/revb_reset_skew.rst``), but with less in hand: +0.218 ns on clk_pix against +0.893 ns, and +0.544 ns on clk_map against +1.920 ns, at ss in mode func. Revision B's slew repair is left to the ECO, since a repair on its detoured global routes cost setup and overflow (run r4). The ECO then leaves 51 pins over the 0.5 ns slew limit at ss and one SRAM output over its load limit, where the layout has no room beside the nets in full rows. The density table shows where: revision B's channels hold their cells at 0.80 to 0.98 of their row area (0.85 and 0.94 in channel A, against 0.73 and 0.76 on revision A), because they are 13.6 to 24.4 um lower while the column, held to 0.60 during global placement, ends at 0.615. Of the 32 nets that sign-off puts over the limit, 20 have no free site for a buffer within 15 um of their path (``runs/revb_slew_patch.rst``). That is the open item of revision B (``signoff/pending``). Revision A meets all of these.

What the strip did not cost: power (126.28 against 125.82 mW), IR drop (0.037 against 0.036 %), hold (+0.087 against +0.101 ns at ff), and the clock trees, whose insertion delay is a little lower on revision B (clk_pix mean 5.78 against 6.04 ns at ss). The sign-off command's skew figure of revision B, 2.399 ns, counts the reset synchronizer, which the flow clocks about 1.8 ns ahead of the other sinks on purpose. Without it the own clock check reads 0.643 ns against revision A's 1.145 ns, because revision B's tree has no wire bound. Revision B has fewer hold buffers (2,043 against 3,180) and less standard-cell area (757,286 against 787,778 um2). That follows from its own flow settings (no slew repair on global routes, a tree without the wire bound) as much as from the strip, and these runs do not separate the two. Utilization of the free area rises from 43.01 to 47.73 %, under the 48 % that the outline allows.
