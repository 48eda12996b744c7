Hand-off views
==============

The hand-off views describe one revision's final layout (``RUN_DIR/final``) to the top level. ``make handoff`` writes them into ``build/handoff/<run name>/`` and then runs ``make handoff-check``. The revision is chosen by ``REVISION=A|B`` or by ``RUN_DIR``, and the run name is the last part of ``RUN_DIR`` (``demura`` or ``demura_revb``). The views are generated files and are not committed. A revision that has no final layout stops with a message before any session starts.

The views read the final layout only through a stamp of its DEF, GDS and run-time SRAM views, never through the layout's own make targets, so a hand-off never rebuilds a layout stage.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``demura.gds``
     - merged GDS of the final layout, fill cells as laid out
     - copy of ``final/demura.gds``
   * - ``demura.lef``
     - abstract: pins, met5 supply straps as pins, obstructions
     - ``flow/handoff_abstract.tcl``
   * - ``demura.v``, ``demura_pg.v``
     - netlist without and with supply pins
     - ``flow/handoff_abstract.tcl`` (``write_verilog``, ``-include_pwr_gnd``)
   * - ``demura_pins.csv``
     - name, direction, edge, layer, lower-left corner and size (um) of every pin shape
     - ``flow/handoff_abstract.tcl``, from the DEF
   * - ``demura_<corner>.spef``
     - parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - ``flow/handoff_extract.tcl``
   * - ``demura_<corner>.lib``
     - timing model at the same three corners
     - ``flow/handoff_model.tcl``
   * - ``demura_func.sdc``, ``demura_shift.sdc``
     - constraints of each mode
     - copies of ``constraints/``

Abstract
--------

The abstract starts from ``write_abstract_lef -bloat_occupied_layers``. Its pins are kept as written, and the supply pins ``VDD`` and ``VSS`` already carry the met5 straps as port shapes (58 and 57 straps of 1.6 um), so nothing is added for them. The obstructions are replaced by one rectangle over the whole block on each of met1, met2, met3 and met4. The nwell, pwell, li1 and met5 obstructions that OpenROAD writes are left out, because met5 holds only the supply straps. The session stops if either supply pin has no met5 shape.

The supply pins keep the layout's net names (``VDD``, ``VSS``). The cells' and SRAMs' ``VPWR``/``vccd1`` and ``VGND``/``vssd1`` pins are joined to them by the power grid, and the top connects its ``vccd1`` and ``vssd1`` to them on met5.

Parasitics
----------

Each corner is extracted in a session of its own with OpenROAD's ``extract_parasitics``, the kit's rules (``rules.openrcx.sky130A.max``, ``nom`` and ``min.calibre`` for ss, tt and ff), ``-ext_model_index 0`` and the via resistances per cut layer that sign-off sets (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm). These are the commands of the sign-off extraction, and the ss SPEF of ``build/demura`` gives the same 72,324 nets and 410,880 segments as sign-off's. The layout tool's own extractor was tried on the same layout and gave 7% more total net capacitance than sign-off's (median 19% a net), so it is not used for the hand-off.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that has only one corner's cell Liberty loaded, because with several corners loaded the fast model gets the slow clock-to-output and hides hold at the top. The session reads that corner's SPEF and an SDC that is derived at build time from ``constraints/demura_func.sdc`` (``work/demura_views.sdc``). The derived SDC leaves out these lines of the functional SDC:

- ``set_driving_cell``, because the model writer would count the clock port's driver into every arc.
- ``set_timing_derate``, because the model writer applies the derates to the setup, hold, minimum period and pulse width arcs.
- ``set_clock_uncertainty``, because it would enter the minimum period of each clock.

The model therefore holds the block's own delays and checks, without the block's margins. The top applies its own uncertainty and derates to the model as to any other cell, and the block's margins would otherwise be counted twice. The rule stops if any driving cell, clock uncertainty or derate is left in the derived file. Port delays and port loads of the SDC are not written into the model either.

The model writer leaves out the path exceptions that name ``-through`` or ``-to`` (here the bounds between the asynchronous clocks), which can only make the model tighter. The reset inputs ``rst_pix_n`` and ``rst_map_n`` are bounded by ``set_max_delay`` in the block, and the model gives them setup arcs against both clocks. They are released through the block's own synchronizers, so the top should treat them as asynchronous.

