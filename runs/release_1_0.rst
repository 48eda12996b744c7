Release 1.0 run
===============

This is the record of the release run of the block at commit 4a9a433: one clean build of both revisions with ``make signoff`` (layouts, the sign-off command at both levels with the record written, the own checks), the sign-off command under the release bars at both levels, and the hand-off views with their checks. Release 1.0 is not granted by this run. Revision A passed sign-off and the release bars. Revision B met setup, hold, DRC, LVS and antennas, and its sign-off ended open on its electrical group alone (slew at ss and tt, and one SRAM output's load), which the release bars fail.

Build
-----

Commit 4a9a433 was cloned into a fresh folder with ``build/`` an empty folder of its own, on 15 cores, with the layout tool on 6 threads. ``make signoff`` built synthesis, revision A's floorplan and both layouts side by side, ran the sign-off command at demura and then at demura_revb, each with ``--record``, and then the own checks of both revisions and the strip tables. It ran from 12:58 to 15:51 (about 10,360 s, 173 minutes, read from the clock at its start and the time of its log) and ended with an error of its ``signoff`` recipe, because the own clock check failed on both revisions (``check-clocks`` in ``signoff/pending``); every other step passed.

Revision A's final layout is the same file, byte for byte, as those of the clean builds of 02c9b98, 1fd7ced and a692541 (SHA-256 of the final DEF ``ceca10cfb8f2c772...``).

Revision B's routed and final DEFs are the same files, byte for byte, as those of run r3 (``runs/revb_reset_skew.rst``), which the flow of f2000b4 made in the experiment's folder (``cmp``); 4a9a433 changed no input of a layout since f2000b4. Its route stage read:

.. code-block:: text

   global route overflow 1843
   clk_pix       max   slow     -0.073     -0.215      4     (global route, after the setup repair)
   detailed route rip-up round 1: 2 nets routed anew, 5 violations
   detailed route rip-up round 2: 7 nets routed anew, 0 violations
   detailed route violations 0
   antenna violations 0
   slew violations 128, capacitance violations 1

and its ECO:

.. code-block:: text

   violations             before    after
   setup                       0        0
   hold                        0        0
   slew at 0.44 ns           661      539
   capacitance                 1        1
   slew at 0.5 ns            128       41
   hold in mode shift          0        0
   detailed route              -        0

The antenna stage found no pin over a ratio on either revision and passed the ECO's layouts on unchanged (``antenna violations: 0 nets, 0 pins``).

Sign-off
--------

Revision A, with ``--record``, 2,964 s:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 323 s
   PASS  slack        45 of 45 items passed, 331 s
   PASS  clocks       16 of 16 items passed, 596 s
   PASS  ir           2 of 2 items passed, 1030 s
   PASS  routing      6 of 6 items passed, 1122 s
   PASS  rtl          7 of 7 items passed, 1483 s
           note: not a full proof: 314 of 32427 compare points rest on 20000 random cycles (g_color[0].u_lane.product[10], ...)
   PASS  lvs          11 of 11 items passed, 1693 s
   PASS  drc          3 of 3 items passed, 2964 s
           note: density was not checked
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.68421 hold_slack_ns=0.10107 ... power_mw=125.82 ... wire_length_um=4.0115e+06
   SIGNOFF PASS demura: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The figures equal those of the builds of 1fd7ced and a692541.

Revision B, with ``--record``, 2,575 s to its last group:

.. code-block:: text

   OPEN  electrical   9 of 19 items passed, 345 s
           fail slew/func/ss_100C_1v60: 51 pins over; worst wire56439/A 0.9976 ns (at most 0.5), g_bank[0].u_port.hold_data[15]$_DFFE_PP_/Q 0.997 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_bank[3].u_port.u_ram.u_macro/dout1[19] 44.06 fF (at most 27.56)
           fail slew/func/tt_025C_1v80: 8 pins over; worst wire56439/A 0.5841 ns (at most 0.5), g_bank[0].u_port.hold_data[15]$_DFFE_PP_/Q 0.5838 ns (at most 0.5)
           fail capacitance/func/tt_025C_1v80: 1 pins over; worst g_bank[3].u_port.u_ram.u_macro/dout1[19] 42.36 fF (at most 27.56)
           fail capacitance/func/ff_n40C_1v95: 1 pins over; worst g_bank[3].u_port.u_ram.u_macro/dout1[19] 37.29 fF (at most 27.56)
           (the same five items in mode shift)
   PASS  slack        45 of 45 items passed, 355 s
   PASS  clocks       16 of 16 items passed, 601 s
   PASS  routing      6 of 6 items passed, 1019 s
   PASS  ir           2 of 2 items passed, 1071 s
   PASS  rtl          7 of 7 items passed, 1300 s
           note: not a full proof: 306 of 32427 compare points rest on 20000 random cycles (g_color[0].u_lane.product[10], ...)
   PASS  lvs          11 of 11 items passed, 1547 s
   PASS  drc          3 of 3 items passed, 2575 s
           note: density was not checked
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.21823 hold_slack_ns=0.086665 ... power_mw=126.28 ... wire_length_um=4.0982e+06
   SIGNOFF OPEN demura_revb (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup and hold are met at every corner in both modes, with 0.218 ns of setup at ss and 0.087 ns of hold at ff, where the build of a692541 missed setup by 0.895 ns on 5 ends. The electrical group is open on the same pins as in the sign-off of run r3 (``runs/revb_reset_skew.rst``): 51 pins over 0.5 ns of slew at ss and 8 at tt (none at ff), and one SRAM output, ``g_bank[3].u_port.u_ram.u_macro/dout1[19]``, over its 27.56 fF load limit at all three corners. Both are one item of ``signoff/pending`` with the runs that tried them. ``runs/signoff.csv`` holds revision B's new figures (setup -0.8945 to +0.2182 ns, hold 0.0802 to 0.0867 ns, power 126.37 to 126.28 mW, wire 4.112 to 4.098 m); revision A's rows are unchanged.

The drc group of both levels notes that the kit's density rules were not checked: the configurations do not set ``density`` under ``[decks]``, and the block's GDS carries the layout's fill and decap cells but no metal or poly density fill. Density is left to the top, which fills the whole chip (``doc/integration.rst``).

Under the release bars
----------------------

Revision A, ``signoff run signoff/demura.toml -j 8 --release --out build/signoff/demura_release`` on the same build after ``make signoff``, 2,972 s:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1735 s
   PASS  drc          3 of 3 items passed, 2959 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS demura: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record group held this run's figures to ``runs/signoff.csv`` as the ``make signoff`` run above had written it, and all 20 passed.

Revision B, ``signoff run signoff/demura_revb.toml -j 8 --release --out build/signoff/demura_revb_release`` on the same build, with ``signoff/pending`` of commit f617739 (this build's figures and the causes), 2,810 s:

.. code-block:: text

   FAIL  electrical   9 of 19 items passed, 402 s
   PASS  drc          3 of 3 items passed, 2799 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL demura_revb (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the open electrical item fails, as expected; every other group passed, slack among them, and the record group held the figures to those of the ``--record`` run.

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
     - fail: clk_pix 5.505 to 6.148 ns (mean 5.782), skew 0.643 ns; clk_map 5.489 to 5.770 ns; shift means 0.245 ns apart; the reset synchronizer, early by design, at 3.749 ns
   * - clocks at tt and ff, clk_pix
     - fail: tt 3.138 to 3.782 ns, skew 0.645 ns; ff 2.059 to 2.449 ns, skew 0.390 ns
     - fail: tt 3.035 to 3.450 ns, skew 0.415 ns; ff 1.979 to 2.238 ns, skew 0.259 ns
   * - pins of B against A (``check-pins``), placed and final
     -
     - pass: strip 51.995 um, 33 west, 33 east, 22 south and 35 north pins
   * - B's netlist is A's synthesized netlist (``check-netlist-source``)
     -
     - pass: ``1c03c14e08e4...d773f5`` in both floorplan records

The insertion-delay targets are 3.5 ns at ss, 2.5 ns at tt and 1.8 ns at ff, and both revisions miss them at every corner. Revision B's skew passes at tt and ff and misses at ss by 18 ps; revision A's misses at ss and tt. The shift means of both revisions lie within 0.3 ns at every corner. Each clock check read, as before, its drivers without parasitics and printed them by kind, with none on a routed net or partly annotated.

Revision B's routed layout of this build was pictured in ``doc/layout_demura_revb_routed.png``, written by ``make layout_image_final REVISION=B RUN_DIR=build/demura_revb MACRO_VIEWS=build/demura_revb/macros``. Both pictures now show the layouts of the build of 5cf0b22 (``runs/trim_stage.rst``).

Hand-off views
--------------

``make handoff REVISION=A -j3`` and then ``make handoff REVISION=B -j3`` wrote the views of each revision into ``build/handoff/demura`` and ``build/handoff/demura_revb`` in 471 s and 579 s (three sessions at one thread), alongside the sign-off runs of ``make signoff``, once each revision's final layout stood; ``make handoff-check`` passed on both:

.. code-block:: text

   revision A
   lef: 125 pins and 239 shapes match the DEF; met1 to met4 closed
   liberty: 440 arcs agree with the block within 30.0 ps (largest difference 9.0 ps)   ss_100C_1v60
   liberty: 440 arcs agree with the block within 30.0 ps (largest difference 6.9 ps)   tt_025C_1v80
   liberty: 440 arcs agree with the block within 30.0 ps (largest difference 3.0 ps)   ff_n40C_1v95
   gds: top cell demura, bounding box equals the DIEAREA (0, 0, 2546560, 1596640)
   revision B
   lef: 125 pins and 235 shapes match the DEF; met1 to met4 closed
   liberty: 440 arcs agree with the block within 30.0 ps (largest difference 8.4 ps)   ss_100C_1v60
   liberty: 440 arcs agree with the block within 30.0 ps (largest difference 7.4 ps)   tt_025C_1v80
   liberty: 440 arcs agree with the block within 30.0 ps (largest difference 3.3 ps)   ff_n40C_1v95
   gds: top cell demura, bounding box equals the DIEAREA (0, 0, 2546560, 1544645)

Each timing model was written in a session of its own corner. The ss and ff models say at their head that arcs through an SRAM are estimates. Revision B's views describe a layout whose sign-off is open on its electrical group.

Earlier run: build of a692541
-----------------------------

The release run of commit a692541 (182 minutes for ``make signoff``) gave the same revision A: ``SIGNOFF PASS demura`` with ``--record`` (3,288 s) and under the release bars (29 groups, 3,320 s), and the same hand-off figures. Its revision B was built by the flow before the reset synchronizer was clocked early: its sign-off ended ``SIGNOFF OPEN demura_revb`` on setup (-0.895 ns on 5 ends at ss in mode func, from ``u_reset_pix.sync_n`` to a decode-lane clock gate) and slew (51 pins at ss, worst 0.748 ns), and ``SIGNOFF FAIL demura_revb`` under the release bars on those two items alone, with 27 groups passed. Its ECO ended near run b14 of ``runs/revb_route.rst``, and its detailed routing did not repeat that of the build of 1fd7ced from the same global route. Its own clock check read clk_pix at 5.587 to 6.347 ns (skew 0.760 ns) on revision B and 5.670 to 6.816 ns (skew 1.145 ns) on revision A, at ss in mode func.

Earlier run: build of 1fd7ced
-----------------------------

The first release run, of commit 1fd7ced, called ``make signoff SIGNOFF_FLAGS=--release``, which passed ``--record`` and ``--release`` together; the sign-off command refused both calls (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), and commit fc974ab made a release run record nothing. On that build, ``signoff run signoff/demura.toml --release`` gave ``SIGNOFF PASS demura`` (29 groups, 3,310 s), and revision B's run with ``--record`` ended ``SIGNOFF FAIL demura_revb``: the antenna group failed on ``net6570`` (met4 side area 830.40 against 400 at two LUT pins), which the layout tool's own check did not report, and setup (-1.668 ns on 7 ends in mode func, -0.746 ns on 2 in mode shift) and slew (84 pins at ss, 5 at tt, 4 at ff) were open. The antenna stage of commit 7d204f6 was made for that failure (``runs/revb_antenna.rst``). ``make handoff`` passed its checks on both revisions of that build too.

What stays open
---------------

- Revision B's electrical group (``demura_revb:electrical``): 51 pins over 0.5 ns of slew at ss and 8 at tt, and the SRAM output ``g_bank[3].u_port.u_ram.u_macro/dout1[19]`` over its load limit at every corner, listed in ``signoff/pending`` with the runs that tried it. Release 1.0 waits for it.
- The insertion-delay targets of the own clock check on both revisions, and its skew bound at ss (1.145 ns on A, 0.643 ns on B, against 0.625 ns) (``check-clocks`` in ``signoff/pending``).
- The kit's density rules are not checked at either level (the drc group notes it); the GDS has no density fill, which is left to the top.
- Revision B's detailed routing did not repeat across the builds of 1fd7ced and a692541 from the same global route. The build of 4a9a433 repeated run r3's routed and final DEFs byte for byte, on a machine that ran the same thread counts; the router's time limit per call (2,400 s) could still make a route depend on the load of the machine.
- The rtl group of both levels compared 314 (A) and 306 (B) of 32,427 points by 20,000 random cycles, not by proof (the first named are ``g_color[0].u_lane.product[10]`` to ``[12]``); the group passed with that note.
- The limits files plan 74,000 cells and allow 111,000, where the specification asks for about 37,000; the block has 38,360. The limits are kept as locked.
