Revision B: a slew patch with buffers in free sites
===================================================

Revision B's sign-off stays open on its electrical group alone: in the release build of 4a9a433 its slow-corner slew report lists 50 pins over the 0.5 ns limit (its summary reads 51), worst ``wire56439/A`` at 0.998 ns, and one SRAM output over its load limit (``signoff/pending``). Five attempts had missed (the pending row names them). This record gives the sixth: a patch after the ECO that puts one buffer on each failing net and moves no other cell. It was run on copies of that build's revision B folders (``/var/cache`` experiment folders, laypnr at 8 threads); the trial stage is not in the flow, since it was not kept.

Which nets: the flow's extraction against the kit's
-----------------------------------------------------

The flow extracts with the platform's rules, sign-off at ss with the kit's slow-corner rules (``rules.openrcx.sky130A.max.calibre``). On the ECO's layout, the share of sign-off's 50 pins that each extraction puts over a lower limit, with the nets that a patch at that limit would touch:

.. list-table::
   :header-rows: 1

   * - Limit in the flow (ns)
     - Platform rules: nets over / sign-off pins caught
     - Kit's slow-corner rules: nets over / sign-off pins caught
   * - 0.40
     - 555 / 49
     - 593 / 50
   * - 0.42
     - 316 / 49
     - 358 / 50
   * - 0.44
     - 165 / 46
     - 206 / 49
   * - 0.46
     - 80 / 42
     - 112 / 46
   * - 0.48
     - 35 / 34
     - 48 / 41

Per pin, the kit's rules in the layout tool read 0.81 to 1.16 times sign-off's slew: low on the long nets of large drivers (wire resistance), high on short nets of small gates. So the trial chose nets by length on the kit's rules: nets of more than 500 um of wire over 0.42 ns, and shorter nets over 0.46 ns, which together catch every pin of sign-off's list. That gave 225 nets: 173 long ones (most driven by ``inv_12``, ``inv_8``, ``clkinv_8``, ``buf_12`` or ``clkbuf_16`` over 500 to 1,300 um) and 52 short ones (``sedfxtp_1`` registers and small gates such as ``o31ai_1``, ``a221oi_1`` and ``nand4_1`` over 50 to 250 um).

The edits: a ``buf_8`` repeater halfway between driver and loads on a long net (a ``clkbuf_16`` on a clock net), a ``buf_4`` beside the driver on a short net with a driver of size 1 or 2, and a ``buf_4`` beside the SRAM output. Fill and decap cells were removed first (52,314 cells), and every other cell was LOCKED.

Trial 1: the legalizer places the buffers
-----------------------------------------

With the buffers put at their ideal points and left to legalization:

.. code-block:: text

   [WARNING DPL-9537] On the routed layout 117 cell(s) moved over 12 rows, patch_slew56893 by 628.6 um, since no place was free nearer.
   [INFO GRT-0752] Incremental routing of 387 nets left an overflow of 3027.
   detailed route of the patch: 2198 violations

It was stopped in its first rip-up round.

Trial 2: buffers only where a free site is near
-----------------------------------------------

The second trial mapped the free sites of every row (cells, hard blockages and macro halos taken out) and put each buffer in the free site nearest to its point, trying 0.4, 0.6, 0.3, 0.7, 0.2 and 0.8 of the way for a repeater and 0.1 and 0.2 for a driver buffer, within 15 um; a net with no free site there kept its wires. Result:

.. code-block:: text

   before the patch: setup 0, hold 0, nets to patch 225, slew at 0.5 ns 65, capacitance 1, antenna 0
   slew patch: 118 repeaters, 6 driver buffers, 1 SRAM outputs buffered, 101 nets left with no free site near
   [WARNING DPL-9537] On the routed layout 1 cell(s) moved over 12 rows, patch_macro_out56891 by 130.3 um
   detailed route of the patch: 17 violations
   detailed route rip-up round 1: 27 nets routed anew, 4 violations
   detailed route rip-up round 2: 8 nets routed anew, 9 violations
   detailed route rip-up round 3: 15 nets routed anew, 0 violations
   [WARNING ANT-9311] Nets with guides and no wire: 15 (_05799_, net4736, net4737). Their guides are not checked.
   [INFO GRT-0012] Found 576 antenna violations.
   [WARNING DRT-9910] 116 violations are left after 9 rounds; this call does not close the route.
   patch not kept: 116 routing violations left; the ECO's layout goes on unchanged

The legalizer found the SRAM output's buffer no site nearer than 130 um. The third rip-up round ended with 0 violations and left the 15 nets that it took up without wires; the antenna repair on that layout and its route then ended at 116 violations.

