Revision A: clock slew at sign-off
==================================

The clean build of 8765a1d failed two sign-off groups on revision A's routed layout. The clocks group found 24 register clock pins at up to 154.19 ps at tt_025C_1v80 (limit 150 ps), first ``u_decoder.g_lane[1].u_lane.pack_data[58]$_DFFE_PP_/CLK``. The electrical group found 30 pins over the SDC's 0.5 ns at ss_100C_1v60, worst ``antload40/A`` and ``clkbuf_leaf_0__00506_/A`` at 0.65 ns, and the SRAM output ``g_bank[4].u_port.u_ram.u_macro/dout1[2]`` at 28.34 fF against 27.56 fF. This record finds the causes and the fix now in the flow.

All runs below start from the same placement of the netlist with hash ``1c03c14e`` (revision A, layout tool on 6 threads, except where noted) and have their own layout folders ``build/exp/a1`` to ``a8``, which are not kept.

Causes
------

The sign-off SPEFs of the clean build were read with the final layout in the layout tool, one corner at a time.

- The 24 clock pins sit behind three leaf drivers: ``clkbuf_leaf_49__00501_`` (``clkbuf_4``, 9 pins), ``clkbuf_leaf_104__00507_`` (``clkbuf_4``, 17 pins) and the leaf buffer of one clock gate. ``pack_data[58]`` reads 0.152 ns at tt and 0.247 ns at ss, so the tt limit of 150 ps is about 0.243 ns at ss on this block (ratio 1.62).
- The pins over 0.5 ns at ss are on the upper levels of the tree: a ``clkbuf_16`` drives a net of several hundred microns to a few leaf buffers and the tree builder's ``antload`` cells. The data pins behind them were within 0.5 to 0.56 ns in the flow's own extraction.
- On the tree stage's placement estimates ``clkbuf_leaf_0__00506_/A`` reads 0.31 ns and ``pack_data[58]/CLK`` 0.133 ns. On the global routes of the route stage they read 0.688 and 0.234 ns, and at sign-off 0.65 and 0.247 ns. Placement estimates read about half the routed clock slew here, so neither the tree builder nor the tree stage's repair saw these nets as slow. Global-route estimates are within 10 % of sign-off.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree options (``tools/pnr.mk``) and route stage
     - Insertion delay at ss, tree estimate (ns)
     - Routed: pins over 0.5 ns at ss (flow)
     - Routed: register clock pins over 0.22 ns at ss (flow)
     - Setup WNS after route (ns)
   * - clean build of 8765a1d
     - ``-max_skew 0.3``
     - 4.93 to 5.21
     - 40
     - not counted (sign-off: 24 pins over 150 ps at tt)
     - +0.277 (sign-off)
   * - a1
     - ``-max_slew 0.2``
     - 4.88 to 5.05
     - about 20 tree pins, worst 0.75
     - 2 over 0.24, worst 0.292 (a clock gate)
     - not read
   * - a2
     - ``-max_slew 0.2 -distance_between_buffers 300``
     - 7.35 to 7.58
     - 0 (all tree pins within 0.45)
     - 33, worst 0.241
     - +0.049
   * - a3
     - stock tree, clock drivers sized on the global routes (7 sized, 21 nets left behind ``clkbuf_16``)
     - 4.93 to 5.21
     - 54
     - not read
     - +0.378
   * - a4
     - ``-distance_between_buffers 600``, drivers sized (14)
     - 5.17 to 5.42
     - 2, both 0.50
     - 10, worst 0.2203
     - +0.643
   * - a6
     - a4 with the ECO stage (``repair_routed_timing``)
     - 5.17 to 5.42
     - 2 (ECO: 96 to 91 pins over 0.44 ns)
     - as a4
     - +0.643
   * - a7
     - a6, and a twin ``clkbuf_16`` on the same input for each net that no size cured (13 twins)
     - 5.17 to 5.42
     - 32, and 1 capacitance
     - not read
     - ECO dropped; +0.139

``signoff run signoff/demura.toml --only electrical,clocks`` on the final layout of a6 (``-D layout=build/exp/a6/final``) printed::

   OPEN  electrical   17 of 19 items passed, 163 s
           fail slew/func/ss_100C_1v60: 2 pins over; worst antload57/A 0.5041 ns (at most 0.5), clkbuf_leaf_11__00502_/A 0.5041 ns (at most 0.5)
   PASS  clocks       16 of 16 items passed, 320 s

