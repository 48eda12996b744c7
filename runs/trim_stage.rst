Trim stage
==========

The build of cf07851 left both revisions with pins over sign-off's limits after the ECO: revision A with 5 slew pins at ss, revision B with 28 slew pins at ss and 1 at tt, the SRAM output ``g_bank[3].u_port.u_ram.u_macro/dout1[29]`` at 47.83 fF against 27.56 fF, and 6 register clock pins at up to 151.53 ps at tt (``runs/frame_end_layout.rst``, ``runs/revb_placement_start.rst``). The route stage and the ECO judge slew and load on the layout tool's extraction with the platform's pattern rules, which reads less wire than sign-off does. The trim stage (``flow/trim.tcl``, after the ECO and before the antenna stage) mends what is left, judged as sign-off judges the layout.

All trials below ran outside the repository, on the routed and ECO layouts of a fresh build of commit 2584faf, whose final DEFs are those of the build of cf07851 byte for byte (revision A ``a2a00377``, revision B ``05a7d9cd``), at 4 threads unless a row says otherwise.

The judgement
-------------

``flow/trim_judge.tcl`` extracts each corner in OpenROAD with the kit's rules (slow with the maximum set, typical with the nominal, fast with the minimum) and the kit's contact and via resistances, reads slew and load with the three corners in one session, and times setup at ss and hold at ff in each mode with one corner a session. On the final layouts of that build it read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Judgement
     - Sign-off on the same DEF (``--only electrical,clocks``)
   * - revision A, slew over 0.5 ns at ss
     - 5 pins: ``_37104_/Y`` and ``load_slew82475/A`` 0.53382, ``clkbuf_6_8_0__00507_/A`` 0.50403, ``clkbuf_leaf_0__00505_/A`` 0.50282, ``clkbuf_leaf_1__00505_/A`` 0.50242 ns
     - the same 5 pins, worst 0.5338 ns
   * - revision A, setup at ss (func, shift), hold at ff
     - +0.145, +0.132, +0.074 ns
     - +0.145, +0.132, +0.074 ns (the recorded figures of the build of cf07851)
   * - revision B, slew
     - 28 pins at ss, worst ``clkbuf_4_0_0__00506_/A`` 0.74252 ns; 1 at tt, 0.50212 ns
     - 28 pins at ss, worst 0.7425 ns; 1 at tt, 0.5021 ns
   * - revision B, SRAM output load at ss
     - ``dout1[29]`` 47.83 fF
     - 47.83 fF
   * - revision B, register clock pins at tt
     - 6 over 150 ps, worst ``pack_full`` 151.53 ps
     - 6 of 10,611 pins over, 151.53 ps

The layout tool's own extraction with the same rules read revision A's layout at 17 pins over 0.5 ns (worst 0.563 ns) and setup at -0.223 ns, so the judgement runs in OpenROAD (``tools/README.rst``). Two faults of a first version were seen and mended before these figures: the port budgets, which count from the mean clock arrival, read setup 3.35 ns short until the SDC was read after the parasitics with ``clock_tree_built`` set; and a clock-path slew limit in the SDC is not checked at register clock pins, so that version found none of revision B's 6 clock pins, and the judgement now reads each pin's slew.

Placement of the changed cells
------------------------------

The channels where the misses lie are packed: no fill cell within 20 um of the resized cells, and none of the width of a ``nor4b_2`` within 300 um of ``_37104_``. The legalizer did not serve there. With only the changed cells movable it swapped them among their own old places, up to 1,300 um from where they were meant to be; with every cell within 40 um of them movable, 271 cells moved, one by 2,400 um. The stage therefore places the changed cells itself: a free stretch of a row, or room made in one of the nearest rows by pushing neighbours along it, after sending a few neighbours within 15 um to free stretches at most 80 um away.