Of the 32 nets behind sign-off's 50 pins, 12 got a buffer (all long nets) and 20 found no free site within 15 um of any of their points: all 12 short ones, among them the worst four (``g_bank[0].u_port.hold_data[15]``, ``_07222_`` behind ``o31ai_1`` ``_36040_``, ``u_decoder.g_lane[1].u_lane.term_meta[12]`` and ``_04778_`` behind ``a221oi_1`` ``_33597_``), and 8 long ones, among them two clock nets (``clknet_5_1_0_clk_pix`` and ``clknet_5_9__f__00501_``). Even routed clean, the patch could not have passed sign-off. Growing those drivers in place needs 1 to 5 free sites beside them (``sedfxtp_1`` to ``sedfxtp_2`` or ``_4``, ``o31ai_1`` to ``o31ai_2``, ``a221oi_1`` to ``a221oi_2``): on the same map, none of the 11 small drivers has a free site on either side.

Cause
-----

The map of free sites (fill and decap removed) in 100 um squares shows no room along the channels where these nets lie: in channel N (y about 1,400 to 1,500 um) the west squares from x = 100 to 700 um hold 3 to 62 um2 of free row each, and channel A's west squares (y about 1,000 um, x = 400 to 600 um) 0 to 3 um2; the column (x = 1,500 to 1,800 um) holds 3,100 to 5,100 um2 in most squares. Cell density by region of the final layout (``flow/report_route_regions.tcl``, now in ``runs/revision_b_strip.rst``):

.. code-block:: text

   region           revision A  revision B
   column              0.546      0.615
   channel_N_west      0.894      0.885
   channel_N_east      0.938      0.982
   channel_A_west      0.732      0.853
   channel_A_east      0.759      0.943
   channel_S_west      0.721      0.827

Revision B's channels are 13.6 to 24.4 um lower than A's and take what the column, held to 0.60 during global placement (``COLUMN_MAX_DENSITY``), does not hold. At 0.85 to 0.98 the rest of the rows is split into gaps narrower than a ``buf_4``. The slew misses are where that logic drives 50 to 250 um of detoured wire with small cells, and no cell can be added or grown there without moving others, which the earlier patch with rip-up did with worse results. What fills them, by cell area in revision B's channels (the final layout, fill and decap left out): decode-lane registers and cells named for them 31 %, unnamed logic cells 26 %, repair buffers 16 %, the receiver 7 %, the rest of the decoder 6 %, bank ports 4 %, the clock tree 3 %. Both revisions keep most of the decode lanes' named cell area in the channels (148,000 of 206,000 um2 on revision A, 133,000 on revision B): the plan's column holds at most 60 % and the rest spreads out, and on revision B the same spill meets channels 13.6 to 24.4 um lower. Room in the channels has to come from placement: less logic in them, or cells kept small there by a density cap, with the column taking more. A trial of the column held to 70 % (b9 of ``runs/revb_route.rst``) was refused at the gate of detailed routing with an older tree; a new one would have to meet setup and the gate with the present flow.

Two placement trials
--------------------

Two runs of revision B from its floorplan to the ECO then tried to give the channels room, on copies of the release build's synthesized netlist and floorplans, at the flow's 6 threads:

- p4, the column held to 66 % during global placement (``COLUMN_MAX_DENSITY``, 60 % in the flow). Placement ended with the column at 0.640 and the channels 2 to 7 points lower (channel A west 0.746 against 0.782, channel S west 0.734 against 0.802), with clk_pix at +0.532 ns against +0.777 ns. The global route was refused at the gate: ``global route: overflow 2906, setup WNS -1.395 ns`` against 1,843 and -0.073 ns in the release build.
- p5, p4 with the repair after the tree kept 20 % from the slew and load limits (``-slew_margin 20 -cap_margin 20`` added to its ``repair_design`` calls). It passed the gate (1,952 tracks, +0.097 ns) and routed in two calls (292, then 0 violations), but the repair had put its cells back into the channels: after routing the channels held 0.76 to 0.99 of their rows again (channel N east 0.990, channel A east 0.943) and the column 0.676. The routed layout had 187 pins over 0.5 ns (128 in the release build), and the ECO left 106 (41), one setup end at -0.030 ns and one SRAM output over its load limit.

Neither was kept. The channels fill to what the rows hold whatever the placement leaves there, because the repairs put their buffers beside the cells that they serve, and those stand in the channels.

What changed in the flow
------------------------

The trial stage is not kept. Two things came of it:

- ``flow/report_route_regions.tcl`` writes each region's cell density of the final layout, and ``scripts/strip_cost.py`` prints it as a table of ``runs/revision_b_strip.rst``.
- The rip-up round that left 15 nets without wires while it reported 0 violations is a weakness of the route stage's rip-up rounds too. The route stage counted unrouted nets into its report but went on; it now stops on unrouted nets or router violations, and the ECO drops a patch that leaves any unrouted net (``unrouted_nets`` in ``flow/repair.tcl``). The count was seen to fail on a bad input: on revision B's routed layout of 4a9a433 it reads 0, and 1 (``_07222_``) with that net's wire destroyed. The release build's route reports read 0 unrouted nets and 0 router violations on both revisions, so its layouts are what this flow builds.
