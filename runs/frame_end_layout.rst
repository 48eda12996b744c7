Layout of the netlist of 7ca0bba
================================

Commit 7ca0bba clears line control's frame-end pipeline at a sof capture. Synthesis gives netlist 5: 38,517 cells and 10,610 registers, against 38,646 and 10,610 for netlist 4 (3cadd85). Like every netlist before it, netlist 5 draws its placement anew, so both revisions were placed again. All trials below ran outside the repository, from the synthesis and floorplans of netlist 5 with the flow of 6ac3f8b or later at 3 to 6 threads (the placement does not depend on the thread count), and are judged by ``make groute`` (the placed layout's global route, before the clock tree) unless a row says otherwise.

Tie cells
---------

One ``conb_1`` drove 16 tie-high inputs across the die, and in the build of 6badd6d sign-off read 0.534 ns of slew on the D pin of ``u_receiver.pix_running``, 1,350 um away. The place stage now gives each tie load its own tie cell, 5 um away, after global placement and before the repair (commit 6ac3f8b). On revision A that adds 36 tie-high and 13 tie-low cells, and no tie net has reached a slew list since.

Revision A
----------

.. list-table::
   :header-rows: 1

   * - Seed
     - Overflow (tracks)
     - clk_pix after placement (ns)
     - Route stage
   * - 1
     - 2,969
     - +0.468
     - not run
   * - 2
     - 17,686
     - +1.566
     - not run
   * - 3
     - 795
     - +0.925
     - first global route 2,325 tracks; repair added 65,798 buffers and legalization failed (DPL-0036)
   * - 4
     - 17,805
     - +1.334
     - not run
   * - 5
     - 4,265
     - +1.202
     - not run
   * - 6
     - 2,506
     - +0.981
     - not run
   * - 7
     - 1,770
     - +1.332
     - not run
   * - 8
     - 2
     - +0.243
     - first global route 13 tracks, 377 setup ends; refused at 8,476 tracks and -14.331 ns
   * - 9
     - not run (route stage only)
     - +0.992
     - first global route 16,226 tracks; refused at 17,503 tracks and -2.873 ns
   * - 10
     - 2,554
     - +0.408
     - not run
   * - 11
     - 41
     - +0.314
     - first global route 231 tracks; 286 tracks and -0.361 ns on 12 ends at the gate

Seed 8 looks best after placement but loses its timing on the global routes. Its worst path runs through lane 4's datapath, whose nets carry 0.53 to 0.80 pF and 2.4 to 3.4 ns of slew on the global routes: for example ``net17415`` joins a driver at (2508, 1063) um to its load at (2511, 1542) um, along the east edge and across the east macro of bank row 0. The placer takes that as a 480 um wire, but met1 to met4 are blocked over the macros, so the router goes round. Lane 4 had cells in both channel N and channel A east. A lane that straddles a macro row costs wire that the placer does not see. The slow paths of the other draws were not traced.

Seed 11 was taken (commit ef343fd). At the gate of detailed routing its setup repair had reached +0.147 ns, and hold repair and legalization took it back to -0.361 ns on 12 ends. The gate now allows 0.4 ns for revision A, which the ECO then closes. Detailed routing ended with 0 violations in its first call.

The ECO on the routed layout of seed 11
---------------------------------------

The build of ef343fd (a fresh clone, ``make signoff``) gave revision A:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 159.6 ps (at most 150), u_decoder.g_lane[4].u_lane.value[0]$_DFFE_PP_/CLK; 7 of 10611 pins over
   OPEN  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 10 pins over; worst clkbuf_5_4_0__00503_/A 0.7062 ns (at most 0.5), clkbuf_4_2_0__00504_/A 0.6413 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_bank[5].u_port.u_ram.u_macro/dout1[23] 28.22 fF (at most 27.56)
   PASS  slack        45 of 45 items passed

The slew misses are on clock nets of the lane clock gates' trees. Their drivers sit in channel A at x = 1,110 to 1,250 um and their loads in channel B, across the west macro of bank row 1, so the routed wires are 1,370 to 1,520 um long. The ECO's second ``clkbuf_16`` beside the driver, taken in e1becbc, gives such a net a second driver but leaves the long wire (``eco_clock_split_1/X`` at 0.583 ns). The tree builder's leaf nets of lane 4 reach the register pins at 159.6 ps at tt, and the ECO's repair, with 10 % of each capacitance limit in hand, left the SRAM output alone.

