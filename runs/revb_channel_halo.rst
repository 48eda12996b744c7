Revision B: channel rows from the macro halos
=============================================

Revision B's sign-off stays open on its electrical group alone (``signoff/pending``): the slew misses sit in channels that end 0.85 to 0.98 full, where no cell can be added or grown (``runs/revb_slew_patch.rst``). That record closed on room in the channels having to come from the floorplan or placement. This record gives the seventh attempt, a floorplan change: the 10 um halos on the macro tops and bottoms that face revision B's channels were dropped, so that their rows hold cells. Both runs started from the release build of 4a9a433 (its synthesized netlist and revision A's floorplan), ran revision B from its floorplan to the gate of detailed routing at the flow's 6 threads, in ``/var/cache`` experiment folders, with the flow of 0f4461b and the change below. Neither was kept, and the change is not in the flow.

Change
------

The floorplan puts a ``MACRO_HALO`` (10 um) placement blockage on every pinless stretch of a macro side and cuts the rows under it; every macro also keeps one clear row above and below it and three sites beside it. The trial gave the floorplan's halo plan a second depth for the north and south sides of revision B's macros and set it to 0, so those sides kept only the clear row. Revision A's halos, and so its outline and the free area from which revision B's strip is taken, did not change.

.. code-block:: text

   release build   macro area 2601589 um2, halo area 95168 um2, free area 1192933 um2, utilization 47.73 %
   h1, h2          macro area 2601589 um2, halo area 55414 um2, free area 1232688 um2, utilization 46.19 %

Of the 39,754 um2 of halo on north and south sides, 25,951 um2 came back as row area in the channels (494,107 to 520,058 um2, 5.3 % more); the rest lay over clear rows that stay cut.

Runs
----

- h1: the change alone.
- h2: the change with the column held to 63 % during global placement (``COLUMN_MAX_DENSITY``, 60 % in the flow), so that the column takes part of what the new rows free.

Placement densities (cell area over row area, the place stage's ``regions.rpt``):

.. list-table::
   :header-rows: 1

   * - Region
     - Release build
     - h1
     - h2
   * - column
     - 0.596
     - 0.584
     - 0.607
   * - channel_N_west
     - 0.834
     - 0.849
     - 0.807
   * - channel_N_east
     - 0.980
     - 0.973
     - 0.842
   * - channel_A_west
     - 0.782
     - 0.763
     - 0.763
   * - channel_A_east
     - 0.921
     - 0.776
     - 0.774
   * - channel_B_west
     - 0.757
     - 0.688
     - 0.697
   * - channel_B_east
     - 0.858
     - 0.889
     - 0.827
   * - channel_S_west
     - 0.802
     - 0.752
     - 0.793
   * - channel_S_east
     - 0.893
     - 0.872
     - 0.948

The placer used the new rows: h1 took channels A east and B west 7 to 15 points lower, h2 also the north channels. Setup after placement stayed met (clk_pix +0.545 and +0.674 ns against +0.777 ns). The route stage's global route after the tree then refused both:

.. code-block:: text

   release build  global route: overflow 1843, setup WNS -0.073 ns, hold WNS 0.066 ns
   h1             global route: overflow 8803, setup WNS -0.270 ns, hold WNS 0.051 ns
   h2             global route: overflow 5007, setup WNS -1.011 ns, hold WNS 0.043 ns
   h1             [WARNING GRT-9012] ... up to 250% near (1462.8, 69.0) um
   h2             [WARNING GRT-9012] ... up to 353% near (1821.6, 966.0) um

Where the overflow went
-----------------------

The router's congestion report after the route stage's repair (``congestion_repaired.rpt``), each congested gcell edge by where its centre lies: over a macro, within 10 um of a macro's top or bottom edge (the rows that the halos held), or elsewhere.

.. list-table::
   :header-rows: 1

   * - Overflow (tracks)
     - Release build
     - h1
     - h2
   * - total
     - 1,843
     - 8,803
     - 5,007
   * - over a macro
     - 241
     - 5,431
     - 2,242
   * - within 10 um of a macro's top or bottom
     - 541
     - 999
     - 791
   * - elsewhere
     - 1,061
     - 2,373
     - 1,974

By region, the overflow of channel A west fell (1,142 to 800 and 172) where the new rows took cells, but that of the macro rows rose from 257 to 5,488 (h1) and 2,262 (h2), and channels B west and S west rose from 252 to 1,899 and 1,733.

Cause
-----

The gcells are 6.9 um. A 10 um halo keeps cell pins out of the gcells that a macro edge cuts, whose horizontal tracks the macro partly blocks. With the halo gone, the cells along each macro top and bottom put their pins and short wires into those gcells and into the edge rows of the channel, and the channel's horizontal tracks, already carrying the write buses and read returns, ran out. The router then laid the displaced wires across the macros, whose obstructions cover all four signal layers, so that no detailed route can follow them: of h1's 5,431 tracks over a macro, 3,517 lie in gcells 20 um or more inside one (none in the release build, whose 241 lie within 20 um of an edge). So revision B's channels are bound by routing as well as by row area: the rows that the halos hold cannot be given to cells, and a channel with more cells congests before its slew misses can be mended.

The same holds for the other sources of room. In the release build's placement the channels hold 411,000 um2 of cells in 494,000 um2 of rows, the column 278,000 um2 (0.596, held to 0.60; at 0.66 its own routing refused the gate, p4 of ``runs/revb_slew_patch.rst``), and the macro rows' gaps 54,000 um2 in 191,000 um2 of rows, held to 0.20 so that the nets crossing a macro row find tracks (``runs/congestion_macro_gaps.rst``). Within the outline that revision B's die-area goal allows and on four routing layers (the requirements keep met5 for the top's straps), each of the three regions that could take the channels' cells is held by its own routing.

Result
------

Not kept. The attempt is listed in the pending row of revision B's electrical group, with the six before it.
