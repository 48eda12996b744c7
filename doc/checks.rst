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
     - at each corner and in modes func and shift, the clock pins of every register and macro lie within the skew and insertion delay bounds of their clock, the two clocks match in shift, and the SPEF annotates every routed net; registers clocked early by design (``CLOCK_EARLY_SINKS``, revision B's reset synchronizer) are listed apart with their lead and left out of skew and insertion delay, and a pattern there that matches no register fails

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
     - ``ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95``
     - Liberty corners of the standard cells
   * - ``CLOCK_SKEW_PCT``
     - 5
     - skew bound in percent of the clock's period in mode func
   * - ``CLOCK_INSERTION_MAX_ss_100C_1v60``
     - 3.5
     - latest clock pin arrival allowed at the corner, in ns, for every clock
   * - ``CLOCK_INSERTION_MAX_tt_025C_1v80``
     - 2.5
     - as above
   * - ``CLOCK_INSERTION_MAX_ff_n40C_1v95``
     - 1.8
     - as above
   * - ``CLOCK_INSERTION_MAX_<clock>_<corner>``
     - unset
     - overrides the corner's limit for one clock, for example ``CLOCK_INSERTION_MAX_clk_map_ss_100C_1v60``
   * - ``CLOCK_SHIFT_MATCH_MAX``
     - 0.3
     - allowed difference between the mean insertion delays of clk_pix and clk_map in mode shift, in ns
   * - ``CLOCK_EARLY_SINKS``
     - ``EARLY_CLOCK_REGISTERS`` where ``EARLY_CLOCK_ADVANCE`` is not 0 (revision B: ``u_reset_pix.sync_n*``), else empty
     - instance name patterns of registers clocked ahead of the tree by design, reported apart
   * - ``UTILIZATION_TOLERANCE``
     - 0.5
     - allowed distance from ``CORE_UTILIZATION``, in percentage points
   * - ``CHECK_DIR``
     - ``build/demura/checks``
     - logs and reports

Before routing, the checks run on the placed database, for example ``make check-scan NETLIST=build/demura/place/demura_placed.v`` and ``make check-clocks DEF=build/demura/place/demura_placed.def SPEF_DIR=``.

Scan shift
----------

The script follows each chain in the netlist from ``scan_in[i]`` through buffers and inverters to the ``SCD`` pin of the next scan flop or the ``D`` pin of a lockup latch, and on from its output, until it reaches a ``scan_out`` port. An AND gate whose other input comes from ``scan_mode`` or ``scan_en`` is passed as well, and so is an ``and2b`` gate (output high when ``A_N`` is low and ``B`` high) whose ``A_N`` input comes from the inverse of one of them: timing repair on the routed layout of 8765a1d remapped the gate after chain 3's last flop into that form. A ``nand2`` gate whose other input comes from ``scan_mode`` or ``scan_en`` is passed as an inverter: on the routed layout of f4b2ecf repair had turned the AND gates after the last flops of chains 0 and 1 into a ``nand2`` and an ``inv_1``, and the script stopped there with ``the chain reaches nothing``. With the ``nand2`` rule that netlist passes, and a copy of it whose two ``nand2`` gates take their second input from a net other than ``scan_mode`` fails at chains 0 and 1. It fails when a net reaches no scan input or more than one, when chain ``i`` ends at another ``scan_out``, when a chain inverts its data, when the ``SCE`` pin of a flop is not driven from ``scan_en``, when there are not eight chains, when the lengths differ by more than one flop, or when a scan flop is on no chain. It prints the flops and lockup latches of each chain and passes the lengths to the testbench as plusargs.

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

The script runs one OpenROAD session a corner. It reads the DEF, the cell Liberty of that corner, the typical SRAM Liberty and the SPEF of that corner, then the functional SDC. The clocks are propagated and the derates of the SDC are removed, so the figures are the delays of the tree itself. After the functional figures are taken, both clocks are deleted, which removes their port delays and exceptions as well, and the shift SDC is read. The shift SDC sets every case value and port setting that the functional one sets, so nothing of mode func is left in force. At ss_100C_1v60 the shift figures of this session equalled, to the picosecond, those of a session that read the shift SDC alone. OpenROAD's own modes (``read_sdc -mode`` with ``define_scene``) were tried and not used, because they left the port load of ``set_load`` out of the drive of the clock inputs and put the clk_map pins about 0.17 ns early.

For every clock pin that ``all_registers -clock_pins`` returns (flops, the lockup latch and the SRAM ``clk0`` and ``clk1`` pins) the script takes the early and late rising arrival. For each mode and clock it reports the earliest, mean and latest arrival over registers, macros and both together, with the earliest and latest pin. The insertion delay of a clock is its arrival at the clock pins, counted from the clock port. The skew is the latest arrival less the earliest over all its sinks.

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Where
   * - insertion delay
     - latest arrival at most ``CLOCK_INSERTION_MAX`` of the clock and corner
     - every corner, both modes
   * - skew
     - at most ``CLOCK_SKEW_PCT`` of the clock's period in mode func (0.625 ns for clk_pix, 0.5 ns for clk_map)
     - every corner, both modes
   * - clock match
     - mean insertion delay of clk_pix and of clk_map differ by at most ``CLOCK_SHIFT_MATCH_MAX``
     - every corner, mode shift
   * - clock reach
     - every register clock pin has a clock
     - both modes
   * - parasitics
     - the SPEF is read without a message, and every routed net has parasitics
     - every corner

The skew bound stays at the functional figure in mode shift, because the tree is the same and 5 % of the 50 ns shift period would allow 2.5 ns. In shift both clocks come from one tester source, so the match bound limits the skew between the two domains. Each miss is printed on its own ``FAIL`` line, and the check fails when one corner misses any target. A corner without an insertion limit, or a missing SPEF, also fails.

Parasitics
~~~~~~~~~~

The earlier script counted the drivers that ``report_parasitic_annotation`` listed and timed them without wire delay. It gave 702 on the layout of the first sign-off run and 553 on ``build/demura/signoff-a2``. On the latter every one of them was traced in the layout, and none is a reading fault. The SPEF has 72,076 ``*D_NET`` sections for the 72,324 nets of the DEF. The 248 nets that it leaves out are unused SRAM read outputs (``dout0`` of each macro), each with one pin and no wire. The other 305 drivers are output pins on no net at all (unused ``COUT`` pins of adders, tie cell outputs and the outputs of the ``antload`` buffers). Escaped generate and bus names, such as ``g_bank\[0\]\.u_port\.address_row\[0\]``, were read without a message.

The script now captures the reader's messages and sorts each unannotated driver by what the layout gives it. An output on no net, and a net with no load and no wire, are counted and accepted. A net with loads but no wire (a driver abutting its load) is counted and named, and is accepted. A routed net without parasitics, a partly annotated driver and any warning or error of the SPEF reader fail the check, with the count and the first five names or messages.

Results
~~~~~~~

The layout ``build/demura/signoff-a2/demura.def`` with the SPEFs of its sign-off run gave the figures below. Mode shift gave the same figures as mode func at every corner, because ``scan_en`` and ``scan_mode`` do not reach the clock paths. The check fails on clk_pix, as expected for this layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion delay (ns)
     - Mean (ns)
     - Skew (ns)
     - Misses
   * - ss_100C_1v60
     - clk_pix
     - 5.585 to 6.414
     - 5.911
     - 0.828
     - insertion over 3.5, skew over 0.625
   * - ss_100C_1v60
     - clk_map
     - 3.068 to 3.168
     - 3.125
     - 0.100
     -
   * - tt_025C_1v80
     - clk_pix
     - 3.076 to 3.565
     - 3.286
     - 0.489
     - insertion over 2.5
   * - tt_025C_1v80
     - clk_map
     - 1.723 to 1.784
     - 1.758
     - 0.061
     -
   * - ff_n40C_1v95
     - clk_pix
     - 2.022 to 2.318
     - 2.155
     - 0.296
     - insertion over 1.8
   * - ff_n40C_1v95
     - clk_map
     - 1.145 to 1.180
     - 1.164
     - 0.036
     -

In mode shift the mean insertion delays differ by 2.786 ns at ss_100C_1v60, 1.528 ns at tt_025C_1v80 and 0.990 ns at ff_n40C_1v95, each over the 0.3 ns bound. At every corner the SPEF left 305 drivers on no net and 248 on a net with no load and no wire, and no routed net without parasitics.

The placed database has no clock tree, so it fails by far (41.1 ns of skew on clk_pix at ss_100C_1v60). A trial tree built on it gave 5.275 to 5.676 ns on clk_pix and 2.448 to 2.541 ns on clk_map at ss_100C_1v60, with parasitics estimated from placement and the earlier script.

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
     - final netlist of the clean build of 8765a1d with the ``A_N`` input of ``remap42705`` (the ``and2b_1`` ahead of ``scan_out[3]``) taken straight from ``scan_mode``, so that the gate closes in mode shift
     - ``FAIL chain 3: after 1326 flops (g_bank[5].u_port.address_row[2]$_DFFE_PP_) the chain reaches nothing``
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
     - ``FAIL clock clk_map skew 1.469 ns over 0.500 ns (5 % of 10.0 ns)`` at ss_100C_1v60, 1.117 ns at ff_n40C_1v95, in the report of the earlier script
   * - ``check-clocks``
     - ss_100C_1v60 SPEF of ``signoff-a2`` with the ``*D_NET`` section of ``clknet_0_clk_pix`` removed
     - ``1 on a routed net``, ``no parasitics at clkbuf_0_clk_pix/X`` and ``FAIL routed nets without parasitics: 1``. Without wire delay on that net, the latest clk_pix arrival read 5.984 ns instead of 6.414 ns
   * - ``check-clocks``
     - the same SPEF with ``clknet_0_clk_pix`` renamed ``clknet_0_clk_pixx`` in its name map
     - ``[WARNING STA-1650] ... net clknet_0_clk_pixx not found.`` (first five of 91), ``FAIL messages while reading the SPEF: 91`` and ``FAIL routed nets without parasitics: 1``
   * - ``check-clocks``
     - ``CLOCK_INSERTION_MAX_tt_025C_1v80`` left empty
     - ``FAIL func: clock clk_pix has no insertion delay limit at tt_025C_1v80``, and the same in shift
   * - ``check-clocks``
     - ``CLOCK_EARLY_SINKS='u_no_such_register*'`` on revision B's final layout and ss SPEF of the release build of a692541
     - ``FAIL func: no register clock pin matches the early sink 'u_no_such_register*'``, and the same in shift; with ``u_reset_pix.sync_n*`` the register was listed as ``early by design`` and left out of the figures

Pins of revision B
------------------

Revision B must keep revision A's pins, with the north pins moved down along with the north edge. ``make check-pins`` compares one stage of the two revisions with ``scripts/check_pins.py``. ``PIN_STAGE`` names the stage (``place`` by default, or ``final``), and the layouts read are ``build/demura/PIN_STAGE`` and ``build/demura_revb/PIN_STAGE``. The placement stage writes ``demura_placed.def`` and every later stage ``demura.def``. ``make signoff`` runs it on the placed and the final layouts, after the own checks of both revisions, and CI runs it on the placed layouts.

Each pin is put on the die edge that its shapes touch in its own DEF. A west, east or south pin of B must equal A's in net, direction, use, placement status, orientation, layers, shapes and position. A north pin is held to the same rule, except that its y must be lower by exactly the strip, which is the die height of A less that of B. The north pins must also keep A's order from west to east. Both revisions must have the same set of pin names, the same die width and the same lower-left die corner. Distances are printed in um from the DEF's ``UNITS``, and every difference is printed on a line of its own.

VDD and VSS have their pins on the met5 straps inside the die. Only their net, direction and use are compared, because the power grid is rebuilt for each outline. Any other pin that touches no edge, or two edges, fails. The check also fails on a DEF that is missing, has no ``UNITS`` or ``DIEAREA``, or has no closed ``PINS`` section, and on a ``PINS`` count that differs from the entries read. An entry with a statement that the script does not read (such as ``POLYGON``, ``VIA`` or an antenna property) also fails.

.. code-block:: text

   strip 51.680 um
            west    east   south   north  inside
   A          33      33      22      35       2
   B          33      33      22      35       2
   PINS PASS

.. list-table::
   :header-rows: 1

   * - Layouts
     - Result
   * - floorplan, ``demura.def``
     - pass, strip 51.680 um
   * - placement, ``demura_placed.def``
     - pass, strip 51.680 um (the figures above)
   * - global route, ``demura.def``
     - pass, strip 51.680 um
   * - final, ``demura.def``
     - pass, strip 51.995 um (clean builds of commits 1fd7ced, a692541 and 4a9a433, ``runs/release_1_0.rst``)

The table's first three rows come from a floorplan with an earlier strip of 51.68 um; the clean builds of commits 1fd7ced, a692541 and 4a9a433 passed on the placed and final layouts with the strip of 51.995 um in :doc:`plan`, with the same pin counts on every edge. The check reads the strip from the two die areas, so it holds any strip as long as the north pins follow it.

Netlist of revision B
---------------------

Revision B must be laid out from revision A's synthesized netlist, unchanged. The floorplan stage of each revision records the netlist it read in ``RUN_DIR/floorplan/netlist.sha256``, as a ``sha256sum`` line (hash and path). ``make check-netlist-source`` runs ``scripts/check_netlist_source.py``, which hashes ``build/demura/synth/demura.v`` and fails unless B's recorded hash equals that hash and equals A's recorded hash. A missing netlist or record fails, and so does a record that is not exactly one ``sha256sum`` line.

The floorplan stage writes these records. In the clean builds of commits 1fd7ced, a692541 and 4a9a433 the synthesized netlist and both records held the hash ``1c03c14e08e4...d773f5``, and the check passed (``NETLIST SOURCE PASS``).

Faults of the revision checks
-----------------------------

Each input below was made from the placed layout of revision B or from the records described above. None of them is kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Printed
   * - ``check-pins``
     - west pin ``pixel_in_rgb[5]`` (met3) moved north by one met3 track, 0.68 um
     - ``FAIL west pin pixel_in_rgb[5]: position (0.400, 519.180) in A, (0.400, 519.860) in B``, ``PINS FAIL, 1 difference``
   * - ``check-pins``
     - north pins ``map_data[3]`` and ``map_data[4]`` swapped
     - ``FAIL north pin map_data[3]: position (1607.010, 1596.395) in A, (1610.690, 1544.715) in B (expected (1607.010, 1544.715))``, the same for ``map_data[4]``, and ``FAIL north pin 4 from the west is map_data[3] in A, map_data[4] in B`` with its pair for pin 5
   * - ``check-pins``
     - an ``ANTENNAPINGATEAREA`` statement added to one pin
     - ``FAIL ...: unparsed PINS entry (unsupported + ANTENNAPINGATEAREA)`` and ``FAIL pin pixel_in_rgb[5] is in A only``
   * - ``check-pins``
     - the ``DIEAREA`` line removed, then the ``END PINS`` line
     - ``FAIL ...: no DIEAREA section``, then ``FAIL ...: PINS has no END PINS``
   * - ``check-netlist-source``
     - B's record holding the hash of a copy of the netlist with one space added
     - ``FAIL B's floorplan read netlist_edited.v (990cf6686f4712b3), not the synthesized netlist (1c03c14e08e44919)`` and ``FAIL B's floorplan read 990cf6686f4712b3, A's read 1c03c14e08e44919``
   * - ``check-netlist-source``
     - B's record replaced by a line of text
     - ``FAIL ...: not a sha256sum line: garbage``

Antenna stage
-------------

The antenna stage of the layout flow (``make antenna``, ``flow/antenna.tcl``) is not a sign-off check, but it gates the final layout. OpenROAD's ``check_antennas`` (``flow/antenna_check.tcl``) judges the trim stage's DEF and then the stage's own DEF, with the LEF files that the GDS merge and sign-off read, and prints ``antenna violations: N nets, M pins``. The stage fails unless the second line reads ``0 nets, 0 pins``, fails on any routing violation after the diodes, and stops on any line of the checker's report that is not a net, pin, layer or ratio line. Both were seen to fail (``runs/revb_antenna.rst``): the gate's pattern rejects the check's line on revision B's ECO layout of commit 1fd7ced (``1 nets, 2 pins``), and the stage given a report with one extra line stopped with ``unread line`` and exit status 1.