The capacitance of the SRAM output was within its limit there. The two pins are on ``clknet_7_0__f__00502_``, which a ``clkbuf_16`` already drives, so no size cures it.

Fix
---

- The tree of revision A is built with ``-distance_between_buffers 600`` (``tools/pnr.mk``). 300 um also cured the upper nets but added 2.4 ns of insertion delay; 600 um added about 0.2 ns.
- The route stage sizes clock drivers on its global routes (``size_clock_drivers`` in ``flow/clock_tree.tcl``), one step within their family, until no register clock pin is over ``CLOCK_SINK_SLEW_MAX`` (0.22 ns at ss, for 150 ps at tt) and no other tree pin over ``CLOCK_NODE_SLEW_MAX`` (0.45 ns), or no size is left.
- The ECO stage repairs the routed layout with the layout tool's own command, with 12 % of the slew limit and 10 % of each capacitance limit in hand (``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``), and drops the patch if any count at the SDC's limit rises.
- Twins of ``clkbuf_16`` drivers (a7) were taken out again: the route that followed had 32 pins over 0.5 ns.

The two pins: a net across a macro
----------------------------------

Runs a12 to a14 start from the clean build of commit 549f6fc, whose revision A matched a6 (first global route 256 tracks of overflow, 322 at the gate, 0 router violations, the same two pins). Their folders ``build/exp/a12`` to ``a14`` are not kept.

The net of the two pins was read from the routed layout with the layout tool's database commands:

.. code-block:: text

   net clknet_7_0__f__00502_, routed wire 1,172.3 um
     clkbuf_7_0__f__00502_/X    clkbuf_16   driver  (1035.5, 1028.2)
     clkbuf_leaf_11__00502_/A   clkbuf_4    load    (1047.9,  560.3)
     clkbuf_leaf_12__00502_/A   clkbuf_4    load    (1041.0, 1069.0)
     antload57/A                clkinvlp_2  load    (1049.7,  563.0)
   macro g_bank[4].u_port.u_ram.u_macro           (815.6, 603.8) to (1498.7, 1020.4)

The driver stands north of bank 4 and a leaf buffer south of it, 470 um apart in a straight line. The macro blocks met1 to met4, so the route went west round it through the gap at x = 752 to 815 um, and the clkbuf_16 drove 0.32 pF. Cause: the tree builder clusters sinks by distance alone. At the tree stage of that build, 10 loads of clock nets lay across a macro from their driver, in the sense that both L-shaped paths between them meet a macro.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from the clean build of 549f6fc
     - First / gate overflow
     - ECO: slew misses at 0.44 / 0.5 ns, after
     - Result
   * - a12
     - the routed repair with ``-more_rounds -all_gains``, from the same routed layout
     - 256 / 322
     - 84 / 2
     - the same rounds as without: round 3 undone (6 pins over), no further round
   * - a13
     - a12, then the layout tool's repair of the standing clock tree with a slew aim of 0.44 ns
     - 256 / 322
     - 101 / 2
     - clk_pix skew 789 to 635 ps in the flow's extraction, register clock-pin slew 220 to 300 ps, the two pins unchanged; not kept, since the tt clock-pin slew limit (150 ps) had failed before at 154 ps
   * - a14
     - a12, and each load across a macro moved to the nearest net of the same tree level and clock root whose driver reaches it without crossing one (``reattach_across_macros``), before the tree is matched and repaired
     - 240 / 281
     - 41 / 0
     - 7 loads moved, among them ``clkbuf_leaf_11__00502_``; 3 had no nearer net on their side

``signoff run signoff/demura.toml --only electrical,clocks,slack -D layout=build/exp/a14/final`` printed::

   FAIL  electrical   19 of 20 items passed, 363 s
           fail pending/*: nothing fails under the pending row demura:electrical: remove the row
   PASS  slack        45 of 45 items passed, 364 s
   PASS  clocks       16 of 16 items passed, 578 s

Its figures: setup +0.684 ns (func) and +2.281 ns (shift) at ss, hold +0.101 ns at ff, clk_pix mean arrival 6.040 ns and clk_map 5.753 ns at ss, port skew 0.308 ns. The move is now in the flow (``CLOCK_MACRO_REATTACH``), and the pending row is removed.

Open
----

The two pins of a6 are cured by a14. The final clean build's figures are in ``runs/signoff_clean_build.rst``. The clk_pix insertion delay stays about 6.0 ns at ss against the plan's 3.5 ns.
