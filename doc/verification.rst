Verification
============

The top-level testbench ``tb/demura_tb.sv`` (module ``demura_tb``, instance ``dut``) drives ``demura`` as the segment splitter, the flash fetch block and the source-driver formatter would, and checks every port against :doc:`interface` and the case files of :doc:`model`. It reads the cases with ``$readmemh`` from ``tests/cases/``, so it runs from the repository root. Each run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, with one ``ERROR`` line for each of the first 20 faults.

Stimulus
--------

clk_pix takes its period from ``+period_ns`` (12.5 ns). clk_map runs at 10 ns and starts after an offset given by ``+map_phase_ns`` (3.1 ns by default), so the crossing can be tried at other phases. The pixel side drives lines of 1,185 clocks with 720 valid pixels from the sol, and vertical blanking of five to eight line times. That is long enough for the three LUT loads of 1,024 clocks and the decode of lines 0 and 1, and the block does not depend on the blanking length. Frames without configuration packets may have two line times of blanking. Inputs change on the falling edge of their clock. The testbench samples the outputs just before each edge.

The map sender is a valid/ready source that holds each word until it is accepted. In the sustained pacing it offers a frame header and its configuration right after the previous frame's last line packet, lines 0 and 1 at once, and line packet ``k + 1`` from the sol of line ``k``. Each line packet then drains at the decode pace. The fast pacing offers every word at once, so a frame header reaches the block in the middle of the previous frame.

An early line packet is offered before the sol of the line ahead of it, at a shift of whole clk_map clocks from a point 16 clk_pix clocks before that sol. The ``late_line`` run uses lines of 1,184 clocks for this, because 1,184 clk_pix clocks are exactly 1,480 clk_map clocks. Every sol then meets clk_map at the same phase, so each step of the shift moves the header by 10 ns against its sol, and over 20 steps the header reaches the block in each of the 16 clk_pix clocks before that sol. The claim of the half for the line follows its header by a fixed number of clocks, so while that number is below 16 the claim falls in the clock of the decision of the line ahead in at least one step, and the line must still be decoded.

Resets driven from the pixel side are asserted and released on a falling edge of clk_pix, and ``rst_map_n`` alone in ``reset_map`` and ``headerlike`` on a falling edge of clk_map. The first clk_pix cycle after a release is taken as the third rising edge after the pin rises, since the two synchronizer stages take the first two. Pixels offered at those two edges must be ignored, and the testbench offers random ones there to check it. The sender shares ``rst_map_n``, so it drops its word in that reset, while it holds its word through ``rst_pix_n`` alone.

Checks
------

The expected value of every output pixel is taken from the capture seven edges back, so latency, flags and data are checked together.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - ``pixel_out_valid``, ``pixel_out_sol``, ``pixel_out_sof``
     - equal to the input flags captured seven edges back, and low from a clk_pix reset assertion
   * - ``pixel_out_rgb``
     - 0 while not valid, else the corrected value from ``expect.hex`` or the input, as the line's decision requires
   * - all outputs but ``scan_out``
     - never X once a reset has acted
   * - ``map_ready``
     - low at once on ``rst_map_n``, low from the third clk_map edge after ``rst_pix_n``, and low until a clk_map edge has passed after the clk_pix logic leaves reset
   * - ``map_underrun``
     - low at once on ``rst_map_n``, high within 12 clk_map edges of an abandoned line, and low from the first sof after a frame header taken later than the last fault

The decision for each line is made by the testbench at its sol from what it saw at the map port. A line of a corrected frame must be corrected when the last payload word of its packet was accepted at least 150 clocks before the sol. It must be abandoned, uncorrected and with ``map_underrun`` raised, when that word had not been accepted by the sol. In between, the line may go either way, but every pixel of it must agree with one outcome. A frame whose sof came before any frame header was taken since the clk_pix reset must be uncorrected. Lines of a frame from the active count of its header on, and lines whose sol comes before the first sof after a clk_pix reset, must pass uncorrected and are not faults. Runs that corrupt the stream state their decisions line by line.

