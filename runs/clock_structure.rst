Clock structure of revision A
=============================

The second whole sign-off run (layout of 49bde97) measured clk_pix 5.59 to 6.41 ns after its pin at ss, with 0.828 ns of skew, against 3.07 to 3.17 ns for clk_map. That one tree gave the own clock check's skew miss, the 18 clock pins over the 0.5 ns slew limit behind the gate of net ``_00506_``, and a 2.8 ns offset between the trees in mode shift that the flow covered with 349 ``dlygate4sd3_1`` cells. This record follows the delay level by level, and lists the structures that were tried and why each was kept or dropped. The runs use the third netlist and revision A. Except where said, the placement is the one of commit 5438c77 with the gap limits, taken on 4 threads.

Where the time went
-------------------

The latest clk_pix register of the signed-off layout, ``u_decoder.g_lane[6].u_lane.parse_meta[13]``, sees 14 stages. The pin and the first seven buffers take 2.8 ns to reach the lane's clock gate, the gate 0.3 ns, and six more levels below the gate another 3.05 ns, on nets of up to 0.39 pF with slews up to 0.655 ns:

.. code-block:: text

   0.361  0.262   0.262 ^ clk_pix (in)
   ...
   0.059  0.000  15.562 ^ u_decoder.g_lane[6].u_lane.u_clock_gate.u_cell/CLK (sky130_fd_sc_hd__sdlclkp_1)
   0.165  0.304  15.866 ^ u_decoder.g_lane[6].u_lane.u_clock_gate.u_cell/GCLK
   0.590  0.539  17.789 ^ clkbuf_4_1_0__00506_/X (sky130_fd_sc_hd__clkbuf_16)
   0.655  0.150  17.939 ^ clkbuf_5_3__f__00506_/A
   0.132  0.001  18.914 ^ u_decoder.g_lane[6].u_lane.parse_meta[13]$_DFFE_PP_/CLK

The tree builder said the same: ``clk_pix reaches a clock gate or divider 3119.0 ps before its last register``. The 713 registers behind each decode-lane gate lie across the whole die (lane 0 from x = 641 to 2,528 um and y = 5 to 1,586 um). A lane's body fills one channel, and its input and output registers stand beside the dispatcher and the write arbiter in the logic column, with more groups near the banks. One gate per lane therefore drove a subtree as wide as the die, and the builder balanced every ungated register against it with chains of fan-out-one ``clkbuf_16`` cells, 0.2 to 0.3 ns each, which made the tree 12 to 16 levels deep.

Structures tried
----------------

Each structure was judged after the tree by the spread of clk_pix arrivals at ss, with parasitics estimated from placement and derates off, or by the builder's own latency figure (``CTS-0901``, marked "builder"). Those that looked right were taken through the route stage's global route and repair, whose gate line ``global route: overflow N, setup WNS ...`` decides whether detailed routing starts.

.. list-table::
   :header-rows: 1

   * - Structure
     - clk_pix at ss (ns)
     - Levels
     - Outcome
   * - one call of the builder (flow of 49bde97, older placement)
     - 5.15 to 5.30
     - 12 to 16
     - 5.59 to 6.41 ns at sign-off
   * - same, with the builder's own gate copies
     - 5.40 to 5.71 (builder)
     - 14 to 16
     - two copies made, no gain
   * - gates split into groups of 35 by place, one builder call
     - 4.02 to 4.36 (builder)
     - 10 to 13
     - builder still built a tree below each copy
   * - own level-by-level tree by bisection, fan-outs 24, 8, 4, then 2
     - 3.69 to 5.15
     - 9
     - 1.47 ns of skew from unequal loads per level; dropped
   * - gates split (24 in 150 um) and driving their groups, a root at each pin and a trunk buffer at the centre of the loads, builder below the trunks with a leaf slew aim eased by 1.2
     - 4.09 to 4.40
     - 7 to 12
     - routed with 0 violations; sign-off slack passed (+0.124 ns setup), but 3,783 clock pins over sign-off's 150 ps at tt and the gate copies at 0.55 ns
   * - same, repeated with the gate cells held dont_touch and the reset taps below
     - 3.13 to 3.41 (builder)
     - 7 to 12
     - gate line -0.363 ns; refused
   * - gates split 12 in 80 um, driving their groups
     - 3.58 to 4.10 (builder)
     - 7 to 11
     - 1,202 copies, leaf slew 264 ps at ss; gate line -1.279 ns
   * - gates split 30 in 120 um, each copy through a ``clkbuf_16`` leaf
     - 4.50 to 4.78
     - 8 to 10
     - gate line -4.98 ns after repair was taken back; refused
   * - gates split 180 in 500 um, each copy with its own branch and leaf buffers
     - 3.78 to 4.06 (builder)
     - 8 to 11
     - gate line -5.6 ns at the first global route; refused
   * - one builder call, long clock wires buffered at 600 um, clk_map delayed to clk_pix
     - 5.67 to 5.96 (builder)
     - 14 to 18
     - gate line -0.758 to -0.876 ns; refused

