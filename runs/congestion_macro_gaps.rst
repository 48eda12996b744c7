Global-route congestion at the west macro gaps
==============================================

Revision A's global route after the tree overflowed by 1,003 tracks, mostly where the vertical gaps between the west macros meet channels A and B, and detailed routing started only because ``ROUTE_MAX_OVERFLOW`` had been raised to 1,200. Revision B overflowed by about 1,700 tracks right after placement. This record finds the nets behind both, fixes the placement of the gaps, and changes revision B's outline to its die-area goal. All runs use the third netlist (sha256 ``1c03c14e...``), the layout tool on 4 threads, and the flow at commit fa1a27f for the "before" columns.

Where and which nets
--------------------

The router's congestion report of revision A after placement puts 413 of its 492 tracks in the 9 gcells across the foot of the gap between banks 3 and 4 (x = 751 to 816 um) and in the gcells of both macro corners beside it, from y = 600 to 690 um. Inside the gap every vertical gcell edge is 1 to 4 tracks over, and the router lays 2 tracks across each macro corner, where the capacity is 0:

.. code-block:: text

   comment: capacity:18 usage:22 congestion:4
   bbox = (759.0000, 614.1000) - (765.9000, 621.0000) on Layer -
   comment: capacity:0 usage:2 congestion:2
   bbox = (814.2000, 662.4000) - (821.1000, 669.3000) on Layer -

Of the 363 nets in those gcells, 234 are driven by repair buffers or inverters, 53 by plain logic, and about 50 belong to the scan chains or the ``scan_en`` tree. Only 6 end on a macro pin (``addr1`` of bank 3, ``csb0`` of bank 4). Followed through their buffers, the largest groups start at registers of the write arbiter (56 nets) and of the decode lanes (about 50), or end at bank 3's write port (``din0``, ``addr0``). Many of them run the full height of the gap, from y = 590 to 1,040 um, with a driver in one channel and the load in the other.

The placement explains why. The write arbiter sits in channel N and the west gaps (mean position 908, 1319 um), the dispatcher at the foot of the column, and lanes 1, 4, 6 and 7 spread over the west channels. Their nets cross the two west macro rows, and outside the column the only paths across are the gaps and the strip at the west core edge. Global placement treated the gaps as ordinary rows and filled them like the channels, so the cells in the gap and their own wires took the tracks that the crossing nets needed at the gap's mouth.

Cause and fix
-------------

The cause is the cell density in the gaps beside the macros, which are the only crossings of a macro row, and not their width or the macro pins. Global placement now holds every gap between neighbouring macros outside the column, and every strip between a macro and the west or east core edge, to ``GAP_MAX_DENSITY`` (20%). The limit is lifted before legalization, like the column limit, so the cells that drive the pins in a gap can still stand beside them. Three forms were tried on revision A:

- A soft blockage over the four gaps, kept through legalization, gave 363 tracks. The pin drivers moved to the gap ends, and the overflow moved to channel A at the foot of banks 1 and 4 next to the column.
- A 20% limit on the four gaps during global placement gave 67 tracks. What remained sat in the strip east of bank 2, where the reader's logic was packed against the die edge (38 tracks), and in channel A next to the column.
- The same limit on the gaps and the edge strips (adopted) gave 3 tracks, all in channel A where the port 1 address pins of banks 1 and 4 face each other near the column (x = 1,421 um).

The earlier trial that held the row gaps to 30% (runs/scan_tree_shift_hold.rst) was judged after the route stage's repair, which was not run here.

Revision B outline
------------------

The die-area goal of revision B is revision A's die area less one tenth of its free area, 3,933,543 um2 at most. At the die width of 2546.56 um that is a cut of 51.99 um. The core still loses 19 rows (51.68 um), and the floorplan now takes the rest from the north margin, rounded up to the 0.005 um grid. The cut is 51.995 um and the north margin is 5.125 um (5.44 um before). The die is 2546.56 x 1544.65 um, or 3,933,531 um2. The west, east and south pins are where revision A has them (``check_floorplan.tcl``: 0 moved), and the north pins move down with the edge. ``make check-utilization`` on the new floorplan reports 47.73% (allowed 43.00 to 48.28%). The floorplan stage also writes ``netlist.sha256``, which holds the same hash for both revisions.

Results
-------