.. list-table::
   :header-rows: 1

   * - Trial
     - Revision
     - Change
     - Result of its first round (judged)
   * - t1
     - A
     - every changed cell to the nearest free stretch
     - ``_37104_`` went 306 um away and its input nets 3.10 ns of slew; the round was not kept
   * - t3
     - A
     - room pushed open, neighbours relocated without a bound
     - slew 0 pins; the SRAM output buffer added for ``dout1[23]`` (26.24 fF, inside the 10 % margin then used) went 121 um away, and the output then read 35.12 fF
   * - t5
     - A
     - places bounded (30 um for the changed cell, 80 um for a relocated one), load margin 3 %
     - slew 0, load 0, clock pins 0; setup +0.111 / +0.132 ns, hold +0.074 ns; kept
   * - t3
     - B
     - clock repeaters for the half of the loads farthest from the driver
     - 28 to 15 slew pins, but a repeater between three loads in three directions left ``clkbuf_leaf_45__00505_/A`` at 1.28 ns, and the new stages cost hold on 28 ends (-0.370 ns); not kept
   * - t5
     - B
     - far antenna diodes taken off where no room is near, clock pins moved to a nearer leaf net, no new clock stage in the first round
     - 28 to 21 slew pins, load 0 (the diode 77 um from ``dout1[29]``'s other loads was taken off), clock pins 0; setup +0.325 ns, hold +0.070 ns; kept. Its second round, with a repeater on each branch of the clock tree nodes pushed into channel A west, left 17 spacing faults that the router's further passes did not close, and was stopped

   * - t8
     - B
     - t5 with the first round's clock mends limited to moved clock pins, and a spread of the clock arrivals that no round may widen
     - 28 to 20 slew pins, load 0, clock pins 0, but clk_pix's spread at ss went from 0.874 to 0.880 ns with the two clock pins on their new leaves, so the round was not kept. A round other than a skew round may now widen it by 0.01 ns, and the skew rounds (3 and 4) must narrow it

   * - t9
     - B
     - t8 with that allowance (the committed stage, at 4 threads)
     - first round kept: 28 to 20 slew pins at ss, load 0, clock pins 0, setup +0.325 ns, hold +0.067 ns, spread 0.880 ns. Its second round, a repeater on each branch of 12 clock tree nodes, took the slew pins to 1, but hold failed on 5 ends (-0.040 ns at ff) and clk_pix's spread went to 1.175 ns, since the new stages make those subtrees later than the rest of the tree; it was not kept, and the stage ended there, before its skew rounds

After the antenna diodes of t5 were taken off, OpenROAD's antenna check (``flow/antenna_check.tcl``) found 0 nets and 0 pins over a ratio on that layout, so the antenna stage had none to put back.

Each round that was not kept shows the stage's rule at work: a round that leaves more pins over sign-off's limits than it found, a failing setup or hold end, a wider clock skew or a routing violation goes, and the layout of the last round kept stands. The routing of a round is bounded (two calls of 300 s and two rounds of rip-up), and a repeater takes a free stretch within 100 um before it pushes cells apart in a packed channel.

The build of 5cf0b22
--------------------

A fresh clone of commit 5cf0b22 beside the project's lock, with ``build/`` empty, ran ``make layouts`` at the flow's 6 threads. Revision A's sign-off was started as soon as its layout stood, during revision B's ECO and trim stage; the rest of ``make signoff`` then ran in its order from the same folder: revision B's sign-off with ``--record``, the own checks of both revisions and the checks of revision B against revision A (``/var/cache`` driver script, not kept; the steps are those of the Makefile's ``signoff`` target).

Revision A's route stage and ECO gave the layouts of the build of cf07851 (the ECO's DEF ``a2a00377``, byte for byte). Its trim stage (``build/demura/trim/trim.rpt``):

