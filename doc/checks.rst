Own checks
==========

The sign-off command judges most of the block. Four short checks of the project cover what it leaves out: a scan shift through the eight chains, known control outputs after reset, utilization as :doc:`plan` defines it, and the skew of each clock over all of its sinks. They read the final layout (``build/demura/final/demura.v`` and ``demura.def``) and the parasitics of the sign-off run, and each exits with a non-zero status on a fault. ``make own-checks`` runs all four. The targets are in ``flow/checks.mk``, and the simulator is named in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script and testbench
     - What a pass shows
   * - ``check-scan``
     - ``scripts/check_scan_chains.py``, ``tb/scan_shift_tb.sv``
     - every scan flop is on one of eight balanced chains, and each chain shifts its data from ``scan_in`` to ``scan_out`` in mode shift
   * - ``check-xreset``
     - ``tb/xreset_tb.sv``
     - no control output is X or Z once both resets have acted, in the RTL and in the netlist, simulated in four states
   * - ``check-utilization``
     - ``scripts/check_utilization.tcl``
     - the layout keeps the planned utilization of the scan-inserted netlist
   * - ``check-clocks``
     - ``scripts/check_clocks.tcl``
     - at each corner the clock pins of every register and macro lie within the skew bound of their clock

The SDC sets no slew limit on the clock path, so no check of clock slew is made here.

Variables
---------

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``NETLIST``
     - ``build/demura/final/demura.v``
     - netlist of ``check-scan`` and ``check-xreset``
   * - ``DEF``
     - ``build/demura/final/demura.def``
     - layout of ``check-utilization`` and ``check-clocks``
   * - ``SPEF_DIR``
     - ``build/signoff/demura/parasitics``
     - holds ``CORNER.spef`` for each corner. When it is empty, parasitics are estimated from placement
   * - ``CLOCK_CORNERS``
     - ``ss_100C_1v60 ff_n40C_1v95``
     - Liberty corners of the standard cells
   * - ``CLOCK_SKEW_PCT``
     - 5
     - skew bound in percent of the clock period
   * - ``UTILIZATION_TOLERANCE``
     - 0.5
     - allowed distance from ``CORE_UTILIZATION``, in percentage points
   * - ``CHECK_DIR``
     - ``build/demura/checks``
     - logs and reports

Before routing, the checks run on the placed database, for example ``make check-scan NETLIST=build/demura/place/demura_placed.v`` and ``make check-clocks DEF=build/demura/place/demura_placed.def SPEF_DIR=``.

Scan shift
----------

The script follows each chain in the netlist from ``scan_in[i]`` through buffers and inverters to the ``SCD`` pin of the next scan flop or the ``D`` pin of a lockup latch, and on from its output, until it reaches a ``scan_out`` port. An AND gate whose other input comes from ``scan_mode`` or ``scan_en`` is passed as well. It fails when a net reaches no scan input or more than one, when chain ``i`` ends at another ``scan_out``, when a chain inverts its data, when the ``SCE`` pin of a flop is not driven from ``scan_en``, when there are not eight chains, when the lengths differ by more than one flop, or when a scan flop is on no chain. It prints the flops and lockup latches of each chain and passes the lengths to the testbench as plusargs.

A chain's length is its number of flops. The lockup latch is open while clk_map is low and holds the bit for the next clk_pix edge, so it adds no shift cycle. The netlist is simulated with the kit's cell models. A latch written as an ``always_latch`` would pass the new value at the edge on which it opens, where the cell passes the old one. Both clock pins are driven from one 50 ns clock, with ``scan_mode`` and ``scan_en`` high and both resets released. The shift lasts the length of the longest chain plus 300 cycles. Each chain receives 64 alternating bits and then random bits of its own, and every ``scan_out`` bit after the chain's length must equal the bit sent that many cycles before. An X counts as a mismatch.

The placed netlist gave these results:

.. code-block:: text

   chain 0: 1327 flops, 1 lockup latches
   chain 1: 1326 flops, 0 lockup latches
   ...
   8 chains, 10609 of 10609 scan flops
   chain 0: 1327 flops, 300 bits checked
   SCAN PASS

Outputs after reset
-------------------

The testbench drives clk_pix at 12.5 ns and clk_map at 10 ns, with ``scan_mode`` and ``scan_en`` low. Both resets are asserted at time 0 and each is released after 16 rising edges of its own clock, the minimum of :doc:`interface`. The inputs then stay idle for 400 clk_pix clocks, a line of 48 pixels with sof and sol is sent, and 60 idle clocks follow. ``map_ready`` and ``map_underrun`` are sampled at every falling edge of clk_map, and ``pixel_out_valid``, ``pixel_out_sol``, ``pixel_out_sof`` and ``scan_out`` at every falling edge of clk_pix, from the first rising edge of both clocks on. Any X or Z fails the run, and so does a count of valid output pixels other than 48. The same testbench runs on ``RTL_FILES`` and on ``NETLIST``.

:doc:`interface` states only that ``scan_out`` is low in the RTL. In this check it must also be known in mode func after the chains are stitched, because a tester or a neighbouring block may sample it.

