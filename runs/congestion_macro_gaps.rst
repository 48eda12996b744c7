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

Revision B after the tree
-------------------------

With the new clock tree, revision B's route stage still stops before detailed routing. The runs below start from commit 5438c77 with the clock-tree stage of the working tree (``flow/cts.tcl`` and ``flow/clock_tree.tcl``), and each has its own layout folder. The baseline is base_b. It has 469 tracks of overflow after placement and 1,383 at the first global route of the route stage, and its route stage was stopped before the gate line. The clock-tree stage changed again while these runs were made. A later tree run of base_b gave 9,372 tracks at the first global route, so after-tree figures are compared here only between base_b and cut_b, whose trees were built minutes apart.

Which nets
~~~~~~~~~~

The router's congestion report of base_b after the tree puts 602 tracks in channel A west and 259 in channel B west, out of 1,383. The nets in the congested gcells were followed through the logic on either side to the nearest registers, macros and ports. Each net below is counted once for every congested gcell it crosses.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets, from and to
     - Count
   * - A west
     - write arbiter, among its own registers
     - 512
   * - A west
     - read returns of banks 3, 0 and 1 to the reader in the column
     - 494, 466, 134
   * - A west
     - port 1 read data of banks 4 and 1 into their port registers
     - 250, 247
   * - A west
     - decode lane 1, within the lane
     - 389
   * - A west
     - write buses of the arbiter to the banks
     - 310
   * - A west
     - clock nets
     - 270
   * - B west
     - write buses of the arbiter to banks 3 to 6
     - 840
   * - B west
     - pixel input ports to the receiver
     - 439
   * - B west
     - interpolation lanes 0 and 1, within each lane
     - 447
   * - B west
     - line control and reader
     - 287

The same nets fill the two channels in revision A. What differs is the room for them. The logic column of revision B ends placement at 0.596 density against its limit of 0.60 (0.522 in revision A), so the cells that do not fit stand in the channels. Channel A west holds cells at 0.78 of its row area (0.65 in revision A) and channel B west at 0.76 (0.71), while both channels are 13.6 and 24.4 um lower. Interpolation lane 0 shows the spill. Revision A places 105 of its 165 cells in the column, and base_b places 87 of them in channel B west beside its LUT.

Cause
~~~~~

The cut of revision B falls on the two channels that carry the long nets of the west rows. Channel A carries the read data of banks 0, 1, 3 and 4 to the reader in the column, and channel B carries the write buses from the arbiter to banks 3 to 6. Channel B also takes the largest share of the cut, because the cut follows the count of nets on the macro sides, which leaves out these long nets. At the same time the column is full, so the bodies of the decode lanes, the write arbiter and interpolation lane 0 are placed in these channels too. The tracks left over after the cells' own wiring are too few for the long nets in channels A and B west.

Trials
~~~~~~

Each trial was a single placement. As ``runs/column_density_cap.rst`` notes, small changes move revision B's overflow by thousands of tracks, so each figure is one sample. The share of the cut is given for channels N, A, B and S. The net-count share of the baseline is 0.27, 0.27, 0.45 and 0.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Column density
     - Overflow after placement
     - First global route after the tree
   * - base_b
     - none
     - 0.596
     - 469
     - 1,383
   * - cut_b
     - share 0.55, 0.15, 0.30, 0 (channels 48.6, 70.3, 81.2, 54.4 um)
     - 0.595
     - 883
     - 1,178
   * - cut_s_b
     - share 0.35, 0.15, 0.35, 0.15
     - 0.589
     - 3,567
     - 9,206 (other tree version)
   * - gap_b
     - gaps held to 30% instead of 20%
     - 0.581
     - 770
     - 7,117 (other tree version)
   * - column_b
     - column held to 58% in global placement
     - 0.582
     - 6,984
     - not run
   * - turn_b
     - banks 3 to 5 turned MX (write pins to channel A, read data to channel B), column 58%
     - 0.536
     - 23,947
     - not run