.. code-block:: text

   before: slew 5 (worst _37104_/Y 0.53382); slew_typ 0; capacitance 0; clock_pins 0; setup ends 0/0, hold ends 0/0
     (func/shift), worst setup 0.145/0.132 ns, hold 0.074/0.074 ns; clock skew at the slow corner 1.090 ns
   round 1: net _08194_ (slew_target): _37104_ sky130_fd_sc_hd__nor4b_1 to sky130_fd_sc_hd__nor4b_2
   round 1: 1 cells changed, 3 neighbours moved; fill and decap cells removed under them: 1
   after round 1: slew 3 (worst clkbuf_6_8_0__00507_/A 0.50403); ... worst setup 0.130/0.132 ns, hold 0.074/0.074 ns
   round 2: net clknet_5_5_0__00507_ (slew_target): branch to clkbuf_6_8_0__00507_/A through a repeater trim2_0_084076
   round 2: net clknet_5_5_0__00507_ (slew_target): branch to clkbuf_6_9_0__00507_/A through a repeater trim2_0_184077
   round 2: net clknet_5_7__f__00505_ (slew_target): no room within 30 um for a repeater on each of its 4 branches
   round 2: net clknet_5_7__f__00505_ (slew_target): 2 of 4 loads to a repeater trim2_184078
   round 2: 3 cells changed, 4 neighbours moved; fill and decap cells removed under them: 10
   after round 2: slew 0; slew_typ 0; capacitance 0; clock_pins 0; setup ends 0/0, hold ends 0/0 (func/shift),
     worst setup 0.121/0.132 ns, hold 0.074/0.074 ns; clock skew at the slow corner 1.090 ns
   after round 3: ... clock_pins 529 (worst u_decoder.g_lane[0].u_lane.payload[66]$_DFFE_PP_/CLK 0.23936); ...
     worst setup 0.062/0.112 ns, hold 0.076/0.076 ns; clock skew at the slow corner 1.133 ns
   round 3 leaves more than it found; not kept
   rounds kept: 2

Round 1 moved two neighbours of ``_37104_`` 67 and 70 um to free stretches, and pushed one register 2.3 um along its row. The skew round sized 1,100 leaf drivers of clk_pix from ``clkbuf_4`` to ``clkbuf_2``: their register pins then read up to 239 ps at tt, and the spread widened, so it was not kept. The antenna stage found 0 pins over a ratio on the trim stage's layout and passed it on unchanged.

Revision B's route stage repeated the routed DEF of the build of cf07851 (``05a7d9cd``), and its ECO dropped its patch as there (slew at 0.5 ns from 30 to 108 in the flow's extraction), so the trim stage started from the route stage's layout:

.. code-block:: text

   before: slew 28 (worst clkbuf_4_0_0__00506_/A 0.74252); slew_typ 1 (worst clkbuf_4_0_0__00506_/A 0.50212);
     capacitance 1 (worst g_bank[3].u_port.u_ram.u_macro/dout1[29] 0.04783); clock_pins 6 (worst
     u_decoder.g_lane[0].u_lane.pack_full$_DFF_PP0_/CLK 0.15153); setup ends 0/0, hold ends 0/0 (func/shift),
     worst setup 0.325/0.630 ns, hold 0.067/0.067 ns; clock skew at the slow corner 0.874 ns
   round 1: 14 cells changed, 4 neighbours moved; fill and decap cells removed under them: 17
   after round 1: slew 20 (worst clkbuf_4_0_0__00506_/A 0.74248); slew_typ 1 (worst clkbuf_4_0_0__00506_/A 0.50210);
     capacitance 0; clock_pins 0; setup ends 0/0, hold ends 0/0 (func/shift), worst setup 0.325/0.628 ns,
     hold 0.067/0.067 ns; clock skew at the slow corner 0.880 ns
   after round 2: slew 1 (worst trim2_0_057589/A 0.52176); slew_typ 0; capacitance 0; clock_pins 0; setup ends 0/0,
     hold ends 5/5 (func/shift), worst setup 0.258/0.620 ns, hold -0.040/-0.040 ns; clock skew at the slow corner 1.175 ns
   round 2 leaves more than it found; not kept
   rounds kept: 1

Round 1 took off two antenna diodes that stood far from their nets' other loads, where no room was near (``ANTENNA_11`` on ``dout1[29]``'s net stood 77 um from the SRAM pin and about 100 um from the net's one flop), moved the two register clock pins of ``clknet_leaf_136__00500_`` over target (``pack_full`` and ``pack_count[2]``) to the leaf nets nearest to them, sized up four inverters and buffers and put ``buf_8`` repeaters on five long data nets. It left two new pins over 0.5 ns (``rebuffer7704/A`` 0.661 ns, and ``trim1_1557583/X`` 0.660 ns on one of its own repeaters), and ``remap46699/A1`` rose from 0.509 to 0.672 ns. Round 2 put a repeater on each branch of twelve clock tree nodes; the new stages make those subtrees later than the rest of the tree, which cost hold and widened the spread, so the round went, and the stage ended before its skew rounds. The antenna stage found 0 pins over a ratio and passed the layout on unchanged.

