Release 1.0 run
===============

This is the record of the release run of the block: one clean build of both revisions with ``make signoff`` (layouts, the sign-off command at both levels with the record written, the own checks), the sign-off command under the release bars, and the hand-off views with their checks. Release 1.0 is not granted by this run. Revision A passed sign-off and the release bars. Revision B's sign-off ended open on setup and slew, which the release bars fail.

Build
-----

Commit a692541 was cloned into a fresh folder with ``build/`` an empty folder of its own, on 15 cores, with the layout tool on 6 threads. ``make signoff`` built synthesis, revision A's floorplan and both layouts side by side, ran the sign-off command at demura and then at demura_revb, each with ``--record``, and then the own checks of both revisions and the strip tables. It took 10,934 s (182 minutes) and ended with exit status 2, because the own clock check failed on both revisions (``check-clocks`` in ``signoff/pending``); every other step passed.

Revision A's final layout is the same file, byte for byte, as those of the clean builds of 02c9b98 and 1fd7ced (``cmp`` of the final DEFs). Its antenna stage found no pin over a ratio and passed the ECO's layout on unchanged.

Revision B's tree stage and global route are the same databases as in the build of 1fd7ced (equal SHA-256 digests of ``cts/demura.odb`` and ``route/demura_groute.odb``). Its detailed routing again did not repeat: the routed database differs, with 144 slew pins in the flow's count against 145. The ECO ended near run b14 (``runs/revb_route.rst``) this time, and not near the 1fd7ced build:

.. code-block:: text

   violations             before    after
   setup                      32        4
   slew at 0.44 ns           562      466
   slew at 0.5 ns            144       49
   detailed route              -        0
   [INFO RCX-0999] The rounds for ends within reach took +0.02 % of area. 4 ends miss setup (24 before), the worst slack is -0.896.

The antenna stage (``runs/revb_antenna.rst``) found the same net as in the 1fd7ced build, placed its two diodes at the same sites and routed them with 0 violations:

.. code-block:: text

   antenna violations: 1 nets, 2 pins
   antenna_diode_0    g_color[1].u_lane.u_ram.u_macro/din0[5]   on net6570   start (662.25, 56.84) um
   antenna_diode_1    g_color[2].u_lane.u_ram.u_macro/din0[5]   on net6570   start (1160.43, 56.84) um
   antenna_diode_0    placed at (659.18, 51.68) um
   antenna_diode_1    placed at (1160.58, 54.40) um
   routing violations after the diodes: 0
   antenna violations: 0 nets, 0 pins

The strip tables step ran revision A's antenna stage a second time, because a stage that passes its input on copied the files with their old dates, older than the stage's input stamp. The second pass again found nothing and copied the same files, so no layout changed. Commit 6e2215a makes both the ECO and the antenna stage touch their output; it changes no input of a layout.

Sign-off
--------

Revision A, with ``--record``, 3,288 s:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 244 s
   PASS  electrical   19 of 19 items passed, 380 s
   PASS  slack        45 of 45 items passed, 388 s
   PASS  clocks       16 of 16 items passed, 812 s
   PASS  ir           2 of 2 items passed, 1119 s
   PASS  routing      6 of 6 items passed, 1279 s
   PASS  rtl          7 of 7 items passed, 1537 s
           note: not a full proof: 314 of 32427 compare points rest on 20000 random cycles (g_color[0].u_lane.product[10], ...)
   PASS  lvs          11 of 11 items passed, 1873 s
   PASS  drc          3 of 3 items passed, 3288 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.68421 hold_slack_ns=0.10107 ... power_mw=125.82 ... wire_length_um=4.0115e+06
   SIGNOFF PASS demura: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures equal those of the build of 1fd7ced, and ``runs/signoff.csv`` kept revision A's rows unchanged.