The minimum period arcs are the block's register-to-register limits without uncertainty or derates. The top's period must exceed them by at least its own uncertainty. The models of revision A (layout of commit 49bde97) give these periods.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_pix`` minimum period (ns)
     - ``clk_map`` minimum period (ns)
   * - ss_100C_1v60
     - 11.103
     - 6.927
   * - tt_025C_1v80
     - 5.578
     - 3.645
   * - ff_n40C_1v95
     - 3.574
     - 2.157

The clock-to-output arcs include the block's clock insertion delay, so the top must time them with a propagated clock. With an ideal clock the insertion delay is left out (the falling arc of ``pixel_out_rgb[14]`` at ss then reads 0.970 ns instead of 6.966 ns).

The load axis of each clock-to-output table is the whole load of the block's output driver. Its first point is the wire inside the block, which is also given as the output pin's capacitance (0.004 pF on ``pixel_out_rgb[14]``). A top's timer adds that capacitance to the load of its own net, so the arc is read at the driver's true load.

The SRAM macros have a typical Liberty only (TT, 1.8 V, 25 C), and it is used at every corner. Arcs of the ss and ff models that pass through an SRAM are therefore estimates. Each of these two models says so in a comment at the head of the file. The block's SDC doubles the SRAMs' derate for this reason, and a top that wants the same margin sets its own derate on the ``demura`` cell at ss and ff.

Checks
------

``make handoff-check`` runs every check and fails if any one fails. A check that cannot read its view also fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - LEF
     - OpenROAD reads the kit's technology LEF and the abstract, and every pin has the DEF's name, direction, layer and shapes (exact, in nm), the size equals the DIEAREA, met1 to met4 are closed over the whole block, no other layer has an obstruction and both supply pins have met5 shapes
   * - Liberty
     - at each corner, every setup, hold and clock-to-output arc of the model is within 30 ps of the block's own timing, and every arc of the block is in the model and the other way round
   * - GDS
     - KLayout reads the GDS, its only top cell is ``demura`` and its bounding box equals the DIEAREA

The block's own timing for the Liberty check comes from a fresh OpenROAD session with the corner's Liberty, the hand-off SPEF and the derived SDC, so the block and the model see the same constraints. The SDC's port delays are taken off, as in the model. Each clock in turn launches the data inputs at 0 ns, and the setup and hold of an input against that clock are the worst over its endpoints (data arrival minus clock latency plus the register's setup, and clock latency minus data arrival plus hold). Path ends under ``set_max_delay`` count as well, so the reset arcs are compared. The clock-to-output times are the late and early arrivals at each output with the SDC's load of 0.020 pF. The model is read at zero clock and data transition, and at the SDC's load plus the output pin's own capacitance, as a top's timer reads it.

The tolerance of 30 ps is about four times the largest difference seen on revision A. That difference comes from reading the model's tables, which have three or four load points, by linear interpolation. A model of the wrong corner moves most arcs by 1 to 5 ns. Only some input arcs of ``map_data``, whose data delay and clock latency scale alike, stay within the tolerance.

Results on revision A
---------------------