A fault is an abandoned line, a line that may be abandoned, a corrupted word, or a reset. ``map_underrun`` may be high from a fault until the first sof after the next frame header is taken. A header accepted while the pixel side is in blanking is taken at once. Otherwise it is taken when blanking starts, and a sof captured at the edge that starts blanking follows the take.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Stimulus
     - Checks beyond the common ones
     - Review rows
   * - ``+test=workload``
     - case ``workload``, three frames with a change of gray levels, steps and LUTs, sustained pacing
     - every line corrected, ``map_underrun`` low throughout, the four figures below
     - DR-9 to DR-12
   * - ``+test=basic``
     - case ``basic``, gaps in ``pixel_in_valid`` inside lines, the stream started after the first sof
     - first frame uncorrected, its held header taken in the next blanking, second frame corrected
     - R-4
   * - ``+test=reset_pix``
     - ``rst_pix_n`` alone in line 1, mid line packet 2, then a sof in the first cycle after release and the stream again from its header
     - ``map_ready`` rules, frame after the reset uncorrected, the next one corrected
     - DR-8, R-2
   * - ``+test=reset_map``
     - ``rst_map_n`` alone mid line packet 2, and again mid LUT packet of color 1 in the following blanking, each followed by the stream from its header
     - lines before the cut corrected, line 2 abandoned, next frame corrected
     - DR-5, DR-8, R-3
   * - ``+test=reset_min``
     - both resets together from the start, then each reset alone and both together at the minimum length of 16 cycles of the slower clock, one to four clk_pix cycles after a map word was accepted, twelve cases
     - first access after each reset, frames after a clk_pix reset uncorrected, the following frame corrected
     - DR-8, R-2
   * - ``+test=stream_error``
     - fast pacing, then a bad check word, a bad packet type in line 2, a line number out of sequence in line 1, and a line payload cut to 100 words in line 1, one frame each
     - frame header held mid frame, affected lines abandoned, earlier lines corrected, recovery at the next frame
     - DR-5
   * - ``+test=headerlike``
     - case ``headerlike``, ``rst_map_n`` at 10% and 60% of a line packet, ``rst_pix_n`` at 8% and 35% with the rest of the packet still sent
     - lines after a cut abandoned, no line with wrong corrections, correction back once the stream recovers
     - DR-6
   * - ``+test=late_line``
     - case ``workload`` with lines of 1,184 clocks, last word of lines 2 and 4 held to 40, 20, 5 and 0 clocks before and 1, 10, 25 and 40 clocks after the sol. Then five frames with the header of line packets 2 to 5 offered early with shifts of 0 to 19 clk_map clocks, and a frame whose last step word is held until 100 clk_map clocks after its sof, with no LUT packets
     - late lines abandoned as a whole, following lines corrected, every early line corrected, the frame with the held step word uncorrected and the next one corrected
     - DR-5, DR-7, R-1
   * - ``+test=underrun``
     - case ``basic``, line 1 of the second frame sent at one word per eight clk_map cycles
     - ``map_underrun`` raised, next frame corrected and ``map_underrun`` cleared
     - DR-5
   * - ``+test=noconfig``
     - case ``noconfig``, sustained pacing
     - frame without the LUT of color 2 uncorrected, next frame corrected
     -
   * - ``+test=bigblocks``
     - case ``bigblocks``, sustained pacing
     - every line corrected
     -
   * - ``+test=line_outside_frame``
     - case ``workload``, both resets for the minimum of 16 cycles of each clock, then one to three lines with a sol and no sof, 465 idle clocks apart, while the first frame header (frame 0 with an active count of 3 to 5) and its LUTs load in the fast pacing. A frame of that count follows 8,000 clocks after the last of those lines
     - the header taken before the first loose sol, loose lines uncorrected, every line of the frame corrected, ``map_underrun`` low throughout
     -
   * - ``+test=extra_lines``
     - case ``workload``, frames 0 and 1 in turn with active counts of 2 to 4 in their headers, five pixel frames of which the first four carry one to three lines past that count, sustained pacing with each header held during the frame before, four line times of blanking after the last line
     - lines past the count uncorrected, every active line corrected, ``map_underrun`` low throughout
     -
   * - ``+test=short_blanking``
     - case ``headerlike``, four frames with gaps in ``pixel_in_valid``, configuration only before the first, each next header held during the frame before, and the sofs of frames 1 to 3 captured eight clocks after the last active pixel
     - line 0 of frames 1 to 3 abandoned, line 1 either way, lines 2 and 3 corrected with their own map frame
     -
   * - ``+test=late_header``
     - case ``workload``, a frame of 2 to 4 lines before any frame header, then the header with that count 20 to 2,000 clocks after its last pixel, with configuration and lines, and the next map frame. The next sof comes 8,000 clocks after the header
     - first frame uncorrected, the next two corrected, ``map_underrun`` low from the second sof
     -
   * - ``+test=trailing_lines``
     - case ``workload``, a frame with an active count of 2 to 4 and one to three lines past it, with no header taken before those lines, then the next header and frame
     - lines past the count uncorrected, next frame corrected
     -
   * - ``+test=late_header_sof``
     - case ``workload``, 24 passes with ``d`` from 0 to 23, each after both resets for 16 cycles of each clock. A frame of 2 or 3 lines before any header, then the header with that count, the configuration and the lines in the fast pacing from 50 clocks after its last pixel. A second frame of that count whose sof is captured ``d`` clk_pix edges after the check word is accepted, and a third 6,700 idle clocks after it
     - either the header is held: second frame uncorrected, ``map_underrun`` low and at most 17 words accepted during its lines, third frame corrected. Or it is taken: ``map_underrun`` raised in the second frame, third frame uncorrected
     -

