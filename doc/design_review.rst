Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. The status column says what that test or run showed on the design at commit 120bd14 (bench runs through the sign-off command, layout figures from ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - SRAM address pins on the east side and port-0 control on the west side sat in halo gaps 350 to 400 um from any row, where no cell meets the 0.04 ns pin slew.
     - high
     - Pin map read from the LEF by script; every pin side faces at least 40 um of rows; bank ports drive the address pins from within 100 um; pins no cell can serve are listed under ``[[timing.macro_pin]]``.
     - Floorplan check in CI (pin edge and distance to the nearest row, failing above 150 um); slow-corner slew report on the macro pins after placement.
     - floorplan check passes: every macro pin within 5.6 um of a row; address pins remain listed (slew 0.30 to 0.37 ns)
   * - DR-2
     - The SRAM rings on met3 and met4 are reachable only from met5, so a grid without met5 leaves the macro supplies open.
     - high
     - met5 straps at the top's pitch inside the block, a met4-to-met5 macro grid on every ring, exported as supply pins.
     - ``check_power_grid`` and a per-macro via query after the grid step; sign-off layout group.
     - grid checks pass after the grid step, every SRAM with met4 to met5 vias
   * - DR-3
     - Three macro rows leave about 200 um for four channels, and revision B about 30 um for the two northern ones.
     - high
     - Outline from the first synthesis at 43%; channel heights from net counts; 16-bit read return and two shared write buses.
     - Floorplan scripts for both outlines and global routing of the first netlist with overflow per layer and channel.
     - open on revision B's electrical group: with netlists 4 and 5 (the mended RTL of 3cadd85 and 7ca0bba) none of its own placement draws passed both its column check and its route gate. Started from revision A's placement, with room in the gaps and three crowded stretches of channel held lower, it routed (1,080 tracks at the gate, 0 router violations) and met setup and hold (``runs/revb_placement_start.rst``). In the build of 5cf0b22 the trim stage brought its SRAM outputs within their load limit and its register clock pins within 150 ps at tt, and 20 slew pins at ss and 1 at tt stay open, most on long nets of clock tree nodes in its crowded channels (``runs/trim_stage.rst``). Revision A routes from a placement draw of 41 tracks in the frozen outline (``runs/placement_seed.rst``, ``runs/frame_end_layout.rst``)
   * - DR-4
     - The logic column would hold 87% of the cells at 71% density while the channels stay nearly empty.
     - medium
     - Bank ports beside their banks; column planned at 60% at most.
     - Cell area per region after global placement, then global-route overflow.
     - column at 0.46 density after placement, channels 0.60 to 0.80
   * - DR-5
     - Without line numbers and a held frame header, a dropped line or a map reset shifted every later frame by lines, and new quantizer steps reached blocks in flight.
     - high
     - Frame header held until blanking, numbered line packets, a valid flag per configuration item, steps carried with each block, LUT writes only in blanking.
     - Bench runs ``stream_error`` and ``reset_map``; RTL assertion that LUT writes happen only in blanking.
     - passes (stream_error, reset_map); the LUT-write assertion is in the RTL and was seen to fail when inverted
   * - DR-6
     - After a one-domain reset the parser could lock onto a payload word that looks like a header.
     - high
     - Sync word and check word in every frame header; configuration accepted only after a checked header.
     - Bench run ``headerlike``: resets at a spread of word offsets of a line packet whose payload holds header encodings.
     - passes (headerlike)
   * - DR-7
     - A line completing just after its sol was prefetched anyway and every later line was one line late.
     - high
     - The decision at sol is final; abandoned halves are released, late writes ignored, prefetch entries tagged by line.
     - Bench run ``late_line``: completion from 40 clocks before to 40 after the sol.
     - passes (late_line)
   * - DR-8
     - ``map_ready`` stayed high after a clk_pix reset and accepted words, and a clk_map reset made the write pointer jump three Gray bits.
     - medium
     - FIFO pointers cleared only while both domains are in reset; a one-domain reset flushes by moving the read pointer; ``map_ready`` lowered by a synchronized reset (see R-2).
     - Bench runs ``reset_pix``, ``reset_map`` and ``reset_min``.
     - passes (reset_pix, reset_map, reset_min)
   * - DR-9
     - Nine lanes need more than one block per clock from a 32-bit read side.
     - medium
     - ``LANES`` limited to 6 to 8 (see R-6).
     - Workload figure ``decode_clocks`` times ``decode_lanes`` against the locked goal.
     - passes: 848 x 8 = 6,784 (sign-off of 8fab09d)
   * - DR-10
     - The fill of about 30 clocks puts a line's decode at 837 to 846 clocks against 810.
     - medium
     - The 810 clocks are lane occupancy; the fill lies inside the line time, and the locked goal allows 5%.
     - Workload figures ``decode_clocks`` and ``decode_lanes``.
     - passes: see DR-9; the unit bench measured 834 clocks from claim to last write at eight lanes, and the block testbench 848 from the first payload word to the last write (848 x 8 = 6,784, within 6,804, sign-off of 8fab09d)
   * - DR-11
     - With one packing register per lane, two words for one bank in one clock stalled lanes 104 times a line.
     - medium
     - An output word register per lane beside its packing register.
     - Workload decode figure.
     - passes (workload)
   * - DR-12
     - An 8-word FIFO with three-stage synchronizers sustained only 0.80 to 0.89 words per clock.
     - medium
     - 16-word FIFO with two-stage synchronizers.
     - Workload with ``map_valid`` held through each line packet.
     - passes (workload)
   * - R-1
     - A line completed one clock before its sol was accepted with an empty prefetch FIFO, so its first pixels had no correction.
     - high
     - A line is accepted at its sol only if its first four groups are in the prefetch FIFO; otherwise it is abandoned.
     - Bench run ``late_line``.
     - passes (late_line)
   * - R-2
     - An asynchronous clear of ``map_ready`` by ``rst_pix_n`` could change the output at any point of the clk_map cycle, and it rose before the clk_pix logic left reset.
     - high
     - ``map_ready`` is a clk_map register, lowered and raised only on clk_map edges from a synchronized copy of the clk_pix reset; words accepted in those two or three edges are flushed.
     - Bench runs ``reset_pix`` and ``reset_min``.
     - passes (reset_pix, reset_min)
   * - R-3
     - A clk_map reset alone dropped FIFO words from the middle of a packet without telling the parser.
     - high
     - The clk_pix side sees the clk_map reset through a synchronizer; the parser searches for the next sync word, the line in progress is abandoned, and an unfinished configuration item stays invalid.
     - Bench run ``reset_map``.
     - passes (reset_map)
   * - R-4
     - With pixels started before the map stream, the first header was held for ever because no line count was known.
     - high
     - Until a header is taken, line control ends the frame with the held header's count, including when that line has already passed. A sof captured before such an end reaches blanking cancels it, so the header stays held through the frame that the sof opens.
     - Bench runs ``basic``, ``late_header`` and ``late_header_sof``.
     - passes (basic, late_header, late_header_sof)
   * - R-5
     - Revision B leaves no spare channel height, and its outline was not tried before the floorplan was fixed.
     - medium
     - Both outlines are globally routed with the first netlist before the floorplan is fixed.
     - Global route of both outlines.
     - channels of at least 54 um in both outlines; revision B cut to its die-area goal (51.995 um); revision B's overflow after the tree is cleared by detailed routing, and the timing it costs stays open (fences and cut shares tried, met5 signal routing needs the top's agreement; ``runs/revision_b_strip.rst``)
   * - R-6
     - Two write buses carry two words per clock, but nine lanes make 2.25.
     - medium
     - ``LANES`` limited to 6 to 8, which the requirements accept.
     - Elaboration check in the RTL; decode pace simulation at each ``LANES``.
     - passes: make sim-pace gives 6,612, 6,643 and 6,672 clocks times lanes at 6, 7 and 8 lanes, and refuses 9
   * - R-7
     - One call of the tree builder gives clk_pix 6.1 ns of insertion at ss, 0.83 ns of skew, 18 slow clock pins behind one gate, and a 2.8 ns offset between the trees in mode shift.
     - high
     - A designed structure: clock wires buffered, clk_map matched to clk_pix, the gate enables on their own reset branches; gate copies at their registers tried.
     - Own clock check of insertion delay and skew per clock, corner and mode; sign-off clocks and electrical.
     - partly: mode shift needs 20 hold cells instead of 349; insertion delay still about 6.5 ns at ss against 3.5, and sign-off's clocks group fails on one port register and 16 clock pins at tt (``runs/clock_structure.rst``)
   * - R-8
     - The own skew check timed 702 drivers without parasitics.
     - medium
     - The check names what the SPEF leaves out and fails on a routed net without parasitics.
     - The check on a SPEF with one clock net removed.
     - done: the drivers were pins on no net and nets without wire; the check failed on the broken SPEF (``doc/checks.rst``)
