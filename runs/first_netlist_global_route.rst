First netlist on both outlines
==============================

The first synthesized netlist was taken through floorplan, scan insertion, placement and global route on the outline of revision A, and the next one on the outline of revision B, before the floorplan was fixed. Synthesis was rerun between the two, so revision B saw a netlist with 38,687 cells and 10,740 registers against 38,214 cells and 10,609 registers for revision A. Placement used no density limit in this run.

Floorplan
---------

The floorplan script sized both outlines from the scan netlist of the first synthesis. Scan cells (mostly ``sedfxtp`` for the 8,784 enable flops) brought the standard-cell area to 568,301 um2, against the 430,000 um2 of the estimate, so the core came out larger than planned.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
   * - Die
     - 2545.18 x 1596.64 um
   * - Core
     - 2534.14 x 1585.76 um
   * - Utilization (scan netlist over free area)
     - 43.00 %
   * - Logic column
     - 315.10 um wide
   * - Channels N, A, B, S between macro edges
     - 75.78, 78.50, 97.54, 54.40 um
   * - Revision B strip
     - 54.40 um

Every check of ``flow/check_floorplan.tcl`` passed on revision A. The eight chains held 1,327 and 1,326 flops with one lockup latch, and no macro pin was more than 5.6 um from a row.

Global route
------------

Both outlines overflowed. The per-region report put almost all of revision A's overflow in the gaps between the west macros and in the west channels, while the column stood at 44 % density and the east side was clean.

.. code-block:: text

   layer      resource     demand    usage   overflow
   met1         394647     147497   37.37%       3276
   met2         398425     189607   47.59%       4162
   met3         307731     164462   53.44%       3719
   met4         281983      85896   30.46%       3609
   Total       1382786     587462   42.48%      14766

   region                 congested_gcells   overflow
   macro_row_1_west                   3360       4556
   macro_row_2_west                   5009       7850
   channel_S_west                      422        962

Revision B, on the later netlist, overflowed by 9,068 tracks, spread over the macro rows on both sides and the west channels. Slow-corner setup met on both outlines with ideal clocks (clk_pix +1.49 ns on A and +0.14 ns on B).

Cause and action
----------------

The placer filled the 43 um gaps between the west macros to 63 to 66 % while the column held 44 %. The vertical routes between the channels all pass through those gaps, and the macros block met1 to met4 over the rest of the west block. The channel heights and macro orientations were kept, and density limits for global placement were tried next (see ``column_density_cap.rst``).

Not checked
-----------

Detailed routing, the clock tree, hold after the tree and IR drop were not run. The revision B figures come from a different netlist than those of revision A.