Trial B2, outside the build, ran the skew rounds alone on the layout of t9's first round (the same as this build's): sizing 337 leaf drivers of clk_pix down one step put 95 register clock pins over 150 ps at tt and widened the spread from 0.880 to 0.912 ns, and was not kept. Sizing the earliest leaves down does not narrow the spread on either revision, so revision B's skew stays open (``signoff/pending``); closing it, and the slew on its clock tree nodes, needs a change to the tree itself that keeps its branches balanced, which was not tried.

Sign-off
--------

Revision B's sign-off at commit 5192a2a, with ``--record`` (1,842 s to its last group):

.. code-block:: text

   OPEN  electrical   15 of 19 items passed, 420 s
         fail slew/func/ss_100C_1v60: 20 pins over; worst clkbuf_4_0_0__00506_/A 0.7425 ns (at most 0.5), remap46699/A1 0.6722 ns (at most 0.5) [open: ...]
         fail slew/func/tt_025C_1v80: 1 pins over; worst clkbuf_4_0_0__00506_/A 0.5021 ns (at most 0.5) [open: ...]
   PASS  slack        45 of 45 items passed, 423 s
   PASS  clocks       16 of 16 items passed, 630 s
   PASS  drc          3 of 3 items passed, 1842 s
   PASS  lvs          11 of 11 items passed, 1177 s
   SIGNOFF OPEN demura_revb (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Its capacitance items passed at every corner (worst ``g_bank[4].u_port.u_ram.u_macro/dout1[8]`` 25.28 fF), and its clock pins read at most 125.44 ps at tt. Setup is +0.325 ns at ss in mode func and +0.628 ns in mode shift, hold +0.067 ns at ff and +0.476 ns at ss; power 129.7 mW, IR drop 0.037 %. The judgement of the trim stage's last kept round read the same 20 and 1 pins, the same worst slews and the same setup and hold.

Revision A's sign-off at commit 5192a2a, with ``--record`` (1,676 s to its last group), passed every group:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 317 s
   PASS  slack        45 of 45 items passed, 320 s
   PASS  clocks       16 of 16 items passed, 553 s
   PASS  lvs          11 of 11 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 1676 s
   SIGNOFF PASS demura: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst slew is 0.424 ns at ss (an SRAM address pin), its worst SRAM output 26.24 fF, its clock pins at most 130.78 ps at tt and its port registers within 0.423 ns of the mean. Setup is +0.121 ns at ss in mode func and +0.132 ns in mode shift, hold +0.074 ns at ff and +0.506 ns at ss; power 128.7 mW, IR drop 0.036 %. A first run of revision A's sign-off at 5cf0b22, started as soon as its layout stood, gave the same figures and failed only on the row ``demura:electrical`` of ``signoff/pending``, under which nothing failed any more (``fail pending/*: nothing fails under the pending row demura:electrical: remove the row``); commit 5192a2a took that row and revision B's clocks row out and changed no input of the layouts, and ``make layouts`` in the build's folder then ran no stage.

The own checks and the checks of revision B against revision A then ran from the same folder: four-state reset, utilization (43.05 and 47.78 %) and scan (eight chains, 10,610 scan flops, shifted) passed on both revisions, the pins and the netlist source passed, and the clock check failed as listed in ``signoff/pending`` (revision A: clk_pix up to 6.202 ns at ss, skew 1.090 ns at ss and 0.638 ns at tt; revision B: 6.121 ns and 0.880 ns at ss). ``make handoff`` passed its checks on both revisions (``doc/handoff.rst``).

The pictures ``doc/layout_demura_routed.png`` and ``doc/layout_demura_revb_routed.png`` were written from this build's final layouts by ``make layout_image_final`` (with ``REVISION=B RUN_DIR=build/demura_revb MACRO_VIEWS=build/demura_revb/macros`` for revision B).
