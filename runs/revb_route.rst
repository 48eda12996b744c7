Revision B: repair on the global routes, and the first routed layout
====================================================================

In the clean build of 8765a1d, revision B's route stage stopped at its gate with this line::

   global route: overflow 151015, setup WNS -31.702 ns, hold WNS -0.141 ns

Its first global route, on the tree stage's layout, had 1,694 tracks of overflow, with at most 4 tracks over on any gcell edge. The runs below find where the rest came from, and reach revision B's first routed layout. They start from revision B's placement of the netlist with hash ``1c03c14e`` (layout tool on 6 threads) and have their own layout folders ``build/exp/b1`` to ``b6``, which are not kept.

Cause
-----

A scratch session read the tree stage's layout, ran a global route and timed it with global-route parasitics, then ran the route stage's first ``repair_design`` alone. The path from ``u_decoder.g_lane[4].u_lane.value_step[1]`` to ``product[23]`` went from +0.289 ns to -7.953 ns. The repair had put 2,020 buffers into 1,966 nets, chains of one to three ``load_slew`` buffers on single-fanout nets of the lane's adders, each a detour that the congested global route took and the incremental route then took away. The setup repair that followed was taken back (RSZ-9930: it ended worse than it began), hold repair added 565 buffers, and the second ``repair_design`` added 9,359 buffers. The incremental route then left 182,503 tracks of overflow.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Gate line (overflow, setup WNS)
     - Result
   * - clean build of 8765a1d
     - none
     - 151,015, -31.702 ns
     - refused
   * - b1
     - no ``repair_design`` on the global routes
     - 2,023, -1.728 ns
     - refused at the gate of 1,200 and 0.2 ns
   * - b2
     - b1, gate opened
     - 2,023, -1.728 ns
     - detailed routing ended with 5 violations after 20 rounds, and extraction refused the layout (RCX-0577, 8 shorts)
   * - b3
     - b2, clock drivers sized, up to 3 detailed-routing calls
     - 1,960, -2.402 ns
     - call 1: 8 violations, call 2: 0. Routed: 0 DRC, 0 antenna, setup -1.877 ns at ss on 79 ends (TNS -21.2 ns), 230 pins over 0.5 ns
   * - b3, ECO
     - ``repair_routed_timing`` on the routed layout
     - 
     - round 1 failed on DPL-0033 and was undone; nothing changed (79 setup ends, 230 slew pins)
   * - b4
     - revision A's tree bound (``-distance_between_buffers 600``)
     - 12,037, -3.990 ns
     - setup repair on the global routes resized 9,953 cells and added 1,020 buffers
   * - b5
     - b4 without setup repair on the global routes
     - 7,466, -5.317 ns
     - 1,195 hold ends; 1,447 hold buffers took setup from -1.812 to -6.838 ns (RSZ-9492)

