Whole build from a clean checkout
=================================

``make signoff`` was run on a fresh clone with ``build/`` empty, on 15 cores with the layout tool pinned to 6 threads. It synthesizes, lays out revision A's floorplan and then both revisions side by side, runs the sign-off command at demura and demura_revb with ``--record``, and then the own checks of each revision and the checks of revision B against revision A.

First build, commit 05f810b
---------------------------

The build took 2,600 s and ended with exit status 2.

Revision B's route stage refused detailed routing at its gate:

.. code-block:: text

   global route: overflow 5284, setup WNS -5.061 ns, hold WNS 0.084 ns
   Error: route.tcl, 50 global route is not ready for detailed routing

Revision A reached a routed, filled GDS with 0 router violations. Its ECO took the flow's 27 slew misses to 0. Sign-off of revision A:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 291 s
           fail slew/func/ss_100C_1v60: 8 pins over; worst rebuffer31949/A 0.5245 ns (at most 0.5), ...
   FAIL  clocks       13 of 16 items passed, 549 s
           fail port_skew/func/ss_100C_1v60/clk_pix: 0.58955 ns (at most 0.5), u_decoder.u_write_arbiter.word_bank[6][2]$_DFFE_PP_/CLK at 7.096, mean 6.506; 1 of 73 port registers over
           fail slew/func/tt_025C_1v80: 153.41 ps (at most 150), u_decoder.g_lane[7].u_lane.term[3][7]$_DFFE_PP_/CLK; 16 of 10610 pins over
   PASS  drc          3 of 3 items passed, 1489 s
   SIGNOFF FAIL demura (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Sign-off of revision B failed every check that reads a layout, because there is none (``SIGNOFF FAIL demura_revb: 6 passed``). The own checks of revision A passed scan shift (eight chains of 1,326 or 1,327 flops), four-state reset and utilization (43.01%), and failed the clock check:

.. code-block:: text

   func   clk_pix  register   10040    5.722    6.506    9.373    3.651
     latest   u_decoder.g_lane[6].u_lane.pack_data[9]$_DFFE_PP_/CLK
   shift: mean insertion delay of clk_map 6.164 ns and clk_pix 6.506 ns differ by 0.342 ns

The latest register's clock path held eight plain ``buf_6`` and ``buf_8`` cells (``wire38599`` to ``wire38633``) that ``repair_clock_nets`` had put into the finished tree to cut wires over 600 um, 3.5 ns between them. That step came in to mend the 18 slow clock pins of 49bde97, and it is taken out in commit 3fff7ec. The pin check passed on the placed layouts (33 west, 33 east, 22 south and 35 north pins, north pins 51.995 um lower) and failed on the final layouts, since revision B has none. The netlist check passed: both revisions read the netlist of hash ``1c03c14e``.

Second build, commit 3fff7ec
----------------------------

Without the wire buffering, revision A's route stage passed its gate (``global route: overflow 459, setup WNS 0.297 ns``) and routed with 0 violations and 40 slew misses by the flow's count. The ECO then made the layout worse:

.. code-block:: text

   violations             before    after
   setup                       0       34
   slew                       40      280
   capacitance                 0        8

   [WARNING DPL-9537] On the routed layout 50 cell(s) moved over 12 rows, input38634 by 803.2 um, since no place was free nearer.

Sign-off found setup at -2.14 ns from ``pixel_in_rgb[3]`` and slews up to 4.3 ns on the moved input buffer's nets. The build was stopped during sign-off. From commit 8765a1d the ECO stage drops a patch that leaves more violations than it found, and the routed layout goes on unchanged.

Third build, commit 8765a1d
---------------------------

The build took 2,444 s and ended with exit status 2. Revision B's route stage again refused detailed routing (``global route: overflow 151015, setup WNS -31.702 ns``). Revision A's ECO produced the same patch as in the second build, and the stage dropped it (``patch dropped: the routed layout is kept``), so the final layout is the routed one. Sign-off of revision A:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 229 s
           fail slew/func/ss_100C_1v60: 30 pins over; worst antload40/A 0.65 ns (at most 0.5), clkbuf_leaf_0__00506_/A 0.65 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_bank[4].u_port.u_ram.u_macro/dout1[2] 28.34 fF (at most 27.56)
   PASS  slack        45 of 45 items passed, 232 s
   FAIL  clocks       14 of 16 items passed, 427 s
           fail slew/func/tt_025C_1v80: 154.19 ps (at most 150), u_decoder.g_lane[1].u_lane.pack_data[58]$_DFFE_PP_/CLK; 24 of 10610 pins over
   PASS  drc          3 of 3 items passed, 1290 s
   SIGNOFF FAIL demura (not signed off): 27 passed; failed: clocks; open: electrical

Setup is +0.277 ns (func) and +0.553 ns (shift) at ss, hold +0.089 ns at ff. IR drop is 0.036% and power 126.2 mW. Mode shift needed 26 hold delay cells. The own checks of revision A passed four-state reset and utilization (43.01%). The clock check failed its targets (clk_pix 5.651 to 6.485 ns at ss, mean 5.884, skew 0.835; clk_map mean 5.670 ns, 0.214 ns from clk_pix). The scan check reported chain 3 as ending after 1,326 flops: the Q of ``g_bank[5].u_port.address_row[2]`` reaches the next scan input through an inverter pair that repair added (``rebuffer2670``), which the checker does not follow. Whether the chain is whole there has not been traced; sign-off's equivalence and gate-level runs pass. Revision B's sign-off failed every layout check (6 passed), its own checks failed on the missing layout, the pin check passed on the placed layouts and failed on the final ones, and the netlist check passed. ``runs/signoff.csv`` holds the figures of this build.

Build of commit 549f6fc
-----------------------

Built on a fresh machine (the earlier builds' folders were gone), with the ECO's fill removal of commit 1ccc457. Revision A's layout matched run a6 of ``runs/clock_tree_slew.rst``: first global route 256 tracks of overflow, 322 and +0.580 ns at the gate, one detailed-routing call to 0 violations, and the ECO left the same two clock-tree pins at the SDC's 0.5 ns. Revision B's layout matched run b3e of ``runs/revb_route.rst``: 1,694 and 1,960 tracks, -2.402 ns at the gate, two calls to 0 violations, and after the ECO 68 failing setup ends (-1.083 ns in the flow's extraction) and 185 pins over 0.5 ns. Sign-off of revision A had passed 18 groups and left electrical open (17 of 19 items) when the build was stopped, since runs a14 and b11, made from its layouts, had changed the flow.

Build of commit 351dfe3
-----------------------

This build moved clock loads across macros on both revisions and let the ECO go on while its rounds gained. Revision A's layout matched run a14 (240 and 281 tracks, +0.601 ns at the gate, 0 violations, no slew miss at 0.5 ns after the ECO). Sign-off of revision A printed, before the build was stopped:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 390 s
   PASS  slack        45 of 45 items passed, 401 s
   PASS  clocks       16 of 16 items passed, 718 s
   PASS  power        4 of 4 items passed, 790 s
   PASS  gatesim      22 of 22 items passed, 872 s
   PASS  ir           2 of 2 items passed, 896 s

and every other group that had ended (design, size, bench, structure, grid, crossings, coverage, antenna, placement, equiv, macros, parasitics, corners, exceptions, constrained, sdc) passed; routing, mutants, rtl, lvs and drc had not ended. Revision B's route stage stopped on a short that three detailed-routing calls left (``runs/revb_route.rst``), so revision B had no layout, and the build was stopped to build again with revision B's tree as in run b3 (commit 02c9b98).

Build of commit 02c9b98
-----------------------

``make signoff`` on a fresh clone with ``build/`` empty took 9,230 s and ended with exit status 2. Runs b13 and a CI run shared the 15 cores during parts of it, so the wall time is longer than the build alone needs (revision A's drc group took 2,868 s).

Revision A routed as in run a14 and was signed off:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 348 s
   PASS  slack        45 of 45 items passed, 358 s
   PASS  clocks       16 of 16 items passed, 650 s
   PASS  lvs          11 of 11 items passed, 1668 s
   PASS  drc          3 of 3 items passed, 2868 s
   SIGNOFF PASS demura: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Revision B routed as in run b11 (two detailed-routing calls to 0 violations, ECO to 59 setup ends and 159 slew pins in the flow's count):

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 323 s
           fail slew/func/ss_100C_1v60: 126 pins over; worst u_receiver.stage_data[19]$_DFFE_PP_/D 1.214 ns (at most 0.5), ...
   OPEN  slack        44 of 45 items passed, 332 s
           fail setup/func/ss_100C_1v60: -0.62533 ns (at least 0), u_reset_pix.sync_n$_DFF_PN0_/Q to u_decoder.g_lane[4].u_lane.u_clock_gate.u_cell/GATE; 35 of 30463 endpoints miss, by 4.325 ns in all
   SIGNOFF OPEN demura_revb (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock group was not applicable in this build because the clone stood outside the project's folder, where the sign-off command finds no lock to compare; in the project's own checkout it compares the lock.

The own checks passed scan shift on both revisions (eight chains, 10,609 of 10,609 scan flops, 301 bits checked on each of chains 1 to 7 and 300 on chain 0), four-state reset in RTL and netlist on both, and utilization (43.01 % for A, 47.73 % for B, at most 48 %). The clock check failed on both:

.. code-block:: text

   revision A, ss: func clk_pix register 10040 sinks, 5.670 to 6.816 ns, mean 6.040, skew 1.145
                   clk_map 5.681 to 5.834 ns, mean 5.753; shift means differ by 0.287 ns
   FAIL func: clock clk_map insertion delay 5.834 ns over 3.500 ns
   FAIL func: clock clk_pix skew 1.145 ns over 0.625 ns
   FAIL func: clock clk_pix insertion delay 6.816 ns over 3.500 ns
   (the same in mode shift, and over the tt and ff targets; clk_pix skew 0.645 ns at tt)
   revision B, ss: FAIL clk_pix insertion delay 6.375 ns over 3.500 ns, skew 0.766 ns over 0.625 ns,
                   shift means 5.558 and 5.871 ns differ by 0.313 ns, over 0.300 ns

The pin check passed on the placed and final layouts, the netlist check passed, and the strip's tables (``runs/revision_b_strip.rst``) were written. ``runs/signoff.csv`` holds the figures of this build.

Build of commit 1fd7ced
-----------------------

This build is the release run, recorded in ``runs/release_1_0.rst``. Revision A's final layout was the same file as in the build of 02c9b98 and passed the release bars. Revision B, built with the route stage and ECO of run b14, routed to 0 violations and ended ``SIGNOFF FAIL demura_revb``: 7 setup ends (-1.668 ns) and 84 slew pins at ss, against b14's 5 and 51, because its detailed routing did not repeat b14's exactly, and one antenna violation into two LUT macros, which sign-off checked for the first time with the SRAM inputs' gate areas.

Build of commit 9af2992
-----------------------

The flow changed after the release build of 4a9a433 (``runs/release_1_0.rst``): the route stage now stops on unrouted nets or router violations, the ECO drops a patch that leaves an unrouted net, and ``make signoff`` writes the cell density by region (``runs/revb_slew_patch.rst``). This build checks that the committed flow still makes the released layouts. Commit 9af2992 was cloned into a fresh folder with ``build/`` empty, on 15 cores, the layout tool on 6 threads, and ``make signoff`` ran from 20:39 to 23:40 (10,852 s, 181 minutes, from the clock at its start and end). It ended with exit status 2, from the own clock check alone.

- Revision A's final DEF is the same file as in the release build (SHA-256 ``ceca10cfb8f2c772...``), and revision B's routed and final DEFs are the same files as there (``cmp``). Revision B's route stage read ``global route overflow 1843``, ``detailed route violations 0``, ``unrouted nets 0``, so the new stops did not act.
- ``SIGNOFF PASS demura: 28 passed``.
- ``SIGNOFF OPEN demura_revb (not signed off): 27 passed; open: electrical``, with the same items as the release build: 51 pins over 0.5 ns at ss (worst ``wire56439/A`` 0.9976 ns), 8 at tt (0.5841 ns), and ``g_bank[3].u_port.u_ram.u_macro/dout1[19]`` at 44.06 fF at ss (42.36 at tt, 37.29 at ff) against 27.56 fF.
- Own checks: scan shift, four-state reset and utilization passed on both revisions; the clock check failed on both with the release build's figures (revision A clk_pix up to 6.816 ns at ss, skew 1.145 ns; revision B clk_pix up to 6.148 ns, skew 0.643 ns; clk_map 5.834 and 5.770 ns; all against 3.5 ns and 0.625 ns). The pin checks on the placed and final layouts, the netlist check and the strip tables passed.
- ``runs/signoff.csv`` as written by the build is the committed file, unchanged. The strip tables differ from the release build's only by the new table of cell density by region, whose figures are those in ``runs/revision_b_strip.rst``.

The sign-off command was not run under the release bars and the hand-off views were not written again in this build: the layouts that they read are the same files as in the release build.