Revision B, with ``--record``, 3,013 s:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 331 s
   OPEN  electrical   17 of 19 items passed, 389 s
           fail slew/func/ss_100C_1v60: 51 pins over; worst load_slew91627/A 0.7483 ns (at most 0.5), load_slew91584/X 0.7477 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 51 pins over; (the same)
   OPEN  slack        44 of 45 items passed, 399 s
           fail setup/func/ss_100C_1v60: -0.8945 ns (at least 0), u_reset_pix.sync_n$_DFF_PN0_/Q to u_decoder.g_lane[1].u_lane.u_clock_gate.u_cell/GATE; 5 of 30463 endpoints miss, by 1.554 ns in all
   PASS  clocks       16 of 16 items passed, 688 s
   PASS  ir           2 of 2 items passed, 1049 s
   PASS  routing      6 of 6 items passed, 1206 s
   PASS  rtl          7 of 7 items passed, 1450 s
           note: not a full proof: 305 of 32427 compare points rest on 20000 random cycles (g_color[0].u_lane.product[10], ...)
   PASS  lvs          11 of 11 items passed, 1673 s
   PASS  drc          3 of 3 items passed, 3013 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=-0.8945 hold_slack_ns=0.080203 ... power_mw=126.37 ... wire_length_um=4.1123e+06
   SIGNOFF OPEN demura_revb (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup in mode shift is met (+0.033 ns at ss), and slew at tt and ff passed, where the build of 1fd7ced had missed both. The two open items are on the pending list with this build's figures. ``runs/signoff.csv`` holds revision B's new figures.

Under the release bars
----------------------

Revision A, ``signoff run signoff/demura.toml -j 8 --release --out build/signoff/demura_release`` on the same build after ``make signoff``, 3,320 s:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1935 s
   PASS  drc          3 of 3 items passed, 3320 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS demura: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record group held this run's figures to ``runs/signoff.csv`` as the ``make signoff`` run above had written it, and all 20 passed.

Revision B, ``signoff run signoff/demura_revb.toml -j 8 --release --out build/signoff/demura_revb_release`` on the same build, with ``signoff/pending`` and ``runs/signoff.csv`` of commit 868bad2 (reasons and figures of this build), 2,703 s:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 463 s
   FAIL  slack        44 of 45 items passed, 484 s
   PASS  drc          3 of 3 items passed, 2703 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL demura_revb (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the two open items fail, as expected; every other group passed, and the record group held the figures to those of the ``--record`` run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - scan shift (``check-scan``)
     - pass: eight chains, 10,609 of 10,609 scan flops
     - pass: the same
   * - four-state reset (``check-xreset``), RTL and netlist
     - pass
     - pass
   * - utilization (``check-utilization``)
     - pass: 43.01 %, within 42.50 to 43.50 %
     - pass: 47.73 %, within 43.00 to 48.28 %
   * - clocks (``check-clocks``), at ss in mode func
     - fail: clk_pix 5.670 to 6.816 ns (mean 6.040), skew 1.145 ns; clk_map 5.681 to 5.834 ns; shift means 0.287 ns apart
     - fail: clk_pix 5.587 to 6.347 ns (mean 5.864), skew 0.760 ns; clk_map 5.459 to 5.705 ns; shift means 0.369 ns apart
   * - pins of B against A (``check-pins``), placed and final
     -
     - pass: strip 51.995 um, 33 west, 33 east, 22 south and 35 north pins
   * - B's netlist is A's synthesized netlist (``check-netlist-source``)
     -
     - pass: ``1c03c14e08e4...d773f5`` in both floorplan records

The insertion-delay targets are 3.5 ns at ss, 2.5 ns at tt and 1.8 ns at ff, and both revisions miss them at every corner.

Revision B's routed layout of this build is pictured in ``doc/layout_demura_revb_routed.png``, written by ``make layout_image_final REVISION=B RUN_DIR=build/demura_revb MACRO_VIEWS=build/demura_revb/macros``. Revision A's picture, ``doc/layout_demura_routed.png``, is of the same layout file as before.

Hand-off views
--------------

``make handoff REVISION=A -j3`` and then ``make handoff REVISION=B -j3`` wrote the views of each revision into ``build/handoff/demura`` and ``build/handoff/demura_revb`` in about ten minutes each (three sessions at one thread), alongside the release run of revision A, and ``make handoff-check`` passed on both:

.. code-block:: text

   revision A
   lef: 125 pins and 239 shapes match the DEF; met1 to met4 closed
   liberty: 440 arcs agree with the block within 30.0 ps (largest difference 9.0 ps)   ss_100C_1v60
   liberty: 440 arcs agree with the block within 30.0 ps (largest difference 6.9 ps)   tt_025C_1v80
   liberty: 440 arcs agree with the block within 30.0 ps (largest difference 3.0 ps)   ff_n40C_1v95
   gds: top cell demura, bounding box equals the DIEAREA (0, 0, 2546560, 1596640)
   revision B
   lef: 125 pins and 235 shapes match the DEF; met1 to met4 closed
   liberty: 440 arcs agree with the block within 30.0 ps (largest difference 8.2 ps)   ss_100C_1v60
   liberty: 440 arcs agree with the block within 30.0 ps (largest difference 7.3 ps)   tt_025C_1v80
   liberty: 440 arcs agree with the block within 30.0 ps (largest difference 3.3 ps)   ff_n40C_1v95
   gds: top cell demura, bounding box equals the DIEAREA (0, 0, 2546560, 1544645)

Each timing model was written in a session of its own corner. The ss and ff models say at their head that arcs through an SRAM are estimates. Revision B's views describe a layout that is not signed off.

Earlier run: build of 1fd7ced
-----------------------------

The first release run, of commit 1fd7ced, called ``make signoff SIGNOFF_FLAGS=--release``, which passed ``--record`` and ``--release`` together; the sign-off command refused both calls (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), and commit fc974ab made a release run record nothing. On that build, ``signoff run signoff/demura.toml --release`` gave ``SIGNOFF PASS demura`` (29 groups, 3,310 s), and revision B's run with ``--record`` ended ``SIGNOFF FAIL demura_revb``: the antenna group failed on ``net6570`` (met4 side area 830.40 against 400 at two LUT pins), which the layout tool's own check did not report, and setup (-1.668 ns on 7 ends in mode func, -0.746 ns on 2 in mode shift) and slew (84 pins at ss, 5 at tt, 4 at ff) were open. The antenna stage of commit 7d204f6 was made for that failure (``runs/revb_antenna.rst``). ``make handoff`` passed its checks on both revisions of that build too.

What stays open
---------------

- Revision B's setup at ss in mode func (``demura_revb:slack``) and slew at ss (``demura_revb:electrical``), listed in ``signoff/pending`` with the runs that tried them. Release 1.0 waits for them.
- Revision B fails the release bars on its two open items (setup and slew).
- The clock insertion-delay targets of the own check, on both revisions (``check-clocks`` in ``signoff/pending``).
- Revision B's detailed routing does not repeat exactly at a fixed thread count, and its ECO then takes another course: -0.895 ns and 51 slew pins in this build against -1.668 ns and 84 in the build of 1fd7ced, from the same databases up to global route. Revision A's layout repeats.
- The rtl group of both levels compared 314 (A) and 305 (B) of 32,427 points by 20,000 random cycles, not by proof (the first named are ``g_color[0].u_lane.product[10]`` to ``[12]``); the group passed with that note.
- The limits files plan 74,000 cells and allow 111,000, where the specification asks for about 37,000; the block has 38,360. The limits are kept as locked.