The ECO now does four more things after the layout tool's repair, all on the same incremental route:

- a clock net with a pin over the ECO's count limit (0.44 ns, the SDC's limit less ``ECO_SLEW_MARGIN``) gets a ``clkbuf_16`` repeater for its farther loads, halfway along the way from the driver, and where that point lies on a macro, beside the macro edge that makes the shorter way round (``repeater_site``);
- a leaf net whose register pins are over the tree's sink limit (``CLOCK_SINK_SLEW_MAX``, 0.22 ns at ss) has its driver sized to ``clkbuf_16``;
- an SRAM output loaded beyond 85 % of the macro's 27.56 fF gets a ``buf_4`` beside the pin;
- hold is padded again in both modes, because a repeater delays its loads' clock.

Each was tried on the routed layout of the build of ef343fd, followed by sign-off's electrical, slack and clocks groups:

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO
     - Sign-off slew pins at ss, worst
     - Clocks
     - Capacitance
   * - build of ef343fd
     - parallel driver beside the driver
     - 10, 0.706 ns
     - fail (7 pins at 159.6 ps)
     - 1 pin (28.22 fF)
   * - e1
     - repeater at the geometric midpoint, SRAM outputs buffered
     - patch dropped: 6 new hold ends
     -
     -
   * - e2
     - e1, leaf drivers sized, hold padded again (243 buffers); 4 threads
     - 13, 0.725 ns
     - pass
     - pass
   * - e3
     - e2, repeater beside the macro edge (427 hold buffers)
     - 5, 0.534 ns
     - pass
     - pass
   * - e4
     - e3, repeaters from 0.40 ns (13 nets), five data drivers sized one step
     - patch dropped: 48 pins over 0.5 ns in the flow's extraction against 25 before
     -
     -
   * - e5
     - e3, repeaters from 0.42 ns, hold padded below 0 ns only (263 buffers)
     - 6, 0.534 ns
     - not read (the run was removed before its clocks group ended)
     - pass
   * - e6
     - e3, clock drivers sized from 0.40 ns, five data drivers sized one step
     - patch dropped: 34 pins over 0.5 ns and 3 capacitance pins in the flow's extraction
     -
     -

e3 was taken (commit f4b2ecf). In e2 the legalizer moved each repeater from the middle of the macro to the nearer channel, next to the driver or the load, so one of the two wires kept its full length (1,498 um on the input of ``eco_clock_split_0``). In e3 each repeater is sent beside the macro edge, and no repeater pin is among the five pins left. Three of them are clock pins at 0.502 to 0.504 ns on nets that the ECO's split did not take up. The other two are one data net, ``_37104_`` (a ``nor4b_1``) to ``load_slew82475``, at 0.534 ns, which the tool's repair left. Every further change tried on this routed layout made it worse. The likely cause is that, with the channels full, each sized or added cell moves its neighbours in the route patch and reroutes their nets, which was not traced.

Revision B
----------

Revision B's place stage refuses a placement whose logic column ends above 60 % (the plan's density for the column), and its route stage refuses detailed routing above 2,500 tracks. With netlist 5 no draw passed both:

.. list-table::
   :header-rows: 1

   * - Trial (seed 1 unless named)
     - Result
   * - seeds 1, 2, 5, 7, 8, 9
     - column at 0.615, 0.605, 0.608, 0.614, 0.606 and 0.610, refused
   * - seeds 3 and 4
     - 26,854 and 11,303 tracks
   * - the dispatcher's registers held to the middle third of the column
     - 17,315 tracks
   * - every channel held to 65 % during global placement, as the column is to 60 %
     - column at 0.686, refused (on revision A with seed 3: column at 0.613, every channel between 0.63 and 0.72)
   * - column held to 57 % and channels to 78 %
     - column at 0.610, refused
   * - column held to 55 % and channels to 85 %
     - 20,957 tracks
   * - column held to 58.5 % or 57.5 %, channels free
     - 16,582 and 18,081 tracks
   * - the decode lanes' registers held to the column, to eight slabs of it, or lanes 0 to 4 to the column
     - column at 0.653 (refused), 714,033 and 466,233 tracks, with setup at -12 to -17 ns