Counts and delays in the last six runs are drawn from ``+seed``. ``+test`` also takes a list of runs separated by commas, which run in turn in one simulation, each from its own reset of both domains. The sign-off command takes at most twelve runs, so the last entry of ``design.json`` holds these six together.

Each of the first four of these runs failed on the RTL of ``bee11f8`` and passes on that of ``c3dfe81``, from seeds 1 to 10, and from two more seeds at each of three other clk_map phases, in the team's simulator, and from seed 1 in Verilator. On ``bee11f8`` the loose sols and the lines past the count abandon the next map frame's first lines with ``map_underrun`` raised. A header held through a blanking of eight clocks is not taken before the sof, so lines 2 and 3 of frames 1 to 3 are uncorrected, and the late header is held through the next frame. The checks at the end of ``line_outside_frame`` and ``extra_lines`` failed once on copies of the testbench that slowed one line packet to a word per eight clk_map cycles, and the check of the take before the first loose sol failed on a copy that started the loose lines one clock after the reset.

The clk_map reset reached clk_pix registers through the asynchronous clear of a synchronizer, which no simulation shows. The sign-off command's crossing check stands for it, with the reset waiver in ``signoff/demura.toml`` and ``signoff/demura_revb.toml`` narrowed to the first stage of each synchronizer: on a DEF of the synthesized netlist of ``bee11f8`` it failed with one unlisted crossing, ``u_reset_map.sync_n`` (clk_map) to ``u_receiver.u_map_reset_sync.sync_out`` (clk_pix), and on that of ``049a69a`` it passed 10 of 10 items. The pace of long blocks is held by the decoder's unit testbench (see `Decode pace by lane count`_).

``trailing_lines`` was added for a fault of the first form of the line count mend (commit ``049a69a``). It passes on ``bee11f8``, failed on ``c3dfe81``, and passes on the present RTL. On ``c3dfe81`` every line past the count left with a correction from its second pixel on, and the assertion on the prefetch FIFO in ``demura_correction_reader.sv`` failed, because a sol outside a frame no longer updated ``line_accepted``. Line control now takes ``line_accepted`` from the decision at every sol. With that RTL the sixteen runs pass from seed 1, and the five runs of the last entry from seeds 2 to 6, in the team's simulator.

``late_header_sof`` was added for the fault mended in ``7ca0bba``, in which a frame end still in flight overtook the sof, so the held header was taken and its LUT packets written during the second frame's active lines. The pixels of that frame then pass unchanged and ``map_underrun`` stays low, as if the header were held, and only the words accepted at the map port tell the two apart. The stream FIFO holds 16 words and its output register one more, so at most 17 words are accepted behind a held header, while a header taken inside the frame lets several hundred through. ``d`` = 0 is the first clk_pix edge after the clk_map edge that accepts the check word. For small ``d`` the sof must be driven before that edge, so the testbench predicts it from the acceptance of the sync word and fails the pass where the check word or the sof lands elsewhere. The blocks of ``workload`` reach 46 bits, so a line takes about 850 clocks to decode (``decode_clocks``), and the 6,700 idle clocks still cover the LUT loads and lines 0 and 1. The 24 passes take 4.3 ms of simulation time, so the watchdog now counts from the start of each run and each pass.