.. list-table::
   :header-rows: 1

   * - Source
     - Result
   * - RTL
     - pass, every output known, 48 of 48 pixels out
   * - placed netlist
     - fail, ``scan_out[7:1]`` unknown from 12.5 ns to the end
   * - placed netlist with each scan port buffer replaced by an AND gate with ``scan_mode``
     - pass

Seven of the eight chains end on a flop without reset, such as ``u_decoder.g_lane[1].u_lane.odd_sum[2][2]``, whose value stays unknown until the decode lanes run. The failure stays open until the stitching either ends each chain on a flop with an asynchronous reset or gates the scan port buffers with ``scan_mode``. The second was tried on the placed netlist and passes both ``check-xreset`` and ``check-scan``.

Utilization
-----------

Utilization is the standard-cell area of the scan-inserted netlist over the core area that the macros and their halos leave free. The numerator is taken from the synthesized netlist with each flop counted as its scan twin (the rule of the floorplan), plus the lockup latches and scan port buffers found in the layout. Buffers and logic that placement, the clock tree and routing add are not counted, and neither are taps, fill, decap and antenna cells. The halos are the placement blockages that belong to a macro. The floorplan puts them only on the pinless stretches of a macro side, so the free area is the core less the union of macros and those blockages, clipped to the core.

Revision A passes within ``UTILIZATION_TOLERANCE`` of ``CORE_UTILIZATION``. Revision B passes from ``CORE_UTILIZATION`` to ``CORE_UTILIZATION / (1 - REVB_STRIP_SHARE)`` plus the tolerance. The report also gives the density of all logic cells of the layout over the free area, which is not judged.

.. code-block:: text

   core area                4020726 um2
   macros and halos         2696757 um2 (10 macros, 109 halo rectangles)
   free area                1323969 um2
   scan netlist cells        569389 um2 (9 scan cells added in layout)
   layout logic cells        725417 um2
   utilization                43.01 %
   layout density             54.79 %

Clock skew and insertion delay
------------------------------

The script reads the DEF, the cell Liberty of one corner and the typical SRAM Liberty, the functional SDC and the SPEF of that corner, and propagates the clocks. The derates of the SDC are removed, so the figures are the delays of the tree itself. For every clock pin that ``all_registers -clock_pins`` returns (flops, the lockup latch and the SRAM ``clk0`` and ``clk1`` pins) it takes the rising arrival, and for each clock it reports the earliest, mean and latest arrival over registers, macros and both together, with the earliest and latest pin. The skew of a clock is the latest arrival less the earliest over all its sinks. It must not exceed ``CLOCK_SKEW_PCT`` of the period (0.625 ns for clk_pix and 0.5 ns for clk_map) at any corner, and every register clock pin must be reached by a clock. With a SPEF the report also gives the number of drivers without parasitics.

The placed database has no clock tree, so it fails by far (41.1 ns of skew on clk_pix at ss_100C_1v60). A trial tree built on it gave these figures with parasitics estimated from placement:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion delay (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - clk_pix
     - 5.275 to 5.676
     - 0.402
   * - ss_100C_1v60
     - clk_map
     - 2.448 to 2.541
     - 0.094
   * - ff_n40C_1v95
     - clk_pix
     - 2.070 to 2.241
     - 0.171
   * - ff_n40C_1v95
     - clk_map
     - 0.975 to 1.023
     - 0.047

Faults
------

Each check was run once on an input broken on purpose. None of these inputs is kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Printed
   * - ``check-scan``
     - placed netlist with the ``SCD`` pin of ``g_bank[0].u_port.address_row[0]`` on an undriven net
     - ``FAIL chain 5: after 514 flops (g_bank[2].u_port.read_data[10]$_DFFE_PP_) the chain reaches nothing``
   * - ``check-scan``
     - placed netlist with the drivers of ``scan_out[3]`` and ``scan_out[4]`` swapped
     - ``FAIL chain 3: scan_in[3] reaches scan_out[4] after 1326 flops`` and the same for chain 4
   * - ``check-scan``
     - chain 0 given a length of 1328 instead of 1327
     - ``SCAN FAIL`` and ``182 scan_out bits differ from scan_in``
   * - ``check-xreset``
     - placed netlist with ``map_ready`` cut from its driver
     - ``map_ready unknown in 654 samples from 13.10 ns``, ``XRESET FAIL``
   * - ``check-utilization``
     - trial tree layout with ``g_bank[6].u_port.u_ram.u_macro`` moved 300 um east, partly out of the core
     - ``FAIL utilization 39.67 % is outside 42.50 to 43.50 %``
   * - ``check-clocks``
     - trial tree layout with ``u_receiver.u_fifo.memory[15][17]`` moved from (6, 120) um to (2500, 1500) um, far from its clock buffer
     - ``FAIL clock clk_map skew 1.469 ns over 0.500 ns (5 % of 10.0 ns)`` at ss_100C_1v60, 1.117 ns at ff_n40C_1v95

The SPEF path was tried with a SPEF written from the estimated parasitics of the trial tree, and gave the same figures as the estimate. It has not yet run on the parasitics of a routed layout.
