Release 1.0 run
===============

This is the record of the release run of the block: one clean build of both revisions, the sign-off command at both levels, the own checks, and the hand-off views with their checks. Release 1.0 is not granted by this run. Revision A passed the release bars. Revision B failed sign-off on one antenna violation and has two open items, which the release bars fail too.

Build
-----

Commit 1fd7ced was cloned into a fresh folder with ``build/`` an empty folder of its own, on 15 cores, with the layout tool on 6 threads. ``make signoff SIGNOFF_FLAGS=--release`` built synthesis, revision A's floorplan and both layouts side by side, and then called the sign-off command at both levels with ``--record`` and ``--release`` together. The command refused both calls without a verdict::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The build went on to the own checks and ended with exit status 2 after 3,993 s. Commit fc974ab changed the Makefile so that a release run records nothing; it changes no input of a layout. The sign-off runs below were then called by hand on the same build folder, one at a time:

.. code-block:: shell

   signoff run signoff/demura.toml -j 8 --release --out build/signoff/demura
   signoff run signoff/demura_revb.toml -j 8 --record --out build/signoff/demura_revb
   scripts/run_steps.sh check-clocks
   make own-checks-revb
   make strip-cost
   make handoff REVISION=A -j3
   make handoff REVISION=B -j3

Revision A's final layout is the same file, byte for byte, as that of the clean build of 02c9b98 (the DEF's SHA-256 digests are equal). Revision B's tree stage and global route equal those of run b14 (``runs/revb_route.rst``), but its detailed routing did not repeat b14's exactly: after routing it had 145 slew pins in the flow's count against b14's 144, and setup -1.997 ns against -1.995 ns. The ECO then took another course and ended at 30 setup ends and 96 pins over 0.5 ns, against b14's 4 and 49:

.. code-block:: text

   violations             before    after
   setup                      32       30
   slew at 0.44 ns           568      505
   slew at 0.5 ns            145       96
   detailed route              -        0
   [INFO RCX-0999] The rounds for ends within reach took +0.00 % of area. 34 ends miss setup (34 before), the worst slack is -1.725.

The same flow at the same thread count therefore does not repeat revision B's layout exactly. Revision A's did.

Sign-off
--------

Revision A, under the release bars (``--release``), 3,310 s. The antenna group read the flow's SRAM views with their input gate areas (``[[macro]] lef`` in ``signoff/demura.toml``) and passed with no note. The record group held the figures to ``runs/signoff.csv`` of the build of 02c9b98, which this layout repeats. The lock group was not applicable, since the clone stood outside the project's folder.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 371 s
   PASS  electrical   19 of 19 items passed, 378 s
   PASS  slack        45 of 45 items passed, 394 s
   PASS  clocks       16 of 16 items passed, 733 s
   PASS  ir           2 of 2 items passed, 1268 s
   PASS  routing      6 of 6 items passed, 1407 s
   PASS  rtl          7 of 7 items passed, 1544 s
           note: not a full proof: 314 of 32427 compare points rest on 20000 random cycles (g_color[0].u_lane.product[10], ...)
   PASS  lvs          11 of 11 items passed, 1940 s
   PASS  drc          3 of 3 items passed, 3298 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.68421 hold_slack_ns=0.10107 ... power_mw=125.82 ... wire_length_um=4.0115e+06
   SIGNOFF PASS demura: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Revision B, with ``--record``, 2,765 s:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 276 s
           fail nets: 1 nets break an antenna rule: net6570 on met4 at g_color[1].u_lane.u_ram.u_macro/din0[5] (ratio 830.40, at most 400.00)
   OPEN  electrical   13 of 19 items passed, 403 s
           fail slew/func/ss_100C_1v60: 84 pins over; worst g_bank[3].u_port.hold_data[24]$_DFFE_PP_/D 1.215 ns (at most 0.5), u_receiver.stage_data[19]$_DFFE_PP_/D 1.184 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 5 pins over; worst u_receiver.stage_data[19]$_DFFE_PP_/D 0.843 ns (at most 0.5), ...
           fail slew/func/ff_n40C_1v95: 4 pins over; worst u_receiver.stage_data[19]$_DFFE_PP_/D 0.6138 ns (at most 0.5), ...
           (the same in mode shift)
   OPEN  slack        43 of 45 items passed, 417 s
           fail setup/func/ss_100C_1v60: -1.6679 ns (at least 0), u_reset_pix.sync_n$_DFF_PN0_/Q to u_decoder.g_lane[1].u_lane.u_clock_gate.u_cell/GATE; 7 of 30463 endpoints miss, by 2.773 ns in all
           fail setup/shift/ss_100C_1v60: -0.74565 ns (at least 0), rst_pix_n to u_decoder.g_lane[1].u_lane.u_clock_gate.u_cell/GATE; 2 of 30460 endpoints miss, by 1.049 ns in all
   PASS  clocks       16 of 16 items passed, 739 s
   PASS  ir           2 of 2 items passed, 1088 s
   PASS  routing      6 of 6 items passed, 1166 s
   PASS  lvs          11 of 11 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 2747 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=-1.6679 hold_slack_ns=0.07861 ... power_mw=126.36 ... wire_length_um=4.1099e+06
   SIGNOFF FAIL demura_revb (not signed off): 25 passed; failed: antenna; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The antenna violation is new in this build: the sign-off runs before it read the kit's SRAM LEF, which gives no gate area to the macro inputs, so no net into a macro was checked. ``net6570`` carries ``din0[5]`` to the LUT macros of interpolation lanes 1 and 2, and its met4 side-area ratio is 830.4 against 400 at both pins. The layout tool's ``check_antennas -verbose`` on the same final database, with the same macro views, reports 0 violations, so the flow's antenna repair never saw it. Revision A passed the same check. No attempt at it has been made yet, so it is a plain failure and not on the pending list.

