Revision B: what the strip cost
===============================

Both revisions come from the build of commit 5cf0b22 (a fresh clone with ``build/`` empty, signed off at 5192a2a, ``README.rst``): the same synthesized netlist, the same flow and settings, except where ``flow/flow.mk`` and ``tools/pnr.mk`` name revision B (its placement started from revision A's, gaps and three stretches of channel held to their own densities, its tree without the wire bound and without the moved clock loads, its reset synchronizer clocked early, no slew repair on global routes, a higher gate for detailed routing, and setup repair on global routes limited to failing paths). Revision A's routed and ECO layouts are those of the build of cf07851, and its trim stage kept two rounds. Revision B's ECO patch was dropped, and its trim stage kept one round (``runs/trim_stage.rst``). Setup, hold, wire, power and the verdict are the sign-off command's figures; overflow, route calls and cell counts are the layout tool's; utilization is the own check's.

The tables below were written by ``scripts/strip_cost.py`` (``make strip-cost``, the last step of ``make signoff``) from that build and copied here unchanged. Endpoints are given the clock of the register that owns them; ends without a register clock (ports, macro pins and clock-gate enables) are counted apart.

Setup at ss as WNS (ns) / TNS (ns) / failing ends, by clock, and hold at ff

.. list-table::
   :header-rows: 1

   * - Mode, clock
     - Revision A
     - Revision B
   * - func, clk_map
     - +1.577 / 0.000 / 0
     - +0.325 / 0.000 / 0
   * - func, clk_pix
     - +0.121 / 0.000 / 0
     - +0.386 / 0.000 / 0
   * - func, other ends (ports, macros, clock gates)
     - +1.373 / 0.000 / 0
     - +0.973 / 0.000 / 0
   * - shift, clk_map
     - +2.352 / 0.000 / 0
     - +2.734 / 0.000 / 0
   * - shift, clk_pix
     - +4.927 / 0.000 / 0
     - +5.892 / 0.000 / 0
   * - shift, other ends (ports, macros, clock gates)
     - +4.663 / 0.000 / 0
     - +4.623 / 0.000 / 0
   * - func, hold WNS at ff
     - +0.074
     - +0.067
   * - shift, hold WNS at ff
     - +0.074
     - +0.067

Routing

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Global-route overflow, first route (tracks)
     - 231
     - 798
   * - Global-route overflow at the gate, after repair
     - 286
     - 1080
   * - Setup WNS at the gate (ns)
     - -0.361
     - -0.064
   * - Detailed-route calls: violations after each
     - 0
     - 0
   * - Detailed-route iterations
     - 10
     - 25
   * - Router violations at sign-off
     - 0
     - 0
   * - Wire length (um)
     - 4,231,628
     - 4,049,843
   * - Vias
     - 679,473
     - 694,102

Overflow of the first global route by region (tracks)

.. list-table::
   :header-rows: 1

   * - Region
     - Revision A
     - Revision B
   * - total
     - 231
     - 798
   * - column
     - 0
     - 10
   * - channel_N_west
     - 0
     - 114
   * - channel_N_east
     - 0
     - 7
   * - macro_row_0_west
     - 6
     - 18
   * - macro_row_0_east
     - 0
     - 0
   * - channel_A_west
     - 221
     - 365
   * - channel_A_east
     - 0
     - 0
   * - macro_row_1_west
     - 4
     - 195
   * - macro_row_1_east
     - 0
     - 0
   * - channel_B_west
     - 0
     - 61
   * - channel_B_east
     - 0
     - 10
   * - macro_row_2_west
     - 0
     - 13
   * - macro_row_2_east
     - 0
     - 1
   * - channel_S_west
     - 0
     - 4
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
     - 0.560
     - 0.578
   * - channel_N_west
     - 0.816
     - 0.904
   * - channel_N_east
     - 0.969
     - 0.976
   * - macro_row_0_west
     - 0.240
     - 0.562
   * - macro_row_0_east
     - 0.353
     - 0.611
   * - channel_A_west
     - 0.698
     - 0.705
   * - channel_A_east
     - 0.904
     - 0.952
   * - macro_row_1_west
     - 0.231
     - 0.539
   * - macro_row_1_east
     - 0.254
     - 0.575
   * - channel_B_west
     - 0.793
     - 0.760
   * - channel_B_east
     - 0.859
     - 0.896
   * - macro_row_2_west
     - 0.236
     - 0.495
   * - macro_row_2_east
     - 0.553
     - 0.758
   * - channel_S_west
     - 0.741
     - 0.726
   * - channel_S_east
     - 0.734
     - 0.879

Cells of the final layout by kind

.. list-table::
   :header-rows: 1

   * - Kind
     - Revision A
     - Revision B
   * - logic
     - 49674
     - 49819
   * - buffers
     - 13416
     - 11630
   * - hold buffers
     - 3775
     - 2818
   * - delay cells
     - 55
     - 48
   * - clock tree
     - 2589
     - 2705
   * - diodes
     - 82
     - 96
   * - Standard-cell area (um2)
     - 792,658
     - 767,002
   * - Utilization of the free area (own check, %)
     - 43.05
     - 47.78

Clocks, power and verdict

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - clk_pix mean arrival at ss, func (ns)
     - 5.559
     - 5.633
   * - clk_map mean arrival at ss, func (ns)
     - 5.395
     - 5.605
   * - Clock skew (ns)
     - 1.090
     - 2.293
   * - Power (mW)
     - 128.72
     - 129.72
   * - IR drop (%)
     - 0.036
     - 0.037
   * - Sign-off verdict
     - PASS
     - OPEN

Revision B gives up 51.995 um of the die's height: 19 rows of the core and 0.31 um of the north margin. The floorplan takes the 19 rows from channels N, A and B by their net counts (``flow/floorplan.tcl``), so channel S and the macro rows are the same in both revisions and the three upper channels are 13.6 to 24.4 um lower.

The cost is routing room. Revision B's placement keeps revision A's arrangement of the cells, and the cells of the lower channels go into the gaps beside the macros: the macro rows' density rose from 0.23 to 0.55 on revision A to 0.50 to 0.76 on revision B, while most channels stay within a few points of revision A's; channel N west is at 0.90 against 0.82 and channel S east at 0.88 against 0.73. The first global route overflows by 798 tracks against 231, most in channel A west (365), the west half of the middle macro row (195) and channel N west (114), and by 1,080 at the gate against 286. Detailed routing reached 0 violations in one call on both, in 25 iterations against 10, with 4.3 % less wire and 2.0 % more vias. The slew that its detours cost is the open item of revision B: 20 pins over 0.5 ns at ss and 1 at tt (``signoff/pending``), most on long nets of clock tree nodes, against none on revision A. Its ECO, whose patch routed clean, left more violations than it found in the crowded channels and was dropped; its trim stage brought its SRAM outputs and register clock pins within their limits, and its round of repeaters on the clock tree nodes cost hold and was not kept (``runs/trim_stage.rst``).

What the strip did not cost here: setup, which is met with +0.325 ns in hand against +0.121 ns on revision A at ss in mode func (clk_pix +0.386 against +0.121 ns, clk_map +0.325 against +1.577 ns); hold (+0.067 against +0.074 ns at ff); power (129.72 against 128.72 mW); and IR drop (0.037 against 0.036 %). The sign-off command's skew figure of revision B, 2.293 ns, counts the reset synchronizer, which the flow clocks about 2 ns ahead of the other sinks on purpose; the own clock check, which leaves it out, reads 0.880 ns against revision A's 1.090 ns, because revision B's tree has no wire bound. Revision B has fewer buffers (11,630 against 13,416) and hold buffers (2,818 against 3,775), and less standard-cell area (767,002 against 792,658 um2). That follows from its own flow settings (no slew repair on global routes, a tree without the wire bound, a dropped ECO patch) as much as from the strip, and this build does not separate the two. Utilization of the free area rises from 43.05 to 47.78 %, under the 48 % that the outline allows.
