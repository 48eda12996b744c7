Revision B: the reset synchronizer clocked ahead of its leaf
============================================================

In the release build of commit a692541 (``runs/release_1_0.rst``) revision B's sign-off missed setup by 0.895 ns at ss in mode func, on 5 ends, and its worst three ends were the reset branches from ``u_reset_pix.sync_n`` to the enables of the clock gates of decode lanes 1, 4 and 2. This record finds the cause in the clock tree, moves the synchronizer's clock, and follows the change through the route stage, where two further changes were needed.

Cause
-----

Sign-off's worst path of revision B in that build (``timing/func/ss_100C_1v60/setup.rpt``), shortened:

.. code-block:: text

   Startpoint: u_reset_pix.sync_n$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_pix)
   Endpoint: u_decoder.g_lane[1].u_lane.u_clock_gate.u_cell (rising clock gating-check end-point clocked by clk_pix)
     6.0120 ^ u_reset_pix.sync_n$_DFF_PN0_/CLK        15 tree stages, leaf clkbuf_leaf_517_clk_pix
     7.3745 v _29516_/X (mux2_4)                      scan-mode reset bypass
    15.8045 ^ u_decoder.g_lane[1].u_lane.u_clock_gate.u_cell/GATE   after 27 repeaters and an or3b
    15.4503 ^ ... u_clock_gate.u_cell/CLK             6 tree stages (2.950 ns after the edge)
   -0.8945   slack (VIOLATED)

The launching register was clocked at a leaf like any other, 6.01 ns after the clock edge at the pin, while the clock gate that captures was clocked 2.95 ns after it: the path lost 3.06 ns to the tree before its first wire. A scratch timing session on the same final layout and sign-off's parasitics read the clock arrivals of all eleven clock gates at ss, 2.31 to 4.60 ns (the decode lanes 2.31 to 3.26 ns), against 6.01 ns at the synchronizer. At ff the synchronizer's clock arrived at 2.17 ns and the gates' at 0.83 to 1.66 ns.

The cost of an earlier launch falls on hold: the synchronizer also drives the asynchronous reset pins of about a thousand registers, whose removal checks at ff held 0.27 ns at worst (the same session: of the 1,068 ends from the synchronizer, 9 had under 0.3 ns of hold slack, 75 under 0.5 ns and 192 under 0.8 ns). The recovery checks at ss held 2.82 ns at worst.

Change
------

The tree stage moves the clock pin of each register named by ``EARLY_CLOCK_REGISTERS`` (``u_reset_pix.sync_n*``) to a ``clkbuf_4`` of its own, placed beside it and fed from the ungated clk_pix tree net whose driver arrives about ``EARLY_CLOCK_ADVANCE`` (2.0 ns) before the register's own clock at ss, nearest the register among such nets (``advance_register_clocks`` in ``flow/clock_tree.tcl``). Only nets of the register's own tree are candidates: the first trial picked ``clknet_2_1_0__00506_``, a net below a clock gate, which would have stopped the synchronizer's clock whenever that gate was shut, and was stopped before routing. Hold repair in the same stage then pads the removal checks that need it. An advance of 2.0 ns at ss is about 0.7 ns at ff, which the hold figures above allow for most ends without padding. Revision A met these branches with its own tree and is built as before (``EARLY_CLOCK_ADVANCE = 0``).