The failing ends of b3 after routing, by register group (slow corner, the route stage's extraction):

.. code-block:: text

   34  u_line_control.state -> u_decoder.u_write_arbiter.write_data
    8  u_line_control.state -> u_decoder.u_write_arbiter.write_row
    5  u_line_control.line_count -> g_bank[*].u_port.address_row
    5  u_decoder.g_lane[*].u_lane.value_step -> product
   18  u_decoder.g_lane[*].u_lane.payload -> term
    8  u_line_control.line_count -> g_color[*].u_lane.plane
    2  u_reset_pix.sync_n -> u_decoder.g_lane[*].u_lane.u_clock_gate.u_cell/GATE
    1  u_decoder.u_write_arbiter.word_valid -> payload

The worst is the reset branch into the clock gate of decode lane 1: from the synchronizer at (1717, 19) um under the column to the gate at about (400, 1017) um in channel A west, through 28 buffers (``load_slew`` and ``rebuffer`` cells, alternating ``clkbuf_1`` and ``buf_8``) and an ``or3b_4``, 10.8 ns against a gate clock that arrives 2.7 ns after the pin.

Fix now in the flow
-------------------

- Revision B makes no ``repair_design`` on its global routes (``ROUTE_REPAIR_DESIGN`` = 0 in ``flow/flow.mk``), and keeps the unbounded tree (``tools/pnr.mk``).
- Detailed routing is called again from its own wires while violations remain, up to ``DROUTE_CALLS`` (3).
- Revision B's gate takes up to 2,500 tracks and 3.0 ns of setup, because detailed routing clears the overflow and the extracted setup is better than the global-route estimate (-1.877 against -2.402 ns).

ECO with room, and four attempts at setup before routing
--------------------------------------------------------

The ECO of b3 kept nothing, and its log said why: ``cells fill 95.7 % of the core``. The layout database
reads the kit's decap cells as plain core cells, so ``remove_fillers`` left the 34,238 decap cells that
the route stage's fill had put in (347,658 um2) in the rows, and the repair had no room to buffer or
size. The ECO now removes every ``FILLER_`` cell of the fill before the repair (``flow/eco.tcl``), and
puts the fill back after it.

The route stage's setup repair on b3's global routes was taken back whole (``RSZ-9930``): it goes by
the worst end, which was the reset branch into the clock gate of decode lane 1 (-2.368 ns), and judged
that out of reach. The runs below attack that branch and the rest of the late paths before routing.
Each starts from b3's placement (b9 and b10 from its floorplan) with the ECO fix in place; folders
``build/exp/b3e`` and ``b7`` to ``b10``, not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Gate line (overflow, setup WNS)
     - Result after routing and ECO
   * - b3e
     - b3's routed layout, ECO with the fill removed
     - (1,960, -2.402 ns)
     - 4 rounds kept: setup -1.877 to -1.098 ns, ends 79 to 68, TNS -21.2 to -14.7 ns, pins over 0.5 ns 230 to 185
   * - b7
     - each reset branch to a lane clock gate built as a line of ``buf_8`` repeaters at most 400 um
       apart, its cells and nets kept from repair
     - 2,322, -1.061 ns
     - branches met (+2.6 ns); routed in 3 calls (40, 11, 0 violations); setup -1.340 ns on 51 ends,
       599 pins over 0.5 ns; the ECO's rounds left up to 10,789 router violations and were put back,
       setup stayed -1.338 ns
   * - b8
     - b7, setup repair after the tree aims at 0.8 ns in hand (``SETUP_SLACK_MARGIN``, 0.1 before)
     - 11,554, +0.331 ns
     - refused at the gate: the buffers that bought the slack crowded the channels
   * - b9
     - b7, the logic column held to 70 % during global placement (``COLUMN_MAX_DENSITY``, 60 % before)
     - 3,356, -1.551 ns
     - refused; column density 0.651, channel N east still 0.971
   * - b10
     - b9 with 0.4 ns in hand after the tree
     - 3,431, -0.927 ns
     - refused

Cause
~~~~~

Revision B's channels are where the strip was taken. From placement reports of the clean build of
efed002 (``place/regions.rpt``):

.. code-block:: text

   region           height A  height B  density A  density B
   channel_N_east      75.8      62.2      0.882      0.980
   channel_A_west      78.5      64.9      0.645      0.782
   channel_A_east      78.5      64.9      0.714      0.921
   channel_B_west      97.5      73.1      0.709      0.757

The first global route of that build overflows by 256 tracks on A, 228 of them at the west mouth of
channel A, and by 1,694 on B, mostly in channels A and B beside the column (x = 750 to 1,500 um). Every
change that bought setup before routing added cells to these channels and overflow with them (b8 to
b10); the one that did not (b7) routed, but its channels were then too full for the ECO to place and
route any patch. The failing ends after b3e's ECO are the line-control state and owner fan-out to the
write arbiter (34 ends, the worst -1.098 ns, over about 1,500 um of wire from the column at y = 540 um
to the arbiter at y = 1,490 um, where revision A's repair had room for ``inv_16`` and ``bufbuf_16``
drivers on the same path and meets it by +1.64 ns), then the decode lanes' ``value_step`` to
``product`` and ``payload`` to ``term`` paths.

The ECO's rounds
----------------

The clean build of commit 549f6fc repeated b3e exactly (first global route 1,694 tracks of overflow, 1,960 and -2.402 ns at the gate, two detailed-routing calls to 0 violations, ECO to -1.083 ns in the flow's extraction with 68 failing ends and 185 pins over 0.5 ns). The layout tool's log of that ECO ended:

.. code-block:: text

   [INFO RCX-0911] Round 4 kept: setup slack -1.083, total -16.251, hold slack 0.053, pins at or over limits 197.
   [INFO RCX-0912] Round 5 undone: too little gain.
   ...
   [INFO RCX-0970] The rounds end short of the target (setup, limits), since round 11 was undone for too little gain. -all_gains makes rounds for any gain.

Run b11 repaired the same routed layout with the options that the message names and the rounds where a miss is closing (``-more_rounds -all_gains``, ``ECO_TOOL_ARGS`` in ``tools/pnr.mk``; folder ``build/exp/b11``, not kept):

.. code-block:: text

   [INFO RCX-0911] Round 5 kept: setup slack -1.060, total -16.258, hold slack 0.052, pins at or over limits 183.
   [INFO RCX-0911] Round 7 kept: setup slack -0.512, total -8.497, hold slack 0.052, pins at or over limits 176.
   [INFO RCX-0970] The rounds end short of the target (setup, limits), since round 15 was undone for too little gain.

   violations             before    after
   setup                      79       59
   slew at 0.44 ns           756      676
   slew at 0.5 ns            230      159
   detailed route              -        0

Rounds 10 to 13 left 152 to 164 pins at or over the limits and were undone, each because it brought violations or lost a check that was met (setup -0.504 to -0.527 ns). The options are now in the flow for both revisions; revision A's ECO did not change with them (run a12 of ``runs/clock_tree_slew.rst``). 
The clean build of commit 351dfe3 also moved clock loads across a macro to a net of the same level on their side (``reattach_across_macros``, which cured revision A's two slew pins in run a14). On revision B it moved 5 loads, and the route stage's figures changed:

.. code-block:: text

   global route overflow 1789
   global route: overflow 2434, setup WNS -0.774 ns, hold WNS 0.129 ns
   detailed route call 1: 22 violations
   detailed route call 2: 2 violations
   detailed route call 3: 1 violations
   [WARNING DRT-9910] 1 violations are left after 7 rounds; this call does not close the route.
   violation type: Short  srcs: net:net23098 net:net25983  bbox = (1815.7800, 476.7800) - (1816.9300, 476.9200) on Layer met1
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Setup at the gate was 1.6 ns better than b3's, but the short at the north-west corner of bank 6 stopped the stage, and that build was stopped. Revision B goes back to b3's tree (``CLOCK_MACRO_REATTACH`` = 0 for revision B in ``flow/flow.mk``), whose route is clean.

Run b13 took that build's tree stage of revision B through the route stage again with a fourth detailed-routing call (``DROUTE_CALLS=4`` on make's command line; folder ``build/exp/b13``, not kept), since the router's message said that a further call goes on from the wires. The fourth call ended with 0 violations, and the ECO (with the options of b11) gave:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -0.441, total -1.569, hold slack 0.060, pins at or over limits 476.
   [INFO RCX-0911] Round 3 kept: setup slack -0.441, total -1.379, hold slack 0.061, pins at or over limits 404.

   violations             before    after
   setup                      10        7
   slew at 0.44 ns          1286     1176
   slew at 0.5 ns            415      353
   detailed route              -        0

Setup came within 0.44 ns on 7 ends (b11: -0.512 ns on 59 ends), but the pins over 0.5 ns more than doubled (353 against 159), and the ECO could not take them down in its crowded channels. It was not signed off. Neither layout closes revision B; b13 is the better start for setup, b11 for slew.

Repair that closes the ends within reach
----------------------------------------

The route stage's log of every run above had the same lines after its setup repair on the global routes:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS -4.058, TNS -311.5, area +5.4%): timed in full, it ended worse than it began.
   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period would stay missed.
   [INFO RSZ-9945] The repair goes by the worst end, so some of the 345 ends that miss may be within reach. set_opt_config -close_reachable 1 (PNR_CLOSE_REACHABLE) closes those, for area and time.

The worst end is the reset branch to a lane clock gate, so the repair gave up on the other 344 ends because of one that it judged out of reach. Revision B now passes that setting to the layout tool for its route stage and ECO (``ROUTE_OPT_TOOL_ARGS`` in ``tools/pnr.mk``, through the hook ``route_opt_settings``). The runs below start from the tree stage of the clean build of 02c9b98 (b14, b15), from its placement (b18, whose tree stage builds the repeater lines) or from the tree stage of run b13 (b16, b17), on 6 threads; folders ``build/exp/b14`` to ``b18``, not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After setup repair on the global routes
     - Gate line (overflow, setup WNS)
     - Result
   * - b14
     - ``-close_reachable 1``
     - 96 ends miss (345), TNS -26.1 ns (-129.2)
     - 1,781, -2.456 ns
     - one detailed-routing call to 0 violations; routed -1.995 ns on 31 ends, 144 slew pins; ECO to
       -0.913 ns on 4 ends and 49 pins over 0.5 ns (flow's extraction)
   * - b15
     - b14 and ``-area_per_period 10``, which RSZ-9933 named
     - 99 ends miss, worst -1.708 ns
     - 3,182, -1.560 ns
     - refused at the gate of 2,500 tracks: the cells that bought the slack crowded the channels, as in b8
   * - b16
     - b14 on b13's tree (clock loads moved across macros), 4 detailed-routing calls
     - 1 end misses (197), worst -0.302 ns
     - 3,104, -4.726 ns
     - refused: hold repair then met 983 ends with only 344 buffers in packed rows (RSZ-9481), and the
       shift-mode padding added 344 delay cells
   * - b17
     - b16 with the setting lifted for hold repair
     -
     -
     - stopped during its route stage to free cores for b18 and the clean build
   * - b18
     - b14 with the reset branches built as repeater lines (``ENABLE_LINE_SPACING=400``, as b7)
     - 153 ends miss, none came in (RSZ-9944)
     - 2,208, -0.487 ns
     - one detailed-routing call to 0 violations; routed -0.388 ns on 20 ends, 564 slew pins; ECO to
       -0.384 ns on 20 ends (the decode lanes' ``value_step`` to ``product`` paths first) and 378 pins
       over 0.5 ns

The repeater lines of b18 took the reset branches off the list of failing ends again, as in b7, and setup at the gate went from -2.456 to -0.487 ns. But the setup repair on the global routes then found no end within reach (RSZ-9944), and the routed layout had 564 pins over 0.5 ns, which the ECO took only to 378 in 18 kept rounds. b14 is the better layout on both counts that sign-off judges (5 setup ends against 20 in the flow's extraction, 49 slew pins against 378), and the flow now builds revision B as b14 did: the setting of b14 on, the repeater lines off.

Sign-off of b14's final layout (``signoff run signoff/demura_revb.toml --only slack,electrical -D layout=... -D macros=...``):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 509 s
           fail slew/func/ss_100C_1v60: 51 pins over; worst load_slew91627/A 0.7483 ns (at most 0.5), load_slew91584/X 0.7477 ns (at most 0.5)
   OPEN  slack        44 of 45 items passed, 510 s
           fail setup/func/ss_100C_1v60: -0.8945 ns (at least 0), u_reset_pix.sync_n$_DFF_PN0_/Q to u_decoder.g_lane[1].u_lane.u_clock_gate.u_cell/GATE; 5 of 30463 endpoints miss, by 1.554 ns in all

Against the clean build of 02c9b98 (-0.625 ns on 35 ends, 4.3 ns in all, 126 slew pins, worst 1.214 ns), the failing ends went from 35 to 5 and the slew pins from 126 to 51, while the worst end lost 0.27 ns. That end is still the reset branch into a lane clock gate: from ``u_reset_pix`` through a ``mux2_4``, 27 ``load_slew`` and ``rebuffer`` cells and an ``or3b_4`` to the gate of decode lane 1, 9.7 ns of data path against a gate clock 3.0 ns earlier than the synchronizer's.

The 20 nets left over the limit in b14 (the layout tool's count) are of two kinds: five repeater chains of one to three ``buf_2`` and ``buf_4`` cells over 260 to 730 um of wire at the south edge (x = 630 to 1,020 um, y = 5 to 500 um), the map-data path from the receiver's input stage, and small gates (``nor2b_1``, ``a22oi_1``, ``nor3_1``) on 30 to 140 um nets in decode lane 4's packer in channel N west (x = 550 to 680 um, y = 1,500 to 1,530 um), where the rows are full.

An own patch for the last slew pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` has its own patch (``mend_slew_violations``: a larger driver of the same family, or a ``clkbuf_8`` halfway to the loads, then an incremental global route and a detailed route of the touched nets) for a layout tool without an ECO command. A scratch run applied it after the tool's ECO on the routed layout of the clean build of 02c9b98 (159 pins over 0.5 ns by the flow's count). It changed 63 nets, and the detailed route of the patch in the crowded channels ended with 26 violations (24 shorts, 2 spacing) after 10 rounds; extraction then refused the layout (``RCX-0577, 36 faults``). It is not in the flow.

Open
----

Revision B is built as run b14: b3's floorplan, placement and tree, the route stage and ECO with ``-close_reachable 1``. In the flow's extraction it misses setup by 0.913 ns on 4 ends and has 49 pins over 0.5 ns at ss; sign-off of the same layout found 5 ends (-0.8945 ns) and 51 pins. The worst ends are the reset branches from ``u_reset_pix`` to the decode lanes' clock gates, which the repeater lines meet (b7, b18) only at a cost of several hundred slew pins in the channels, and the line-control fan-out to the write arbiter. A fix needs more routing room in channels A and B than the strip leaves them, or fewer wires across them: a floorplan that takes the strip's rows from channel N and the north margin rather than channels A and B, or a placement of the write arbiter and line control that shortens the fan-out across channel A. The release build of commit 1fd7ced ran this flow and ended at 7 setup ends (-1.668 ns) and 84 slew pins at sign-off, since its detailed routing did not repeat b14's exactly (``runs/release_1_0.rst``).
