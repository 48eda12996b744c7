Placement of the mended netlist
===============================

The mends of commits 049a69a and 3cadd85 (line control, the receiver's clk_map reset synchronizer and the dispatcher's word take) change a few hundred cells, and synthesis gives netlist 4: 38,646 cells and 10,610 registers, against 38,370 and 10,609 for netlist 3 of bee11f8. The flow of bee11f8 placed netlist 3 with 17 tracks of global-route overflow on revision A and 469 on revision B. It placed netlist 4 with 2,283 and 3,891. This record gives the trials that followed, all in experiment folders outside the repository, from the synthesis and floorplan of the build of aec5bd2, judged by ``make groute`` (the placed layout's global route, before the clock tree) unless a row says otherwise.

What moves the overflow
-----------------------

The placement does not depend on the thread count: netlist 3 gave 17 tracks on 4 and on 6 threads, and the first netlist of 049a69a gave 5,172 on 6 and on 8 threads, with the same wire length. It depends on the netlist in a way that no single mend explains.

.. list-table::
   :header-rows: 1

   * - Netlist (revision A, seed 1)
     - Wire length after the first and second global placement (m)
     - Overflow (tracks)
   * - bee11f8 (netlist 3)
     - 2.672, 3.240
     - 17
   * - bee11f8 with the dispatcher of 049a69a
     - 2.715, 3.269
     - 789
   * - bee11f8 with line control and receiver of 049a69a
     - 3.136, 3.499
     - 4,986
   * - 049a69a
     - 3.026, 3.573
     - 5,172
   * - 3cadd85 (netlist 4)
     - 2.755, 3.542
     - 2,283

The congestion maps put the overflow in a different place each time: on netlist 4 under the LUT row in channel S west, where the dispatcher's bit buffer and shifters were placed (nets such as ``net33979``, from an ``inv_8`` at x = 1,365 um to gates at x = 1,024 and 1,500 um, y under 60 um); on the netlist of 049a69a at the junctions of channels A and B with the logic column and over the west macro rows. The decode lanes spread over the whole die in every draw, with a standard deviation of 340 to 760 um in x for a lane's registers, in the good draws as in the bad ones.

Seeds of global placement
-------------------------

``global_placement -random_seed`` draws the placement anew. Netlist 4, flow of 3cadd85 with the seed set in both global placements:

.. list-table::
   :header-rows: 1

   * - Seed
     - Revision A
     - Revision B
   * - 1
     - 2,283
     - 3,891
   * - 2
     - 2,529
     - column 0.603, refused
   * - 3
     - 15,661
     - column 0.612, refused
   * - 4
     - 1
     - column 0.603, refused
   * - 5
     - not run
     - column 0.609, refused
   * - 6
     - not run
     - 4,483
   * - 7
     - not run
     - 19,799
   * - 8
     - not run
     - 22,531
   * - 9
     - not run
     - 23,839
   * - 10 to 13
     - not run
     - column 0.605, 0.606, 0.602, 0.610, refused
   * - 14
     - not run
     - 28,181

"Column, refused" is the placement stage's own check that the logic column ends at 60% density at most (``flow/report_regions.tcl``). Revision A with seed 4 gives 1 track, the column at 0.527 and clk_pix +0.555 ns after placement, and was taken (``PLACE_SEED`` in ``flow/flow.mk``). Revision B keeps seed 1.

Revision B from revision A's placement
--------------------------------------

Revision B's channels N, A and B are 13.6, 13.6 and 24.4 um lower than revision A's, so with the column held to 60% and the gaps to 20%, its channels end 0.78 to 0.98 full in every draw, including the one of netlist 3 that routed. Two trials started revision B from revision A's seed-4 placement, each cell's height moved band by band (channel, macro row) from A's outline to B's, followed by the timing-driven incremental placement:

- x1: 36,076 cells placed from revision A, 2,933 tracks, but the column at 0.606 after repair (the check was lifted for the trial). Its route stage, with its gate lifted, read 5,232 tracks at the first global route and 4,947 with -1.038 ns at the gate, and detailed routing still had 51,507 violations after five iterations of its first call, when the trial was stopped.
- x2: as x1 with the column held to 58% during global placement: the column at 0.588 and 4,144 tracks.

- z1: as x1, and revision B's strip taken from channels N and B alone, by their shares of the nets, so that channel A keeps revision A's 75.4 um (N 55.9 um, B 62.8 um): the column at 0.603 and 4,468 tracks, still most of them in channel A west (1,101) and over the west macro rows (1,017 and 854), although revision A has none there with the same placement and channel height.

None reaches the 2,500 tracks at which revision B's detailed routing converged before, so none of this code is in the flow.

The build of aec5bd2
--------------------

A clean checkout of aec5bd2 (``make layouts``, 6 threads) gave:

.. code-block:: text

   revision A   global route overflow 51
                global route: overflow 71, setup WNS -0.227 ns, hold WNS 0.118 ns
                detailed route call 1: 0 violations
   revision B   global route overflow 6855
                global route: overflow 6666, setup WNS -1.121 ns, hold WNS 0.006 ns
                Error: route.tcl, 152 global route is not ready for detailed routing

Revision A's setup repair on the global routes had reached +0.064 ns, and hold repair (1,178 buffers for 769 ends at the fast corner) and legalization took it to -0.227 ns, so the gate of detailed routing was widened from 0.2 to 0.3 ns for revision A (commit aec5bd2). Revision B has no routed layout.

Revision A after detailed routing
---------------------------------

Revision A's ECO on the routed layout of aec5bd2 began with 1 setup end (-0.040 ns) and 63 pins over 0.5 ns of slew in the flow's extraction. Each of its rounds cost about 1 ns of setup and was undone (``Round 1 undone ... setup slack -1.046``), so it kept the routed layout. The failing pins sit on long nets between channels, through the gaps between macros (a ``buf_4`` at (832, 1528) um driven from (847, 1085) um across bank row 0, and an ``inv_6`` under the LUT row driving lane registers 230 um away). Three trials from the same tree (6 threads):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Before the ECO: setup ends, pins over 0.5 ns
     - After the ECO
     - Kept
   * - aec5bd2
     - none
     - 1 (-0.040 ns), 63
     - 1, 63
     - the routed layout
   * - y1
     - drivers sized to 0.45 ns on the repaired global routes (``ROUTE_SIZE_SLEW_LATE``, 41 drivers)
     - 0 (+0.096 ns), 39
     - 1 (-0.007 ns), 12
     - the routed layout (the patch added a setup end)
   * - y2
     - y1, and the ECO's repair holds 0.05 ns of setup where it costs slack (``ECO_SETUP_SLACK_MARGIN``)
     - 0, 39
     - 0 (+0.060 ns), 6
     - the patch
   * - y3
     - y2, and a second patch after the repair: a parallel ``clkbuf_16`` for clock nets whose loads all fail, and the flow's own sizing or buffering of other nets over 0.44 ns
     - 0, 39
     - 16 (-0.578 ns), 11
     - the routed layout (the patch was dropped)

In y3 the clock net had all five loads failing, so no parallel driver was placed, and the 16 buffers of the second patch included one that legalization moved 212 um. y2 was taken (commit 8fab09d). The six pins left by y2 are the five ``clkbuf_4`` and ``clkbuf_8`` inputs of ``clknet_6_4_0__00502_``, a ``clkbuf_16`` at (789, 1311) um, in the gap between banks 0 and 1, whose loads stand 230 to 580 um away in channels N and A. The sign-off command's electrical and slack groups on y2 gave:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 139 s
         fail slew/func/ss_100C_1v60: 11 pins over; worst rebuffer16659/A 0.5572 ns (at most 0.5), clkbuf_leaf_2__00503_/A 0.5548 ns (at most 0.5)
   PASS  slack        45 of 45 items passed, 139 s
   figures: period_ns=12.5 setup_slack_ns=0.02964 hold_slack_ns=0.10472

The 11 pins are the six above, three inputs on ``clknet_4_2__f__00503_`` (a ``clkbuf_16`` at (1069, 1090) um with a load 470 um away over bank 1), ``rebuffer16659/A`` (0.557 ns, an ``inv_12`` driven by a ``buf_16`` 500 um away through the gap between the LUT macros) and ``_35748_/B`` (0.511 ns, a ``buf_16`` 300 um away across the same gap).

Sign-off of the layout of 8fab09d
---------------------------------

``make signoff`` on the build of 8fab09d (a clone of 4d29107 brought forward by the commits in between) gave, for revision A:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
         fail reset/u_reset_pix.sync_n: u_reset_pix.sync_n to u_receiver.u_pix_reset_sync.meta: stage 1 of 2 (u_receiver.u_pix_reset_sync.meta) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_receiver.u_pix_reset_sync.sync_out
   FAIL  electrical   17 of 19 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (2192.90, 1535.57) in demura, (16.02, 1154.80) in demura
   FAIL  goals        4 of 5 items passed
         fail die_area_um2/max: 4.0681e+06 (at most 4.066e+06)
   SIGNOFF FAIL demura (not signed off): 24 passed; failed: crossings, drc, electrical, goals

and, for revision B, which has no routed layout, ``SIGNOFF FAIL demura_revb`` with 5 groups passed. The causes:

- The floorplan sized the core for 43% utilization of the scan netlist, so netlist 4 (570,128 um2) widened the die by 1.38 um, to 2547.94 x 1596.64 um. The core is now frozen at 2535.52 x 1585.76 um (``CORE_SIZE``), which netlist 4 fills to 43.06%.
- The scan stitch ended chain 0's clk_map part on the first stage of the clk_pix reset synchronizer in clk_map, whose output then also fed the lockup latch. That part of a chain no longer ends on a first stage.
- Both npc.2 errors stand at an ``and2_0`` abutting its neighbours (the NPC of ``and2_0`` spans 0.745 to 1.90 um of the cell's height, against 0.975 to 1.41 um in ``buf_1``). The 13 ``and2_0`` cells get the padding of one site that ``conb_1`` has.

A fresh clone of 47f96b8 had built revision A's final DEF, netlist and SPEF byte for byte as the build of 8fab09d (the GDS differed in its header date only), so the layout repeats from committed files.

Seeds in the frozen outline
---------------------------

With the frozen core, the chain rule and the padding, revision A's placed layout, judged by ``make groute``:

.. list-table::
   :header-rows: 1

   * - Seed
     - Overflow (tracks)
     - clk_pix after placement (ns)
   * - 1
     - 2,916
     - +0.795
   * - 3
     - 1,790
     - +1.360
   * - 4
     - 3,392
     - +0.854
   * - 5
     - 1,278
     - +1.205
   * - 7
     - 740
     - +1.710
   * - 8
     - 1,713
     - +1.106
   * - 9
     - 2
     - +1.209
   * - 10
     - 77
     - +1.468
   * - 11
     - 1,990
     - +0.945
   * - 12
     - 3,901
     - +1.387

Seeds 2 and 6 were stopped in their global route. Seed 9 was taken (commit 2b9b71a).

The build of 6badd6d
--------------------

A fresh clone of 2b9b71a with ``build/`` empty ran ``make signoff``, and the commits that followed (5bd3dee, then 6badd6d) were pulled into it and built by ``make signoff`` again, which reran each stage whose inputs had changed. The tree stage of 5bd3dee swapped and2_0 for and2_1, after which revision A's route reached the ECO with 31 setup ends and 19 slew pins and the ECO's patch was dropped, so 6badd6d keeps and2_0 and puts fill cells instead of decap cells beside it. A sign-off run left behind by the interrupted build of 5bd3dee wrote into the same folder while the next build ran, and the sign-off of revision A was therefore run again alone, with ``--record``, followed by its own checks. Revision A:

.. code-block:: text

   global route: overflow 72, setup WNS 0.155 ns, hold WNS 0.139 ns
   detailed route call 1: 0 violations
   clock nets split 4
   decap cells beside and2_0 swapped for fill 4
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 4 pins over; worst eco_clock_split_1/A 0.5875 ns (at most 0.5), u_receiver.pix_running$_DFF_PP0_/D 0.5345 ns (at most 0.5)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL demura (not signed off): 27 passed; failed: electrical

With the electrical item listed in ``signoff/pending`` (commit c49d29e), a second run on the same layout, without ``--record``, ended ``SIGNOFF OPEN demura (not signed off): 28 passed; open: electrical``.

Revision B's route stage read ``global route: overflow 14725, setup WNS 0.018 ns`` at the gate and refused detailed routing, and its sign-off ended ``SIGNOFF FAIL demura_revb`` with design, size, bench, coverage and mutants passed. The own checks of revision A passed scan shift, four-state reset and utilization (43.06 %) and failed the clock targets (``signoff/pending``).

The four pins: ``eco_clock_split_1/A`` (0.588 ns) and ``clkbuf_3_0_0_clk_map/A`` (0.514 ns) on the clk_map net from which the ECO's second ``clkbuf_16`` takes its input, 435 um from the driver, because the new buffer stands at the centroid of the loads it took; ``eco_clock_split_2/A`` (0.501 ns); and ``u_receiver.pix_running`` D (0.534 ns), a tie-high net from one ``conb_1`` across 1,350 um of channel S to the reset synchronizers. Placing the new clock buffer beside the driver it splits, and a tie cell beside each far load, were not tried.

Not checked
-----------

Each figure above is one draw or one trial. No structural placement of the decode lanes (regions for the lane bodies, whose cells the placer keeps inside them) was tried. Revision B's placement with the netlist of 3cadd85 stays open.