On the RTL of ``7821936`` the run fails from seeds 1 to 6 in the team's simulator and from seed 1 in Verilator, at ``d`` from 5 to 11, with messages such as ``d=5: frame 1 took no header at its sof, yet the port accepted 492 words during its lines (limit 17)``, while the sixteen earlier runs pass on it from seed 1. On the present RTL it passes from seeds 1 to 6, and from seed 1 at clk_map phases of 0.5, 5.9 and 8.3 ns. The outcomes from seed 1 are:

.. list-table::
   :header-rows: 1

   * - ``d``
     - RTL of ``7821936``
     - Present RTL
   * - 0 to 4
     - held, 12 to 17 words
     - held, 12 to 17 words
   * - 5 to 11
     - fails, 486 to 786 words
     - held, 3 to 11 words
   * - 12 to 23
     - taken
     - taken

A copy of the testbench with the word limit set to 0 failed at ``d`` from 0 to 11. A copy that expects the third frame uncorrected after a held header and corrected after a taken one failed on the first pixel of that frame in the pass with ``d`` = 0. With the present RTL the other sixteen runs pass from seed 1, and the last entry of ``design.json`` from seeds 1 to 6, in the team's simulator, and the twelve entries from seed 1 in Verilator.

Figures
-------

The workload run prints each figure on a line of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Result
   * - ``pixel_rate_pct``
     - corrected pixels out per active-line pixel of the corrected frames, in percent
     - 100
   * - ``pixel_latency``
     - the longest time from input capture to output, in clk_pix clocks
     - 7
   * - ``decode_clocks``
     - the longest time from the acceptance of a line packet's first payload word at the map port to the write of the line's last word into a bank macro, in clk_pix clocks, over line packets 2 onwards
     - 848
   * - ``decode_lanes``
     - ``LANES`` of ``demura_pkg``
     - 8

The results are the sign-off command's bench figures in its run on the build of 8fab09d, with the RTL of 3cadd85.

``decode_clocks`` counts the rising edges of clk_pix after the clk_map edge that accepts the word behind the line header, up to and including the edge at which a bank macro registers the 1,620th write of the line into its half of the line buffer. Lines 0 and 1 are left out because they follow the LUT packets in the FIFO, where each word takes four clocks to apply. The figure includes the crossing of the stream FIFO, the fill of the decode lanes and the hold register of the bank port. In the workload run of this testbench on the RTL of ``fa1a27f`` it is 849 in Verilator 5.046, in the team's simulator and in the bench check of the sign-off tool (``bench_decode_clocks``), and the claim of the half follows the first payload word by 7 of those clocks. The port-to-port measure of the earlier testbench gave 807.

The writes are reported by the bank macro model (``tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v``), which queues each write it performs in ``sram_monitor_pkg`` (``tb/models/sram_monitor_pkg.sv``) with its own instance name (``%m``) and row. The package must be compiled ahead of the models and the testbench. The model writes on the falling edge after the rising edge that registered the write, and the testbench empties the queue just before the next rising edge. It takes the bank from the ``g_bank[b]`` part of the instance name and the half from the linear index ``7 * row + b``. The testbench names nothing inside ``dut``, so it builds on the RTL and on a netlist with the same model. The gate-level check of the sign-off tool ran the twelve entries of ``design.json`` on the synthesized netlist and on revision A's routed netlist of the build of f4b2ecf, from four starts each (three seeds and all ones), and every one passed. A Verilator build of the synthesized netlist with the kit's own cell models (``-DFUNCTIONAL -DUNIT_DELAY=``) also compiled, but ``basic`` then failed from each of three random starts, with output pixels one clock early from the first line on. The cause was not traced, and the zero-delay clock gate cells of those models are the likely one.

