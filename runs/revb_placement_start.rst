Revision B placed from revision A's placement
=============================================

Revision B had no routed layout of netlist 5 (the netlist of 7ca0bba): each of its own placement draws ended with the logic column over its 60 % or overflowed its global route by 11,303 tracks and more (``runs/frame_end_layout.rst``). Revision A's draw of seed 11 routes, with 41 tracks of overflow after placement. The trials below start revision B from that placement and then find where revision B's lower channels overflow. All ran outside the repository, from the synthesis and floorplans of the build of f4b2ecf and revision A's placement of that build, with the flow of b61e31c and the changes named in each row, at 2 to 8 threads (placement does not depend on the thread count). Each is judged by ``make groute`` (the placed layout's global route, before the clock tree) unless a row says otherwise.

The placement start
-------------------

``flow/place.tcl`` reads revision A's placed DEF (``PLACE_START_DEF``). Each cell takes its x there, and its y mapped band by band between the macro rows of the two outlines: a channel of revision B gets the cells of the same channel of revision A, squeezed to its lower height, and a macro row keeps its cells at the same height beside its macros. Of the 38,507 cells of revision B's floorplan, 37,871 were found in revision A's placement. The first, incremental global placement places the other 636 among them, the scan chains are stitched, and the timing-driven incremental placement follows as before.

Trials
------