Seven more trials stopped at the placement's column check (``logic column density 0.609 is above 0.60`` and similar):

- the shares 0.45, 0.10, 0.30, 0.15 and 0.40, 0.20, 0.40, 0 and 0.45, 0.20, 0.35, 0 (column at 0.604 to 0.609);
- a 65% limit on channels A and B west during global placement, alone and with the share of cut_b (0.622 and 0.624);
- banks 3 to 5 turned MX, alone and with the share of cut_b (0.610 and 0.608).

Two trials of the placer's own options gave nothing new. Global placement with ``-routability_driven`` gave exactly the baseline, because the placer already inflated cells for routability, as its log shows (``New target density: 0.9900``). A routing target of 0.85 gave 910 tracks, and 2,240 tracks with a steeper inflation.

cut_b is the only trial that helped after the tree. Channel A west went from 602 to 146 tracks, but the overflow moved to channel B west (259 to 579) and channel N west (29 to 168). Decode lane 1 moved from channel A west (365 cells) to channel B west (379), and the write arbiter from channel N west (402) to channel A west (338). The route stage of cut_b then reached its gate with this line:

.. code-block:: text

   global route: overflow 46762, setup WNS -4.208 ns, hold WNS 0.103 ns

Most of that came from the second repair round, which resized 17,754 cells and left 9,491 tracks at the west edge of row 1 (x 0 to 200 um, y 800 to 1,000 um). The first global route had 1,178 tracks, and this report line is typical of channel B west at the foot of the gap between banks 3 and 4:

.. code-block:: text

   comment: capacity:19 usage:24 congestion:5
   bbox = (745.2000, 579.6000) - (752.1000, 586.5000) on Layer -

Turning banks 3 to 5 made the router run wires across the west macros of rows 1 and 2, where there are no free tracks, and was dropped. The lower column limit of column_b put most of its overflow in wires across LUT 2, and limits on the west channels pushed the column over its check.

Result
~~~~~~

None of the changes was adopted, and the floorplan and placement of revision B are those of base_b. Revision B does not pass its route gate, and detailed routing was not reached. The maps are ``doc/congestion_b_before.png`` and ``doc/congestion_b_after.png``, as above. The after-tree maps of base_b and cut_b were only looked at and are not kept.

The total channel height of revision B is fixed by its die-area goal, so moving height between channels moves the overflow with it. A fix must take long nets out of channels A and B west or cells out of the west channels. The candidates are these:

- placing the decode lane bodies and the write arbiter on purpose, with the arbiter in the column between channels A and B, so that its buses reach every bank row through the column;
- keeping interpolation lane 0 in the column, which needs room there.

The read returns of banks 0 and 3 stay in channel A in any case.

Revision B: the write arbiter in the column
-------------------------------------------

These runs tried the first candidate above, with the flow at commit 7737e42 and the clock-tree stage of the working tree. Each has its own layout folder, and the pin reference is a fresh floorplan of revision A (layout a). The baseline b0 is the committed flow. Its route stage, on the newest tree, printed ``global route overflow 1704`` at its first global route, with 934 of those tracks in channel A west and 305 in channel B west. Its gate line is given under "Result" below.

Regions
~~~~~~~

A module's cells were taken as its registers, which keep their hierarchical names after synthesis, and the gates that feed them back to the next register, macro or port. This gives 1,750 cells and 35,324 um2 for the write arbiter and 3,779 cells and 64,375 um2 for the reader. Each decode lane has about 41,400 um2, of which 25,600 um2 are registers. Each module became a group with a region spanning the width of the column. The groups were removed before legalization, together with the density limits, so that the tree and the repair buffers, which join no group, were not affected.

The placer keeps every other cell out of a region, so any room to spare there is room taken from the rest of the design. In f1 the arbiter had the column across the whole of row 1 (y = 579 to 996 um) and filled it to only 29%. The column fell to 0.548 and channel A west rose to 0.857. The later regions were sized for 75% to 90% of the column limit, and from f5 on the column limit was lifted inside them.