The release builds of commits 1fd7ced, a692541 and 4a9a433 ran ``make handoff`` on both revisions, and every check passed on both (``runs/release_1_0.rst``); revision A's figures were the same in all three, and revision B's layout of 4a9a433 gave 8.4, 7.4 and 3.3 ps as its largest arc differences at ss, tt and ff. In the build of cf07851 (``README.rst``), ``make handoff REVISION=A -j3`` and ``make handoff REVISION=B RUN_DIR=build/demura_revb MACRO_VIEWS=build/demura_revb/macros -j3`` ran side by side once both final layouts stood, and every check passed on both: revision A's LEF with 125 pins and 239 shapes, its arcs within 8.0, 7.2 and 3.1 ps at ss, tt and ff; revision B's LEF with 125 pins and 235 shapes, its arcs within 8.1, 6.8 and 3.1 ps, and its GDS bounded by (0, 0) to (2546.56, 1544.645) um. Revision B's views of that build describe a layout whose sign-off fails on its electrical and clocks groups (``signoff/pending``). In the build of 5cf0b22, whose layouts passed through the trim stage (``runs/trim_stage.rst``), the same two calls ran side by side once both final layouts stood, and every check passed on both: revision A's LEF with 125 pins and 239 shapes, its arcs within 8.0, 7.2 and 3.1 ps at ss, tt and ff; revision B's LEF with 125 pins and 235 shapes, its arcs within 8.1, 6.8 and 3.1 ps, and its GDS bounded by (0, 0) to (2546.56, 1544.645) um. Revision B's views of that build describe a layout whose sign-off is open on its electrical group. The table below is from the first run of the checks. ``make handoff`` was run on a copy of ``build/demura/final`` (the layout of commit 49bde97), with three sessions side by side at one thread each. The views were written in about one minute and the checks took about four.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - LEF
     - passed
     - passed: 125 pins and 239 shapes match the DEF
   * - GDS
     - passed
     - passed: top cell ``demura``, bounding box (0, 0) to (2546.56, 1596.64) um
   * - Liberty, ss_100C_1v60
     - failed: 315 of 440 arcs off by more than 30 ps
     - passed: 440 arcs, largest difference 7.8 ps
   * - Liberty, tt_025C_1v80
     - failed: 300 of 440 arcs
     - passed: 440 arcs, largest difference 7.4 ps
   * - Liberty, ff_n40C_1v95
     - failed: 300 of 440 arcs
     - passed: 440 arcs, largest difference 3.1 ps

The first models were written with the SDC's derates in force (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAMs), and the block timing of the check had them removed. Every input's setup and its hold both came out larger in the model, by 5% of the data delay plus the clock latency (``pixel_in_rgb[0]`` against ``clk_pix`` at ss: setup -2.749 ns in the model and -3.132 ns in the block, hold 3.596 ns and 3.210 ns). The shift was 0.38 ns at ss and 0.14 ns at ff, so it scaled with the corner and was not the 0.375 ns setup uncertainty of ``clk_pix``. A model written without the derates matched the block's input arcs. A second one without the uncertainty as well gave the same arcs, and only its minimum periods were lower (by 0.375 ns for ``clk_pix`` and 0.300 ns for ``clk_map``).

Fifteen clock-to-output arcs, on seven outputs, were 30 to 52 ps early because the check read the model at 0.020 pF without the output pin's capacitance. These seven outputs (``pixel_out_rgb[11]``, ``[13]``, ``[14]``, ``[16]``, ``[17]``, ``[25]`` and ``pixel_out_sol``) are driven by ``buf_1`` cells over 2.2 to 4.0 fF of wire at ss. A one-cell top in OpenSTA with the ss model and 0.020 pF on ``pixel_out_rgb[14]`` read 0.024 pF on the net and 6.966 ns for the falling arc, against 6.965 ns in the block, so the model was right and the check was changed. Four reset arcs were in the model only, because the check had skipped path ends under ``set_max_delay``.

Seen failures
-------------

The LEF, Liberty and GDS checks were run once on a broken copy of the views of revision A, by ``make handoff-check`` with ``HANDOFF_DIR`` set to that copy. The tt and ff models in the copy were the good ones and passed. The rule of the derived SDC was run on a broken copy of the functional SDC.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Printed
   * - LEF
     - the met3 shape of ``pixel_in_rgb[0]`` moved up by 0.68 um
     - ``DEF shape ('pixel_in_rgb[0]', 'met3', 0, 512230, 800, 512530) has no equal in the abstract``, the moved shape as having no equal in the DEF, ``2 mismatches`` and ``FAILED: lef``
   * - Liberty, ss_100C_1v60
     - the ff_n40C_1v95 model in place of the ss one
     - ``pixel_in_rgb[0] clk_pix setup rise: Liberty -1.2412 ns, block -3.1319 ns`` and 19 more lines, ``426 of 440 arcs differ from the block by more than 30.0 ps`` and ``FAILED: liberty ss_100C_1v60``
   * - GDS
     - the top cell renamed to ``demura_top``
     - ``top cells ['demura_top'], expected demura`` and ``FAILED: gds``
   * - derived SDC
     - an indented ``set_timing_derate`` line added to a copy of the functional SDC
     - ``demura_views.sdc still sets a port driver, clock uncertainty or derate``, and make stopped

make exited with status 2 both times. An unreadable abstract also fails the LEF check, which was seen once on a command that OpenROAD did not accept (``read_lef requires one positional argument``).