Tree stage, revision B (the stage's own report, placement parasitics):

.. code-block:: text

   register u_reset_pix.sync_n$_DFF_PN0_ clocked from clknet_6_4_0_clk_pix (driver at 3.166 ns, 717 um away), 5.261 ns at its own leaf

.. list-table::
   :header-rows: 1

   * - Tree stage of revision B
     - release build of a692541
     - synchronizer clocked early
   * - clk_pix setup WNS at ss (ends)
     - -0.567 ns (1)
     - +0.569 ns (0)
   * - hold ends found by the second hold repair
     - 1,586
     - 1,547
   * - hold buffers inserted by it
     - 1,434
     - 1,396
   * - delay cells for hold in mode shift
     - 11
     - 9

Route stage
-----------

Run r1 took the new tree stage through the route stage unchanged. Setup repair on the global routes kept 4,546 resized cells (4,024 up), most of them on paths that met (the repair's own message RSZ-9969 says so, and names ``-few_cells`` for failing paths alone), and the overflow after the repair rose to 3,088 tracks, over the gate of 2,500. The rise lay in the lane area west of the logic column: between x = 400 and 800 um and y = 800 and 1,200 um the congestion report counted 1,262 tracks over, against 109 in the release build. The stage stopped at its gate.

Run r2 gave that repair the option that changes only cells of failing paths (``ROUTE_REPAIR_TOOL_ARGS`` in ``tools/pnr.mk``, revision B only). It resized 181 cells, and the gate read 1,843 tracks and -0.073 ns. Detailed routing then ended its third call with one short on met2 at (815.28, 1060.53) um between ``net597`` and ``net9044``, where more nets than tracks met, and extraction refused the layout (RCX-0577). The clean build of eaca195 repeated that route exactly, to the same short.

Run r3 added rounds of rip-up after the calls (``DROUTE_RIPUP_ROUNDS``, 3, in ``flow/route.tcl``): the wires of the nets named in the last violation report are destroyed and the router is called again. The first round rerouted the two nets and left 5 violations, the second rerouted the 7 nets named then and left 0.

.. list-table::
   :header-rows: 1

   * - Route stage of revision B
     - release build of a692541
     - r1
     - r2
     - r3
   * - overflow at the first global route (tracks)
     - 1,694
     - 1,645
     - 1,645
     - 1,645
   * - overflow after repair, at the gate (tracks)
     - 1,781
     - 3,088
     - 1,843
     - 1,843
   * - setup WNS at the gate (ns)
     - -2.456
     - -1.210
     - -0.073
     - -0.073
   * - detailed-route violations after calls 1, 2, 3
     - 0 after call 1
     - not run
     - 3, 1, 1
     - 3, 1, 1, then 5 and 0 after rip-up
   * - routed setup WNS clk_pix at ss, flow's extraction (ends)
     - -1.995 ns (31)
     - not run
     - not extracted
     - +0.041 ns (0)
   * - routed slew pins over 0.5 ns, capacitance pins
     - 144, 0
     - not run
     - not extracted
     - 128, 1

Runs r1 to r3 ran in the experiment folder from the same tree stage; r3 is the route stage of commit f2000b4.

ECO, antenna stage and sign-off of run r3
-----------------------------------------

The ECO stage found no setup or hold end and mended slew (the flow's extraction, every corner):

.. code-block:: text

   violations             before    after
   setup                       0        0
   hold                        0        0
   slew at 0.44 ns           661      539
   capacitance                 1        1
   antenna                     0        0
   slew at 0.5 ns            128       41
   hold in mode shift          0        0
   detailed route              -        0

The antenna stage found no pin over its ratio and passed the ECO's layout on. The clean build of f2000b4, started while r3 ran, repeated r3's route stage to the same DEF, byte for byte (``cmp`` of ``route/demura.def`` and ``final/demura.def``), and was stopped during revision A's sign-off run, since the slew patch below was to be tried first; it recorded nothing.

``signoff run signoff/demura_revb.toml --only slack,electrical,antenna -j 4`` on r3's final layout, with the pending list of f2000b4:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 220 s
   FAIL  slack        45 of 46 items passed, 398 s
           fail pending/*: nothing fails under the pending row demura_revb:slack: remove the row
   figures: period_ns=12.5 setup_slack_ns=0.21823 hold_slack_ns=0.086665

Every timing item passed: setup at ss in both modes with 0.218 ns in hand, hold with 0.087 ns. The group failed only on its pending row, which the setup miss no longer needs, and the row was taken out of ``signoff/pending``. The electrical group stayed open: 51 pins over 0.5 ns at ss and 8 at tt, worst ``wire56439/A`` at 0.998 ns (the 202 um net from the ``sedfxtp_1`` ``g_bank[0].u_port.hold_data[15]`` to its repeater), and one SRAM output over its capacitance limit, ``g_bank[3].u_port.u_ram.u_macro/dout1[19]`` at 44.06 fF against 27.56 fF.

.. list-table::
   :header-rows: 1

   * - Revision B, sign-off
     - release build of a692541
     - r3 (layout of f2000b4)
   * - setup WNS at ss, mode func (ends)
     - -0.8945 ns (5)
     - +0.218 ns (0), both modes
   * - hold WNS
     - +0.080 ns
     - +0.087 ns
   * - slew pins over 0.5 ns at ss / tt / ff
     - 51 / 0 / 0
     - 51 / 8 / 0
   * - capacitance pins
     - 0
     - 1

A whole run, ``signoff run signoff/demura_revb.toml -j 8`` on r3's final layout with the pending list of 34c1bc4 (without ``--record``; 2,831 s, most of it in drc):

.. code-block:: text

   OPEN  electrical   9 of 19 items passed, 369 s
   PASS  slack        45 of 45 items passed, 379 s
   PASS  lvs          11 of 11 items passed, 1674 s
   PASS  drc          3 of 3 items passed, 2831 s
   FAIL  record       18 of 20 items passed, 0 s
           fail excepted_endpoints: 2360, recorded as 2350 (within 0.02)
           fail setup_slack_ns: 0.21823, recorded as -0.8945 (within 0.25)
   figures: ... cell_area_um2=7.5729e+05 wire_length_um=4.0982e+06 power_mw=126.28 period_ns=12.5 setup_slack_ns=0.21823 hold_slack_ns=0.086665 ...
   SIGNOFF FAIL demura_revb (not signed off): 27 passed; failed: record; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults

The other 24 groups passed as well (design, size, bench, structure, grid, crossings, coverage, placement, antenna, equiv, parasitics, macros, corners, exceptions, clocks, constrained, sdc, gatesim, power, ir, routing, mutants, rtl, goals). The record group compares with ``runs/signoff.csv``, which holds the release build of a692541: setup slack changed from -0.8945 to +0.218 ns and the excepted endpoints from 2,350 to 2,360, so the record must be written again by the next ``make signoff`` of a clean build, which has not been run to its end yet.

The own clock check on r3's final layout and sign-off's parasitics (``make check-clocks REVISION=B``), at ss in mode func:

.. code-block:: text

   func   clk_map  all          570    5.489    5.537    5.770    0.281
   func   clk_pix  all        10059    5.505    5.782    6.148    0.643
     early by design: u_reset_pix.sync_n$_DFF_PN0_/CLK at 3.749 to 3.749 ns, 1.755 ns before the earliest sink
   shift: mean insertion delay of clk_map 5.537 ns and clk_pix 5.782 ns differ by 0.245 ns

The synchronizer leads the earliest other sink by 1.755 ns at ss and 0.620 ns at ff. clk_pix skew is 0.643 ns against 0.625 ns and the insertion delay targets are missed as before (``signoff/pending``); the shift means, 0.369 ns apart in the release build, are now within 0.3 ns.

A slew patch after the ECO
--------------------------

A trial stage between the ECO and the antenna stage mended, on r3's ECO layout, the 119 pins that the flow's extraction put over 0.48 ns (sign-off read 98 over 0.48 ns and 51 over 0.5 ns) and the SRAM output over its capacitance limit: 47 nets got a larger driver of the same family or a ``clkbuf_8`` (``mend_slew_violations`` of the ECO's own path), and the SRAM output a ``buf_4`` beside the pin; only changed cells and their neighbours moved, the touched nets were routed incrementally, with the rip-up rounds of r3, and the stage was to keep the patch only if it left no routing violation and fewer slew or capacitance pins with nothing else worse. The rows there are full: legalization moved 48 cells up to 194 um (``rebuffer22392``, DPL-9537). The patch routed clean after two rip-up rounds (8, then 3, then 0 violations) but left:

.. code-block:: text

   violations             before    after
   setup                       0       14
   hold                        0       71
   slew at 0.48 ns           119      105
   slew at 0.5 ns             41       86
   capacitance                 1        1
   antenna                     0        0

so it was not kept, and the stage is not in the flow. Slew on revision B stays open: the pins left are on nets that go round full rows in the channels, where a larger cell or a new buffer finds no room near its net.

Slew repair on the global routes again (run r4)
-----------------------------------------------

Revision B's route stage makes no slew repair on its global routes, since that repair had cost 7.9 ns on a decode-lane path with the tree of the time. With the synchronizer clocked early and setup met at global route in r3, run r4 repeated r3's route stage from r3's tree with ``ROUTE_REPAIR_DESIGN = 1`` on the command line (so ``repair_design`` ran before and after the setup repair), at 4 threads in the experiment's build folder. The route log of r4 against r3's:

.. code-block:: text

   route stage of r4
   [INFO RSZ-0034] Found 118 slew violations.
   [INFO RSZ-0038] Inserted 947 buffers in 907 nets.
   [INFO RSZ-0039] Resized 882 instances.
   [INFO RSZ-0094] Found 225 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 3384 buffers.
   [INFO LPN-0116] The worst path runs from u_decoder.g_lane\[2\].u_lane.payload\[123\]$_DFFE_PP_/CLK to u_decoder.g_lane\[2\].u_lane.term\[0\]\[13\]$_DFFE_PP_/D, with slack -3.596.
   [INFO RSZ-0034] Found 245 slew violations.
   [INFO RSZ-0038] Inserted 994 buffers in 975 nets.
   global route: overflow 29215, setup WNS -4.388 ns, hold WNS 0.091 ns
   Error: route.tcl, 63 global route is not ready for detailed routing

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers of the slew repair
     - Setup ends failing after the setup repair
     - Overflow after the repairs (tracks)
     - Setup WNS at global route (ns)
   * - r3 (no slew repair)
     - 0
     - 0 (``-few_cells``)
     - 1,843
     - -0.073
   * - r4 (slew repair before and after)
     - 947, then 994
     - 225
     - 29,215
     - -4.388

The buffers of the first repair go onto the detoured global routes in the crowded channels, the incremental route then detours the lane paths further, setup falls by about 3.5 ns, and the second repair's buffers take the overflow from 2,592 to 29,215 tracks. The stage stopped itself at its gate after 263 s, as the flow means it to, and r3's route stage was put back in the experiment's folder. The cause is the same as that of the first finding: in revision B's channels a repair on global routes buys buffers for detours that the next route takes away. The flow is unchanged.

Open
----

Revision B's flow of f2000b4 meets setup and hold at sign-off; its electrical group is open on 51 slew pins and one SRAM output capacitance (``signoff/pending``). A clean build of this flow with ``make signoff`` and a run under the release bars have not been made yet; the release record (``runs/release_1_0.rst``) is still that of a692541.