"Column" is the logic column's density after placement (the place stage refuses it above 0.60), "A west" that of channel A west. Overflow is that of the placed layout's global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Column
     - A west
     - Overflow (tracks)
   * - b3
     - placement start; column held to 0.58 in global placement (0.60 gave 0.603, refused)
     - 0.597
     - 0.776
     - 5,746
   * - vNB
     - b3, with the strip taken from channels N and B only (channel A at revision A's 75.39 um, N at 55.91, B at 62.76)
     - 0.586
     - 0.736
     - 7,600
   * - vC66, vC72
     - b3, column held to 0.66 and 0.72 (check lifted)
     - 0.619, 0.644
     - 0.778, 0.758
     - 7,401, 5,151
   * - vR
     - only the cells with module names (registers and kept cells) from revision A, the rest left to the placer
     - 0.575
     - 0.819
     - 8,502
   * - p1
     - vR, with the decoder's hubs and lanes started in boxes in the column and the east channels
     - 0.597
     - 0.960
     - 252,095
   * - s1, s2, s5
     - own draws of seeds 1, 2 and 5 (no start), column check lifted to 0.62
     - 0.615, 0.605, 0.608
     - not read
     - 19,913, 20,290, 18,421
   * - g2, g3
     - own draw of seed 4, gaps held to 0.40 and column to 0.66 (g2), gaps to 0.60 (g3); gaps to 0.40 alone gave a column of 0.600, refused
     - 0.626, 0.569
     - 0.701, 0.670
     - 2,482, 9,297
   * - a4
     - b3, gaps held to 0.45 in place of 0.20
     - 0.576
     - 0.707
     - 4,131
   * - a6
     - a4, channel A west between banks 1 and 4 and the column (x 815.6 to 1,498.7 um) held to 0.55
     - 0.576
     - 0.612
     - 1,734
   * - a8
     - a4, that stretch held to 0.45
     - 0.582
     - 0.609
     - 964
   * - a9
     - a6, channel B west beside LUT 2 (x 1,000 to 1,498.7 um) held to 0.60
     - 0.574
     - 0.623
     - 960
   * - a7
     - a9 with the gaps at 0.50 and the channel A stretch at 0.50
     - 0.571
     - 0.626
     - 1,342
   * - a10
     - a8 and the channel B stretch at 0.60
     - 0.581
     - 0.621
     - 865
   * - a11
     - a10, channel S west below LUT 2 (x 1,000 to 1,498.7 um) held to 0.60
     - 0.583
     - 0.617
     - 222
   * - a12
     - a10 with the gaps at 0.55
     - 0.572
     - 0.586
     - 275
   * - a13
     - a11 with the gaps at 0.55
     - 0.556
     - 0.642
     - 129
   * - a14
     - a11 with the channel B and S stretches at 0.55
     - 0.587
     - 0.619
     - 803

In b3 the overflow lay in channel A west between banks 1 and 4 and the column, and on the macro edges on either side of it (x 750 to 1,500 um, y 900 to 1,140 um): 1,500 nets pass there, of which the named ones belong mostly to decode lanes 0 to 3, bank ports 1 and 4 and the write arbiter. Revision B's channels hold the cells of revision A's channels in 17 to 25 % less height, because the gaps beside the macros are held to 0.20 and the column to 0.60: in b3 they were at 0.78 to 0.97, against 0.62 to 0.92 in revision A. Letting the gaps take more (a4) and holding the crowded stretches of channel to a lower density (a6 to a13) moved cells into the gaps and the column, and each step took the overflow to the next crowded stretch: channel A west, then channel B west beside LUT 2, then channel S west below it. Where the stretch of channel A was held lower, setup after placement was worse (a8, +0.403 ns against +0.810 ns in a6 and a9). Raising the column alone (vC66, vC72) did not draw cells from the channels, because the start already holds them there, and moving height between channels (vNB) moved the cells with it.

Route stage
-----------

The route stage's gate (2,500 tracks, setup within 3 ns) was read for four placements:

.. list-table::
   :header-rows: 1

   * - Trial
     - First global route (tracks)
     - Gate line
   * - b3 (gate lifted to 20,000 tracks)
     - 10,569
     - ``global route: overflow 13161, setup WNS -2.532 ns, hold WNS -0.463 ns``; detailed routing had 75,761 violations at its third pass and was stopped
   * - a11
     - 1,274
     - ``global route: overflow 5288, setup WNS -3.065 ns, hold WNS 0.091 ns``, refused
   * - a15 (a11 and channel N west held to 0.70)
     - 1,790
     - ``global route: overflow 1785, setup WNS -0.353 ns, hold WNS 0.047 ns``
   * - a13
     - 798
     - ``global route: overflow 1080, setup WNS -0.064 ns, hold WNS 0.061 ns``

In a11 the hold repair on the global routes (598 buffers and 290 delay cells in mode shift, with 1,100 ends at first) and the sizing for slew that follows it crowded channel N west above bank 0 (x 450 to 760 um, y 1,290 to 1,540 um), where the overflow rose from under 200 to over 3,000 tracks. a13, with more room in the gaps, passed the gate.

a13 was taken: revision B starts from revision A's placement, its gaps are held to 0.55 and the three stretches of channel to 0.45, 0.60 and 0.60, and its column to 0.58 (``flow/flow.mk``). The place stage of the committed flow gave the same placed DEF as a13's, byte for byte, and revision A's placement is unchanged by the new code (its placed DEF is the same as in the build of f4b2ecf).

The ECO on revision B's routed layout
-------------------------------------

A fresh clone of e57a7b1 (``make signoff``, the flow's 6 threads) routed revision B with the same DEF as a13 at 4 threads, byte for byte:

.. code-block:: text

   global route overflow 1080
   detailed route violations 0
   antenna violations 0
   slew violations 30, capacitance violations 2
   hold endpoints in mode shift 0

Setup after extraction was +0.168 ns at ss and hold +0.400 ns at ss, with no failing end in either mode. The ECO's repair by the layout tool found 219 pins over its count limit of 0.44 ns (30 over 0.5 ns) and 2 over their capacitance limits. Its route patch (clock repeaters, SRAM outputs buffered, hold padded again) then ended its routing call with 25 shorts, extraction refused the layout (``RCX-0577``, 45 faults) and the stage stopped. Two changes to the ECO followed:

- commit cd3c2a0 gave the patch the route stage's rounds of rip-up and drops a patch that extraction refuses. On the same routed layout the rounds took the 25 shorts to 865 and then 718 violations, and the run was stopped;
- commit cf07851 makes up to ``DROUTE_CALLS`` further routing calls from the patch's wires before the rip-up, as the route stage does. In the build of cf07851 below the calls left 25, 14 and 1 violations, and one round of rip-up of 2 nets ended at 0.

The patched layout then had more violations than the routed one, and the ECO dropped it:

.. code-block:: text

   violations             before    after
   setup                       0        1
   hold                        0        0
   slew at 0.44 ns           219      297
   capacitance                 2        5
   antenna                     0        0
   slew at 0.5 ns             30      108
   hold in mode shift          0        0
   detailed route              -        0
   unrouted nets               -        0
   patch dropped: it leaves more violations than it found; the routed layout is kept

Revision B's final layout is therefore the route stage's, with its antenna check clean (0 nets, 0 pins before and after the antenna stage). Its slew and load are the open items below.

The build of cf07851
--------------------

A fresh clone of cf07851 beside the project's lock, with ``build/`` empty, ran ``make signoff`` at the flow's 6 threads. Revision B's route stage repeated the routed DEF of the build of e57a7b1 byte for byte, and its ECO ended as above. ``make signoff`` was stopped during revision B's ECO, once revision A's layout stood, and revision A's sign-off was started by hand; the rest of its steps then ran by hand in its order from the same folder, each with its own flags: revision B's sign-off with ``--record``, the own checks of both revisions and the checks of revision B against revision A. Revision B's sign-off, 1,712 s to its last group:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   FAIL  electrical   9 of 19 items passed
         fail slew/func/ss_100C_1v60: 28 pins over; worst clkbuf_4_0_0__00506_/A 0.7425 ns (at most 0.5), clkbuf_5_0_0__00502_/A 0.6476 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_bank[3].u_port.u_ram.u_macro/dout1[29] 47.83 fF (at most 27.56)
         fail slew/func/tt_025C_1v80: 1 pins over; worst clkbuf_4_0_0__00506_/A 0.5021 ns (at most 0.5)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 151.53 ps (at most 150), u_decoder.g_lane[0].u_lane.pack_full$_DFF_PP0_/CLK; 6 of 10611 pins over
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF FAIL demura_revb (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.325 ns at ss in mode func (from the pixel-domain reset synchronizer to the first stage of a synchronizer in the receiver) and +2.734 ns in mode shift, and hold +0.067 ns at ff and +0.474 ns at ss. Power is 129.7 mW and the IR drop 0.037 %. The capacitance and slew misses are those that the dropped ECO patch was for. Both groups are now listed in ``signoff/pending`` (``demura_revb:electrical``, ``demura_revb:clocks``), which the clone did not yet hold, so this run reads them as failed. With those rows (commit 6562698), ``signoff run signoff/demura_revb.toml --only electrical,clocks -j 6`` on the same layout read both groups as open (``SIGNOFF PARTIAL demura_revb (not signed off): 0 passed; open: clocks, electrical``, the other groups not run).

The own checks of revision B passed four-state reset, utilization (47.78 %) and scan (eight chains of 1,326 or 1,327 flops, each shifted 300 or 301 bits), and failed the clock check's targets at every corner (clk_pix up to 6.114 ns at ss, mean 5.633 ns, skew 0.874 ns), as revision A does. Its west, east and south pins passed the check against revision A's on the placed and the final layouts, and its netlist the check of its source. ``make strip-cost`` wrote the tables of ``runs/revision_b_strip.rst``.

Not checked
-----------

Each placement above is one draw of the placer from revision A's placement; how far revision B's result depends on that draw, or on revision A's seed, was not tried. The route stage's result was the same at 4 and 6 threads; the ECO's was read at 6 threads only. The three stretches of channel are given in um in the frozen floorplan of revision B, and a change of its macro places would need them again.