A load ratio of 1.5 gave 4.28 to 4.63 ns. A skew-bounded builder with its longest wire held to 500 or 300 um went to 14 to 19 and 22 to 29 levels.

Why the designed structures lost at global route
------------------------------------------------

Every structure that copied the gates, and the builder's own tree on this placement, passed setup after the tree with wires estimated from placement (+0.35 to +0.95 ns) and then lost 1 to 6 ns at the route stage's first global route. Two groups of paths account for it:

- The clock gate enables take the reset (``enable = active || load || !rst_n``), and repair hangs that input at the far end of the reset net's buffer chains, about 20 stages from the synchronizer. The same chains feed the recovery checks of line control. With global-route wires the enable paths missed by up to 3.1 ns:

  .. code-block:: text

     u_reset_pix.sync_n$_DFF_PN0_/Q  ->  _29516_ (scan bypass mux)  ->  20 load_slew and rebuffer stages
       ->  _29568_/_29569_ (enable logic)  ->  5 stages to 30 gate copies  ->  .../u_cell_copy22/GATE

  ``tap_gate_enables`` in ``flow/repair.tcl`` moves each enable's reset input to a branch of its own from the reset driver (8 taps). That cleared the enable paths, but the recovery checks of line control still missed by 0.81 ns.
- The copies and their buffers add 300 to 1,000 cells that legalization pushes into full rows, and the top-level clock nets of the builder become 0.3 to 0.4 pF once routed, with 1.0 ns stages. In the runs with leaf buffers, repair's first round on global routes was taken back (``RSZ-9930 ... timed in full, it ended worse than it began``).

The reset net wants a tree of its own rather than repair's chains, and that was not reached in this run.

Structure kept
--------------

The flow keeps the tree builder's own tree and adds two steps around it (``flow/cts.tcl``): clk_map is delayed ahead of its root until its mean arrival at ss is within 0.15 ns of clk_pix's, and each clock gate enable gets its reset input from a branch of its own (``tap_gate_enables``). The cells put in by hand are marked dont_touch. Run F1 took this flow, with a third step that buffered every clock wire over 600 um (``repair_clock_nets``), from the floorplan on 6 threads, as ``make`` does, to an ECO'd layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 49bde97
     - Run F1
   * - builder latency, clk_pix (ns)
     - 4.86 to 5.10
     - 4.93 to 5.21
   * - clk_map delay cells
     - none
     - 11
   * - enable taps
     - none
     - 11
   * - hold delay cells for mode shift (tree and route stages)
     - 349
     - 20
   * - overflow at the route stage, first and after repair (tracks)
     - 1,003 and not taken
     - 539 and 842
   * - detailed-route violations
     - 0
     - 0
   * - slew misses after routing, flow's count
     - 15
     - 27, 0 after the ECO
   * - sign-off setup slack, worst (ns)
     - +0.478
     - +0.439 (routed layout before the ECO)
   * - sign-off slew misses at ss
     - 18 (clock tree)
     - 8 (data nets, after the ECO), worst 0.525 ns
   * - sign-off clocks group
     - passed
     - failed: one port register of clk_pix 0.589 ns from the mean (0.5 allowed) and 16 clock pins at up to 153 ps at tt (150 allowed)

The clk_pix mean arrival at ss was 6.51 ns on the port registers of F1, against 3.5 ns for the target, so the own clock check still fails its insertion target. The clean build of the same flow (``runs/signoff_clean_build.rst``) showed why clocks failed: the wire buffering had put up to eight plain ``buf_6`` and ``buf_8`` cells into single branches of the finished tree, and clk_pix spread over 3.65 ns. The step was taken out, and slow clock nets are left to the ECO stage.