Results
~~~~~~~

Overflow after placement is that of the groute stage. "After the tree" is a global route of the tree stage's layout with the route stage's settings, before any repair, and the WNS is that of clk_pix at the slow corner on its parasitics. b0 and g2 were measured on the newest tree stage. f3 was measured on the tree stage as it stood when these runs began, which gave b0 1,544 tracks and -0.867 ns.

.. list-table::
   :header-rows: 1

   * - Layout
     - Regions
     - Column density
     - Density of channels A / B west
     - Overflow after placement
     - Overflow after the tree
     - WNS clk_pix after the tree (ns)
   * - b0
     - none
     - 0.596
     - 0.782 / 0.757
     - 469
     - 1,704
     - -1.791
   * - f1
     - arbiter, whole column across row 1
     - 0.548
     - 0.857 / 0.806
     - 12,400
     - not run
     - not run
   * - f3
     - arbiter, y 661 to 911 um, sized for 75% of the column limit, which also held inside
     - 0.599
     - 0.766 / 0.761
     - 9,757
     - 11,485
     - -2.226
   * - g2
     - arbiter, y 677 to 898 um, at 85% of the limit, no column limit inside
     - 0.598
     - 0.739 / 0.788
     - 9,295
     - 11,177
     - -2.667
   * - f4
     - reader centred on channel A (y 800 to 1,254 um) and arbiter below it, as f3
     - 0.567
     - 0.856 / 0.908
     - 36,849
     - not run
     - not run
   * - f6
     - reader (y 838 to 1,216 um) and arbiter (631 to 838 um) at 90%, no column limit inside
     - 0.599
     - 0.892 / 0.860
     - 35,021
     - stopped
     - stopped
   * - g9
     - arbiter moved into its region (90%) after a first placement, column held to 55% outside it, chains stitched after the move, then incremental placement
     - 0.571
     - 0.833 / 0.835
     - 35,148
     - stopped
     - stopped
   * - g10
     - g2, and each interpolation lane in channel B west above its own LUT
     - 0.572
     - 0.885 / 0.947
     - 85,248
     - stopped
     - stopped

Four more trials stopped at the placement's column check, with ``logic column density 0.606 is above 0.60`` and similar lines:

- f2, the arbiter alone at 85% of the limit, with the column limit still applied inside its region (0.606).
- f5, the reader and the arbiter at the full column limit (0.609).
- g1, the reader, the arbiter and the dispatcher in the column, and the receiver at the west ends of channels B and S (0.621).
- g5, as g9 but with the column held to 60% outside the region and the chains stitched before the move (0.613).

In g8, which held the column to 55% outside the region but stitched the chains before the move, the arbiter's chain links ran back across the macro rows to their old neighbours (50,873 tracks after placement). g9 therefore stitches after the move.

What the regions did
~~~~~~~~~~~~~~~~~~~~

The arbiter's region did what was intended. In g2 every arbiter register stands in the column, and channel A west falls from 934 to 396 tracks after the tree. The arbiter's 35,000 um2 displace as much logic from the full column, though, and the placer moved whole modules rather than the edge of the column. In f3 and g2 the reader left the column for channels N and A west (mean x 521 to 750 um), and the interpolation lanes followed it towards the west core edge (mean x 69 to 770 um). Their nets to the LUTs and the reader then cross the LUT row, which overflows by 6,381 tracks after the tree in g2, with 1,433 more in row 1 west and 1,437 in channel S west. The decode lanes, by contrast, moved into the column and the east channels by themselves.

Holding the reader in the column as well (f4, f6) moved the decode lanes, the dispatcher and the receiver instead. The receiver went to channel N west, far from the pixel input pins, and the dispatcher to channel A west, and most of the overflow lay on wires over the macros of rows 0 and 1. Regions for the dispatcher and the receiver too (g1) put the column over its limit, with every channel at 0.82 to 0.92. Regions for the interpolation lanes in channel B west (g10) filled that channel to 0.947.

