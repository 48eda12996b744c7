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