The run fails when no line is measured, when a measured line never reaches 1,620 writes, or when a write comes from a macro whose name has no bank. A copy of the RTL that drops one write of bank 0 at row 300 in frame 2 of the workload failed in both simulators with ``a measured line was not written in full to the line buffer``, beside a pixel error in frame 2 line 5. A copy whose bank generate block was renamed ``g_store`` failed ``basic`` with ``write from a macro outside the line buffer: demura_tb.dut.g_store[0].u_port.u_ram.u_macro``. A failing run prints ``BENCH FAIL`` and then stops on ``$fatal`` with the error count, so both simulators exit with code 1 on it (``2 errors in workload`` in this case).

Plusargs
--------

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Use
   * - ``+test=NAME``
     - ``workload``
     - run to perform, or runs separated by commas
   * - ``+seed=N``
     - 1
     - seed for pixel gaps, idle bus values, and the counts and delays of the port runs
   * - ``+period_ns=R``
     - 12.5
     - clk_pix period
   * - ``+map_phase_ns=R``
     - 3.1
     - delay of the first clk_map edge
   * - ``+watchdog_ns=R``
     - 3,000,000
     - simulation time from the start of a run, or of a pass of ``late_header_sof``, after which it fails
   * - ``+verbose``
     -
     - prints each reset, and the outcome of each pass of ``late_header_sof``

Rules taken where the specification is silent
---------------------------------------------

- A frame whose sof comes before any frame header has been taken since the clk_pix reset is shown uncorrected, and ``map_underrun`` may rise during it but need not.
- A frame header with a bad check word is not a stream error by itself, as in the model. Its frame is lost, so its lines are abandoned at their sols.
- Words accepted in the clk_map edges before ``map_ready`` falls after ``rst_pix_n`` are lost, so the sender starts again from a frame header after every reset. After ``rst_pix_n`` alone in ``headerlike`` it sends the rest of the cut packet first.
- The specification gives no pace for discarding the rest of an abandoned line's packet. ``short_blanking`` requires line 2 to be corrected after the rest of lines 0 and 1 was discarded, and the last word of line 2 is accepted only about 120 clocks before its sol, so a much slower discard would fail the run.
- The sof of a frame is captured more than seven clocks after the last active pixel of the frame before it, so that pixel has left ``pixel_out_*`` first. Otherwise vertical blanking, as the specification defines it, would start inside the new frame, and the specification does not say how that frame's lines are decided.

Running
-------