Regions for the decode lanes in the channels were not tried. The lanes take 331,000 um2 together, nearly half the cell area, and in b0 the east channels already hold cells at 0.86 to 0.98 of their row area. A lane moved east therefore pushes out as much logic as it brings. The arbiter runs also raised the cell area after placement (723,530 um2 in g2 and up to 758,616 um2, against 722,051 um2 in b0), because the displaced modules have longer nets.

Revision B lacks room rather than a better spot for one module. The column holds 279,000 um2 at its limit and is full in b0, and the channels are at 0.76 to 0.98. A module placed in the column on purpose pushes out an equal area, and the placer then moves whichever module is cheapest by wire length, which in every trial here was one whose nets then cross a macro row. A fix with regions would have to place nearly every module on purpose, or revision B would need more room in the column than its limit allows.

Routing layers
~~~~~~~~~~~~~~

A global route of b0's tree layout with met5 open to signals gave 55 tracks of overflow (met1 12, met3 22, met4 20, met5 1) against 1,704 on met1 to met4, and clk_pix at -1.505 ns against -1.791 ns. It was a single global route, without repair or detailed routing. Note that the plan reserves met5 for the top's supply straps, and the floorplan check, the abstract and the integration notes all hold signals to met1 to met4, so this needs the top's agreement and was not adopted.

Result
~~~~~~

Nothing was adopted, and the floorplan and placement of revision B stay those of b0. The route stage of b0 printed this gate line:

.. code-block:: text

   global route: overflow 7945, setup WNS -6.365 ns, hold WNS 0.104 ns

As on cut_b, the repair rounds on the global routes raise the overflow well above that of the first global route (1,704 tracks), and the setup WNS ends far below the -1.791 ns of clk_pix before repair. Revision B still does not pass its route gate, and detailed routing was not reached. Revision A is unchanged, so its results stand, and ``doc/congestion_b_after.png`` still shows e2b.

Checks seen to fail
-------------------

The floorplan of revision B was run with ``REVB_NORTH_MARGIN_MIN`` = 5.2 um, above the 5.125 um that the cut leaves, and stopped with ``revision B keeps a north margin of 5.125 um, under 5.2 um``. The groute stage failed as it should on every layout with overflow, for example ``global route overflow of 778 tracks is above 0`` on revision B.

The placement's column check stopped four of the region trials on revision B (f2, f5, g1 and g5), for example with ``logic column density 0.621 is above 0.60`` on g1.

Open items
----------

- Revision A keeps 3 tracks of overflow after placement, so its groute stage still fails against ``GROUTE_MAX_OVERFLOW`` = 0. Revision B keeps 469 tracks (b0).
- Channel A at the column is the remaining hot spot of revision A, at its port 1 address pins after placement and more so after the tree. Turning banks 1 and 4 so that these pins leave the mouth of the column was not tried.
- For revision B, other shares of the strip among the channels were tried after the tree (see "Trials"). Two of them put the column over its 60% density limit.
- Revision B still fails its route gate after the tree. The causes and trials are given under "Revision B after the tree" and "Revision B: the write arbiter in the column".
- Regions for the decode lanes were not tried, and no region was tried on revision A.
- On revision B the route stage's repair rounds turn 1,704 tracks and -1.791 ns into 7,945 tracks and -6.365 ns (b0). Why the repair loses so much setup there was not looked into.
- Opening met5 to signals cleared almost all of b0's overflow after the tree in one global route. It would change the block's interface, which the top must agree to.
- Revision A was not routed in detail here, so ``ROUTE_MAX_OVERFLOW`` was left at 1,200 and its comment in ``flow/flow.mk`` still describes the old layout.
- The lower hold slack after the tree (+0.018 ns against +0.150 ns) was not followed up.