``signoff run signoff/demura_revb.toml --release`` was not run. The failed and open items fail under the release bars, and a release run may not write the record that this revision's new layout needs; the record run above took the time that remained.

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
     - fail: clk_pix 5.588 to 6.350 ns (mean 5.866), skew 0.762 ns; clk_map 5.459 to 5.702 ns; shift means 0.371 ns apart
   * - pins of B against A (``check-pins``), placed and final
     - 
     - pass: strip 51.995 um, 33 west, 33 east, 22 south and 35 north pins
   * - B's netlist is A's synthesized netlist (``check-netlist-source``)
     -
     - pass: ``1c03c14e08e4...d773f5`` in both floorplan records

The clock check ran after the sign-off runs, since it reads their SPEF files; in the build itself it had failed on the missing files. The insertion-delay targets are 3.5 ns at ss, 2.5 ns at tt and 1.8 ns at ff, and both revisions miss them at every corner.

Revision B's routed layout of this build is pictured in ``doc/layout_demura_revb_routed.png``, written by ``make layout_image_final REVISION=B RUN_DIR=build/demura_revb MACRO_VIEWS=build/demura_revb/macros``. Revision A's picture, ``doc/layout_demura_routed.png``, is of the same layout file as before.

Hand-off views
--------------

``make handoff`` wrote the views of each revision into ``build/handoff/demura`` and ``build/handoff/demura_revb`` in about ten minutes each (three sessions at one thread), and ``make handoff-check`` passed on both:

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

What stays open
---------------

- Revision B's antenna violation on ``net6570`` (met4 side area 830.4 against 400 at two LUT inputs), which the layout tool's own check does not report; a fix is to have the flow check antennas with the sign-off's rules and repair that net (a diode or a jumper near the macro pins).
- Revision B's setup at ss (``demura_revb:slack``) and slew at ss, tt and ff (``demura_revb:electrical``), listed in ``signoff/pending`` with the runs that tried them. Release 1.0 waits for them.
- The release bars at demura_revb were not applied.
- The clock insertion-delay targets of the own check, on both revisions (``check-clocks`` in ``signoff/pending``).
- Revision B's detailed routing does not repeat exactly at a fixed thread count, and its ECO then takes another course (b14 against this build). Revision A's layout did repeat.
- The rtl group of both levels compared 314 of 32,427 points by 20,000 random cycles, not by proof (the first named are ``g_color[0].u_lane.product[10]`` to ``[12]``); the group passed with that note.
- The limits files plan 74,000 cells and allow 111,000, where the specification asks for about 37,000; the block has 38,360. The limits are kept as locked.