The bench is built with the kit cell models and the SRAM models in ``tb/models``::

   verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module demura_tb \
     $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
     $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
     tb/models/sram_monitor_pkg.sv tb/models/*.v rtl/demura_pkg.sv $(ls rtl/*.sv | grep -v _pkg) tb/demura_tb.sv
   obj_dir/Vdemura_tb +test=workload +period_ns=12.5

The same file list runs in the team's simulator (see ``tools/``). The twelve entries of ``design.json`` take about 14 seconds together in Verilator 5.046, of which the last entry takes 5 seconds (3.5 in the team's simulator).

Mutant check
------------

The mutant check of the sign-off tool runs the testbench on mutants of the RTL. The two mutants below change nothing at the ports under any input that the specification allows, so no run catches them. The design is left as it is.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run can catch it
   * - ``front_hold`` stuck at 0 in the enable of ``even_sum`` (``demura_decode_lane.sv``)
     - A lane front only holds when its output word register is still full. At most one block is dispatched per clock and every lane has the same latency, so at most one lane word reaches the write arbiter per clock and it is written in that clock. No lane ever waits.
   * - ``~write_enable`` inverted at ``csb0`` of a bank macro (``demura_bank_ram.sv``)
     - Each write then lands one clock late, and the last written word is written again while the port is idle. A word is only lost when one bank is written in two consecutive clocks. Words written in consecutive clocks come from consecutive blocks of one line, because the lanes keep dispatch order and a new line starts at least three clocks after the last block of the line before. Those blocks go to banks ``b, b+1`` and then ``b+2, b+3``, so no bank is written twice in a row.

Three more survivors differ only from an unknown start, in a case that the specification leaves open, or for input that it forbids:

- ``rst_pix_n`` inverted in ``rst_both_n`` (``demura.sv``) moves the FIFO pointer reset from both resets to ``rst_map_n`` alone. Every reset also flushes the FIFO by moving its read pointer to its write pointer, so the FIFO is empty after any reset of at least 16 cycles, whatever the pointer values. Only a start with unknown pointers shows the difference. Verilator starts from zeros, while the team's simulator in four-state mode reports X on ``map_ready`` in ``basic`` and ``reset_min``.
- ``sof_now`` stuck at 1 in ``active_now`` (``demura_line_control.sv``) matters only when a frame header is taken while a frame is open. That needs a sof captured exactly seven clocks after the last active pixel of the previous frame (see the rule above) and a header taken in the clock of a later sol.
- The half state and owner check stuck at 1 in ``line_ready`` (``demura_line_control.sv``) matters only when the prefetch FIFO holds the first four groups of line ``k`` while its half is no longer being read. The reader fills the FIFO with line ``k`` only from a half it is reading for line ``k``, and it can release the half early only if the previous line consumed more than 720 pixels.

Unit testbenches
----------------

The unit testbenches in ``tb/unit`` take the same file list as the top-level testbench, and ``make sim-unit`` runs each of them with its file name as the top.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Units
     - Stimulus
   * - ``demura_decoder_tb``
     - ``demura_decoder``
     - line packets of 810 random blocks checked word by word against a behavioural decode, abandoned lines, a new frame and an aborted packet mid line, the decode pace below, and the arbiter's round-robin start after dropped words (below)
   * - ``demura_pixel_tb``
     - line control, correction reader, bank ports and interpolation lanes
     - two frames of pixels read from a line buffer filled by the testbench, with two abandoned lines
   * - ``demura_receiver_tb``
     - ``demura_receiver`` with the top's reset synchronizers
     - frames, held headers, stream errors, a cut LUT packet, a 600-word line at one word per clock, and resets of either clock inside packets

The decoder's testbench fails a write whose half, bank, row or data is unknown, since check_write would pass such a write unseen. Its last section tests the write arbiter's round-robin start. The blocks of a line whose claim line control refuses are decoded and their words dropped, so the next block goes to the lane after them while the arbiter's search still starts after the last lane that it granted. Each of ``LANES`` + 1 trials starts a new frame, drops one block of line 0 under a refused claim, and then sends the first 10 blocks of line 1, whose 20 words must all be written, each once and with its decoded value. The first block written in a trial thus lies one lane past the start of the search and 11 lanes past that of the trial before. Eleven is prime to every lane count from 2 to 8, so the trials after the first put that block once into every lane, lane 0 among them, where the search must wrap round from the last lane. That wrap is not visible at the ports, so the testbench counts the grants that make it on the arbiter's own signals and fails when the trials made none (``arbiter's start: 7 trials, 1 grants wrapped round to lane 0`` at 6 lanes, seed 1). With 11 blocks a line, a step of 12, the count was seen to read 0 at 6 lanes and the testbench to fail.

A testbench prints ``BENCH PASS`` at the end of a clean run. On a fault, and when its watchdog expires, it prints ``BENCH FAIL`` and stops on ``$fatal``, so the simulator exits with status 1. ``make sim-unit`` and ``make sim-pace`` keep each log in ``build/unit`` and fail when the simulator exits with another status than 0 or the log has no ``BENCH PASS``. Both targets run every testbench or lane count before they fail.

Both targets were seen to fail on faulty copies of one RTL file given on the make command line as ``RTL_FILES``. A packet parser that inverts bit 8 of every payload word made ``make sim-unit`` fail with ``BENCH FAIL 23 errors`` and ``demura_receiver_tb: the simulator exited with status 1``. A decode lane that weights the transform row of 36 by 37 made ``make sim-pace`` fail at 6, 7 and 8 lanes, starting with ``word 10 of half 0 is 4ba180af, expected 4ba280af``. A write arbiter whose search wraps round only past ``LANES`` rather than at it (``lane > LANES`` in ``demura_write_arbiter.sv``) made ``make sim-pace`` fail at 6 and 7 lanes, starting with ``unknown half, bank, row or data on write bus 0`` in the trials of the arbiter's start and, at 6 lanes, ``trial 4 of the arbiter's start wrote 18 of the 20 words of line 1``. At 8 lanes that copy is equal to the RTL, since the lane number 8 in three bits is lane 0, so no output can show it there. A dispatcher that never takes a word and a receiver that holds ``map_ready`` low ran into the watchdogs (``BENCH FAIL watchdog at cycle 40001`` and ``BENCH FAIL watchdog at 3000000.0 ns``), also with status 1. Before the testbenches stopped on ``$fatal``, both targets passed on the first two copies.

Decode pace by lane count
-------------------------

``make sim-pace`` runs the decoder's unit testbench (``tb/unit/demura_decoder_tb.sv``) at each lane count and prints the clocks from the claim of the half to the last word written for six lines. That figure includes the fill, as ``decode_clocks`` of the workload does, but it starts at the claim rather than at the map port and ends on the decoder's write bus rather than at the bank macro. Nine lanes are refused at elaboration.

Two limits apply. A lane spends eight clocks on a block, so a line of short blocks is held by the lanes to 6,480 / ``LANES`` clocks and the fill. The first line measured has 810 blocks averaging about 27.5 bits and must finish within 6,804 / ``LANES`` clocks.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Decode clocks
     - Clocks times lanes (limit 6,804)
   * - 6
     - 1,102
     - 6,612
   * - 7
     - 949
     - 6,643
   * - 8
     - 834
     - 6,672
   * - 9
     - refused
     -

The decoder takes at most one payload word and dispatches at most one block per clock, so a line packet of W words, once W exceeds the lane clocks, takes W clocks and the fill at any block length. The first word is taken in the clock of the claim and the last one W − 1 clocks later. The line's last write is seen 24 clocks after that word:

.. list-table::
   :header-rows: 1

   * - Step
     - Clocks
   * - dispatch of the last block and its load into a lane
     - 2
   * - eight coefficients
     - 8
   * - transfer of the sums to the output section
     - 1
   * - eight columns with their product and packing
     - 10
   * - word register of the write arbiter and the write bus
     - 2
   * - sample of the write bus by the testbench
     - 1

A line in which no word is refused therefore takes W + 23 clocks. The testbench fails a line that takes more than W + 30 clocks, or 6,480 / ``LANES`` + 30 where that is larger. The 7 clocks over the fill cover blocks still in the bit buffer when the last word is taken, which a line of short blocks can leave. The lines are four of equal blocks and one whose payload lengths are uniform over 0 to 127 bits, each offered alone with a word on every clock and checked word by word like the others. The figures below come from the RTL of ``c3dfe81`` with the testbench's default seed, and they are the same at 6, 7 and 8 lanes. From ``+seed=1`` to ``+seed=30`` at each lane count the equal lines again took W + 23 and the uniform line W + 23 to W + 25.

.. list-table::
   :header-rows: 1

   * - Blocks
     - Words W
     - Decode clocks at 6, 7 and 8 lanes
     - Limit
     - Decode clocks on the RTL of ``bee11f8``
   * - 134 bits
     - 3,392
     - 3,415 (W + 23)
     - 3,422
     - 4,123 (W + 731)
   * - 130 bits
     - 3,291
     - 3,314 (W + 23)
     - 3,321
     - 3,923 (W + 632)
   * - 124 bits
     - 3,139
     - 3,162 (W + 23)
     - 3,169
     - 3,566 (W + 427)
   * - 110 bits
     - 2,785
     - 2,808 (W + 23)
     - 2,815
     - 2,909 (W + 124)
   * - 7 to 134 bits, uniform
     - 1,768
     - 1,791 (W + 23)
     - 1,798
     - 1,870 (W + 102)

The dispatcher of ``bee11f8`` took a word only while its bit count before the dispatch of the same clock was at most 136, so every block over 104 bits cost a clock of its own. With the old RTL files in ``RTL_FILES`` the testbench fails all five lines at 6, 7 and 8 lanes, with ``line of 3392 words of 134-bit blocks took 4123 clocks, limit 3422`` as its first error, and ``make sim-pace`` stops with ``failed lane counts: 6 7 8``. The first line takes 1,102, 949 and 835 clocks on that RTL.
