Density limits for global placement
===================================

The plan holds the logic column to at most 60 % density and lets the rest spread into the channels beside it. Placement now enforces that limit during global placement with a partial blockage over the column (``COLUMN_MAX_DENSITY``), and ``flow/report_regions.tcl`` fails a placement whose column ends above it. This record gives the trials that led to that setting.

Trials
------

On the second netlist (38,687 cells), limits of 60 % in the column and 40 % in the gaps beside the macros cut revision A's overflow from 14,766 to 5,409 tracks, and the west gaps became clean. The overflow then gathered under bank 6, where its write port faces channel S next to the foot of the column.

The third netlist (38,370 cells, 10,609 registers) was placed with each setting on both outlines, with the revision B strip rounded up to 54.40 um. Timing is the slow-corner setup slack of clk_pix with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Setting
     - Overflow A
     - Overflow B
     - Column density A / B
     - clk_pix WNS A / B (ns)
   * - no limit
     - 5
     - 1,168
     - 0.604 / 0.681
     - +1.32 / +1.56
   * - column 60 % (adopted)
     - 98
     - 1,953
     - 0.461 / 0.531
     - +1.01 / +0.76
   * - column 60 %, gaps 40 %
     - 76
     - 5,475
     - 0.517 / 0.586
     - +0.94 / +0.73
   * - column 60 %, placement not timing-driven
     - 2
     - 2,034
     - 0.471 / 0.534
     - +0.83 / -0.24

Without a limit the column exceeds 60 % on both outlines, which the region check rejects. The gap limit, which had helped on the second netlist, quadrupled the overflow of revision B here. Placement without timing weights left revision B 0.24 ns short. The column limit alone was therefore adopted, with timing-driven placement kept.

Note that single runs rank these settings poorly. The overflow of revision B moved between 623 and 5,475 tracks for small changes of the placement (a column limit of 70 % given to the placer, for instance, gave 623 with the column at 57 %), so each figure above is one sample.

Result
------

With the revision B strip rounded to the nearest row (51.68 um, utilization 47.73 %), the adopted flow gives these figures on the third netlist.

.. code-block:: text

   revision A
   layer      resource     demand    usage   overflow
   met1         392545     143301   36.51%         31
   met2         396386     170018   42.89%         31
   met3         306898     161860   52.74%         28
   met4         280277      72707   25.94%          8
   Total       1376106     547886   39.81%         98

   revision B
   met1         350846     147571   42.06%       1035
   met2         354154     182510   51.53%        189
   met3         279442     157429   56.34%       1156
   met4         250245      84438   33.74%        276
   Total       1234687     571948   46.32%       2656

Revision B still overflows in the west channels A and B and in the gaps of the two upper west rows (channel_B_west 924, channel_A_west 389, macro_row_1_west 584). Its channels are 62, 65, 73 and 54 um, against 76, 79, 98 and 54 um in revision A, and its free area holds 48 % of scan cells, to which repair adds 29 % of area.

Not checked
-----------

Detailed routing, the clock tree and hold after the tree were not run, so the global-route overflow of revision A (98 tracks) is not known to route clean. Revision B's overflow is open.