With the column at 60 %, revision B's channels must hold about 83 % of their rows on average, against about 69 % on revision A (cell areas of the placements of seed 4 and seed 3), and an even spread does not route either: revision A with every region between 0.58 and 0.72 gave 14,145 tracks. Holding registers alone in a region leaves their logic behind, because the logic cells of the flat netlist carry no module name. In the congestion reports of seeds 3 and 4 the worst gcells lie in channel S (west for seed 3, east for seed 4), and the named nets through them belong mostly to the dispatcher, the write arbiter and the decode lanes, whose registers spread 280 to 600 um (one standard deviation) in x for seed 4. A structural placement of the lanes needs their logic cells named by module (for example, synthesis that keeps the lanes' hierarchy in the cell names), which was not tried. None of these trials is in the flow. Revision B's placement now starts from revision A's, which gave it a routed layout of netlist 5 (``runs/revb_placement_start.rst``).

The build of f4b2ecf
--------------------

A fresh clone of f4b2ecf beside the project's lock, with ``build/`` empty, ran ``make signoff`` at the flow's 6 threads. Its revision A repeated the layout of e3 (the ECO's report and sign-off's slew list are the same). Revision A:

.. code-block:: text

   global route: overflow 286, setup WNS -0.361 ns, hold WNS 0.143 ns
   detailed route call 1: 0 violations
   ECO: setup 6 to 3, slew at 0.5 ns 25 to 13 in the flow's extraction, 0 routing violations
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 5 pins over; worst _37104_/Y 0.5338 ns (at most 0.5), load_slew82475/A 0.5338 ns (at most 0.5)
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN demura (not signed off): 28 passed; open: electrical

Setup is +0.145 ns in mode func and +0.132 ns in mode shift at ss, and hold +0.074 ns at ff. Revision B's place stage refused seed 1 (column at 0.615) in that build, so commit 97a486a, which takes seed 4, was pulled into the same folder, and ``make layout-B`` placed revision B again and stopped at its route gate (``global route: overflow 13703, setup WNS -1.403 ns``). Revision B's sign-off was then run alone with ``--record``, followed by its own checks and the checks of its pins and netlist against revision A.

The own checks of revision A passed four-state reset and utilization (43.05 %) and failed scan and clocks. The scan script stopped after the last flops of chains 0 and 1, where repair had turned the AND gate with ``scan_mode`` into a ``nand2`` and an ``inv_1``. The script now follows such a ``nand2`` (commit e52870f), and ``make check-scan`` on the same netlist passed: eight chains of 1,326 or 1,327 flops, each shifted 301 bits. The clock check failed its targets at ss as before (clk_pix 6.202 ns latest, 5.558 ns mean, skew 1.090 ns), which ``signoff/pending`` lists.

The build of cf07851
--------------------

A fresh clone of cf07851 beside the project's lock, with ``build/`` empty, built both revisions (``runs/revb_placement_start.rst`` gives how its steps ran). Revision A's route stage read the same gate line as before (``global route: overflow 286, setup WNS -0.361 ns, hold WNS 0.143 ns``), its ECO gave the same report, and its final DEF is the same as that of the build of f4b2ecf, byte for byte. Its sign-off, with ``--record``, wrote the same figures into ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 5 pins over; worst _37104_/Y 0.5338 ns (at most 0.5), load_slew82475/A 0.5338 ns (at most 0.5)
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN demura (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Its own checks passed four-state reset, utilization (43.05 %) and scan (eight chains of 1,326 or 1,327 flops), and failed the clock check's targets as before (clk_pix 6.202 ns latest, 5.558 ns mean, skew 1.090 ns at ss).

Not checked
-----------

Each placement above is one draw. The clocks group of e5 was not read. The comparison of revision B's strip (``make strip-cost``) needs revision B's routed layout and failed on its placement in the build of f4b2ecf; it ran in the build of cf07851 (``runs/revision_b_strip.rst``). No fresh clone of 97a486a was built: revision B of this build was rebuilt from its placement in the folder of f4b2ecf, whose other stages the commits between did not change.