Overflow is taken at the groute stage, on the placed design. Worst setup slack is at the slow corner with ideal clocks and global-route parasitics, from a second global route of the same placement, and the one for revision B before the fix found 1,681 tracks rather than 1,726. "After the tree" is the first global route of the route stage, run on the tree stage's layout of revision A, before the route stage's repair. The runs are the layout folders base_a and b0 (before) and e2a and e2b (after).

.. list-table::
   :header-rows: 1

   * - Figure
     - A before
     - A after
     - B before
     - B after
   * - Overflow after placement (tracks)
     - 492
     - 3
     - 1,726
     - 778
   * - row 1 gap at channel B (x 690 to 870, y 560 to 730 um)
     - 413
     - 0
     - 92
     - 4
   * - west gaps at channel A (x 690 to 870, y 930 to 1,130 um)
     - 64
     - 0
     - 366
     - 33
   * - channel A at the column (x 1,330 to 1,510, y 980 to 1,130 um)
     - 13
     - 3
     - 32
     - 10
   * - east strip at channel A (x 2,430 to 2,547, y 1,020 to 1,180 um)
     - 2
     - 0
     - 0
     - 0
   * - WNS clk_pix / clk_map at global route (ns)
     - -0.101 / +1.376
     - -0.016 / +2.517
     - -0.812 / +1.488
     - -0.276 / +1.583
   * - WNS clk_pix / clk_map at placement (ns)
     - +1.029 / +1.662
     - +1.266 / +2.723
     - +0.330 / +1.697
     - +0.863 / +2.089
   * - Global-route wire length (um)
     - 5,262,670
     - 5,301,362
     - 5,335,008
     - 5,225,893
   * - Standard-cell area after placement (um2)
     - 720,275
     - 728,830
     - 734,945
     - 719,320
   * - Utilization of the free area
     - 43.01%
     - 43.01%
     - 47.73%
     - 47.73%
   * - Die (um)
     - 2546.56 x 1596.64
     - same
     - 2546.56 x 1544.96
     - 2546.56 x 1544.65

After the tree, revision A went from 1,003 to 78 tracks. The row 1 gap went from 681 to 0 and the west gaps at channel A from 215 to 0, and 64 tracks remain in channel A at the column. The global-route WNS of clk_pix went from -1.370 to -1.185 ns and that of clk_map from +0.990 to +1.818 ns. The wire length went from 5,542,454 to 5,722,835 um. The tree stage's own report, on placement parasitics after its repair, moved clk_pix setup from +0.347 to +0.194 ns and fast-corner clk_pix hold from +0.150 to +0.018 ns. It added 955 more clock buffers and inverters, and standard-cell area rose from 756,259 to 770,361 um2.

The maps are per-gcell overflow from the router's congestion report, with the macros in gray and one to four or more tracks of overflow from yellow to dark red: ``doc/congestion_a_before.png`` (base_a), ``doc/congestion_a_after.png`` (e2a), ``doc/congestion_b_before.png`` (b0) and ``doc/congestion_b_after.png`` (e2b).

Revision B after the fix overflows mainly along channel A west between x = 900 and 1,450 um (245 tracks), in channel B west under bank 4 (285) and in the row 1 west gap region (130). Its channels A and B are 64.9 and 73.1 um against 78.5 and 97.5 um in revision A. The router also runs a few nets straight over bank 4 between the two channels, so the region needs more crossing capacity than the gaps give.

Checks seen to fail
-------------------

The floorplan of revision B was run with ``REVB_NORTH_MARGIN_MIN`` = 5.2 um, above the 5.125 um that the cut leaves, and stopped with ``revision B keeps a north margin of 5.125 um, under 5.2 um``. The groute stage failed as it should on every layout with overflow, for example ``global route overflow of 778 tracks is above 0`` on revision B.

Open items
----------

- Revision A keeps 3 tracks of overflow after placement, so its groute stage still fails against ``GROUTE_MAX_OVERFLOW`` = 0. Revision B keeps 778 tracks.
- Channel A at the column is the remaining hot spot of revision A, at its port 1 address pins after placement and more so after the tree. Turning banks 1 and 4 so that these pins leave the mouth of the column was not tried.
- For revision B, a different share of the strip among the channels (channels N and B only) put the column over its 60% density limit, and it was not pursued.
- The tree stage was not run for revision B. Neither revision was routed in detail, so ``ROUTE_MAX_OVERFLOW`` was left at 1,200 and its comment in ``flow/flow.mk`` still describes the old layout.
- The lower hold slack after the tree (+0.018 ns against +0.150 ns) was not followed up.
