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

Open
----

Revision B keeps b3's floorplan, placement and route flow with the ECO of b11, the best of these runs. It misses setup by about 0.5 ns in the flow's extraction and has about 160 pins over 0.5 ns at ss. A fix needs more routing room in channels A and B than the strip leaves them, or fewer wires across them: a floorplan that takes the strip's rows from channel N and the north margin rather than channels A and B, or a placement of the write arbiter and line control that shortens the fan-out across channel A. The final clean build's figures are in ``runs/signoff_clean_build.rst``.
