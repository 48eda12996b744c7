Specification
=============

The demura decompressor corrects one 720-column segment of a 2880x1080, 60 Hz OLED panel with a 1,125-line frame. The chip carries four instances, one per segment. Pixels enter on the west edge at one per clock, receive a correction interpolated between three gray-level planes, and leave on the east edge seven clocks later. The correction map arrives on the north edge as a compressed stream from the flash fetch block, is decoded one line ahead by ``LANES`` decode lanes, and is held in a two-line buffer of seven SRAM macros. Three LUT macros hold the interpolation weights.

What the ports and registers show is specified in :doc:`interface`, the units in :doc:`units`, and the reference model in :doc:`model`. This document gives the plan of the block: its clocks, sizes, floorplan and the derivation of its main figures.

The block is implemented flat, as one sign-off level named ``demura``. Revision B is the same synthesized netlist on an outline without a strip along the north edge, signed off as ``demura_revb``. Because there is a single level, there is no flat timing run across a hierarchy.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - pixel clock clk_pix
     - 80 MHz (12.5 ns), setup uncertainty 375 ps, hold 50 ps
   * - map clock clk_map
     - 100 MHz (10.0 ns), setup uncertainty 300 ps, hold 50 ps, asynchronous to clk_pix
   * - scan shift
     - 20 MHz on both clock pins, timed together
   * - corners
     - setup and hold at ss 1.60 V 100 C, hold also at ff 1.95 V -40 C, 5% OCV on cells and nets, 10% on the SRAMs
   * - port budgets
     - west and east 5.0 ns, north 4.5 ns, counted from the mean clock arrival
   * - latency
     - seven clocks from the west input register to the east output register
   * - throughput
     - one corrected pixel per clock
   * - routing
     - signals on met1 to met4, met5 for the top's power straps
   * - static IR drop
     - 3% per rail, with 3 mW per buffer macro and 1.5 mW per LUT macro
   * - modes
     - ``func`` and ``shift``, eight scan chains

Clocks and resets
-----------------

Only the map front end runs on clk_map: the map port registers, the write side of the stream FIFO, ``map_ready`` and ``map_underrun``. The decode lanes, the line buffer, the LUTs and the pixel path run on clk_pix. The decode lanes and the interpolation lanes each have a clock gate (``sky130_fd_sc_hd__sdlclkp_4``) whose test enable is ``scan_en``, because the decode lanes idle once a line is decoded and the interpolation lanes idle in blanking.

Every signal between the domains passes a two-stage synchronizer or is qualified by one. The stream FIFO words are qualified by the synchronized Gray pointers. The reset rules are given in :doc:`interface`. A reset must be held for 16 cycles of each clock. The longest chain it must cover is the flush on a clk_pix reset: ``map_ready`` falls at the third clk_map edge at most (30 ns), and the write pointer of the last word accepted before then reaches the read side after three clk_pix edges (37.5 ns), so 68 ns are needed and 16 clk_pix cycles (200 ns) leave a margin of three. On a clk_map reset alone the read side flushes from the second or third clk_pix edge after the assertion, through its own synchronizer, until the second or third edge after the synchronized release, one word a clock. A reset of 16 cycles then discards the 16 words that the FIFO can hold, or 15 where the synchronizer resolves late at the assertion. A word left behind reaches the receiver's search for a sync word, and one word can't complete a frame header.

In mode ``shift`` both clock pins are driven from one 20 MHz source, and a lockup latch sits where a chain passes from clk_map to clk_pix registers. ``scan_mode`` bypasses the reset synchronizers.

Clock trees
-----------

clk_pix reaches 10,040 registers and the 20 clock pins of the SRAMs. 6,160 of the registers sit behind the 11 clock gates (713 for each decode lane, 152 for each interpolation lane). clk_map reaches 570 registers and the lockup latches. Both clock pins sit on the south edge under the logic column, at x = 1,664 um.

The registers of one decode lane do not lie together. The body of a lane fills one channel, and its ports stand beside the dispatcher and the write arbiter in the column, so one gate per lane drives a subtree across the whole die, and the tree builder delays every ungated register to balance it. The tree is built in this order (``flow/cts.tcl`` and ``flow/clock_tree.tcl``):

1. The tree builder builds both trees from the clock pins, on met3 and met4, with the skew bound of ``tools/`` and a non-default rule on the upper half of its levels. The SRAM clock pins are ordinary sinks of the clk_pix tree.
2. The tree builder clusters sinks by distance alone, so a few of its nets join a driver on one side of a macro row to a load on the other, and their wires go round the macro (met1 to met4 are blocked over it). Each such load moves to the nearest net of the same tree level and clock root whose driver reaches it without crossing a macro (``reattach_across_macros``, 7 loads on revision A in run a14). Revision B keeps its tree without the move: with it, its route ended with a short after three detailed-routing calls (``runs/revb_route.rst``).
3. clk_map is then delayed ahead of its root, by ``clkbuf_4`` cells beside it, until its mean arrival at ss is within ``CLOCK_MATCH_LIMIT`` (0.15 ns) of clk_pix's. In mode func this costs nothing, because the map port budgets follow the mean arrival of clk_map. In mode shift, where one source drives both pins, it lets the crossings between the trees meet hold without padding. Repair would size, move or remove cells put in by hand, so these cells are marked dont_touch once they are wired.
4. Each clock gate enable takes the reset (the lanes are clocked while in reset), and repair would hang that input at the end of the reset net's buffer chains, about 20 stages from the synchronizer. Each enable's reset input is therefore moved to a branch of its own from the reset driver before repair.
5. On revision B the pixel-domain reset synchronizer (``u_reset_pix.sync_n``) is clocked ahead of the leaves. The tree builder clocks it at a leaf like any register, about 6.0 ns after the pin at ss, while the decode-lane clock gates whose enables it feeds are clocked high in the tree, 2.3 to 3.3 ns after the pin, so every reset branch to a gate enable loses about 3 ns of skew before its wire; on revision B's narrower channels the branch to lane 1 was the worst path. Its clock pin moves to a ``clkbuf_4`` of its own beside it, fed from the nearest ungated clk_pix tree net whose driver arrives about ``EARLY_CLOCK_ADVANCE`` (2.0 ns) earlier at ss (``advance_register_clocks``). The removal checks at the reset pins that it drives lose the same lead at ff (about 0.7 ns), and hold repair pads those that need it. Only nets of the synchronizer's own ungated tree are candidates, so no clock gate stands between the pin and the register. The own clock check lists the register apart, as early by design, and leaves it out of the skew and insertion figures. Revision A met these branches with its tree and is built without the move.

Structures that copy each clock gate to the groups of registers it drives, with a root at each clock pin and a trunk to the centre of the loads, came within about 1 ns of the target below but lost 3 to 6 ns of setup at global route, on the enable and reset paths into the copies and on the longer top-level clock nets. They are recorded in ``runs/clock_structure.rst`` and are not used. Buffering every clock wire over 600 um after the tree (``repair_clock_nets``) put chains of plain buffers into some branches and spread clk_pix over 3.65 ns at ss, so slow clock nets are left to the ECO stage, which sizes their drivers.

The insertion delay target follows from the number of stages. The farthest register lies about 3,250 um (Manhattan) from the clock pins. A ``clkbuf_16`` stage at ss takes about 0.35 to 0.45 ns, for up to about 600 um of clock wire or a cluster of 30 sinks. About 335 leaf drivers need four branch levels at a fanout of four, so an ungated register sees the input pin, the root, the trunk buffer, four branch levels and its leaf buffer: about 0.3 + 7 x 0.43 = 3.3 ns, or 3.5 ns with the wire between stages. A gated register sees its gate in place of one branch level, if the gate stands at its registers. The targets of the own clock check scale that by the corners' cell delays:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, at most
     - Skew, at most
   * - ss_100C_1v60
     - 3.5 ns
     - 0.625 ns for clk_pix, 0.5 ns for clk_map
   * - tt_025C_1v80
     - 2.5 ns
     - same
   * - ff_n40C_1v95
     - 1.8 ns
     - same

Sign-off holds the slew at every clock pin to 150 ps at tt, and at every pin to 0.5 ns at each corner, which bounds what one leaf driver may drive. The skew bound is 5% of each clock's period at every corner. In mode shift the mean insertion delays of the two clocks must agree within 0.3 ns. The figures reached are recorded in ``runs/clock_structure.rst``.

The route stage and the ECO judge slew and load on the layout tool's own extraction, which reads less wire than sign-off. The trim stage after the ECO (``flow/trim.tcl``) judges the routed layout as sign-off does, with the kit's rules for each corner in OpenROAD, and mends in rounds the pins still over sign-off's slew, load and clock-pin limits, and in its last round the spread of a clock's arrivals past the skew bound. It moves far antenna diodes, SRAM output buffers and clock pins to nearer leaves, sizes drivers, and adds repeaters and second leaf drivers, placing each changed cell itself near where it is wanted, and keeps a round only where its judgement is no worse (``runs/trim_stage.rst``).

Main sizes
----------

**Decode pace.** A lane takes eight clocks per block at one coefficient per clock, so ``LANES`` lanes decode the 810 blocks of a line in ``6480 / LANES`` clocks when the dispatcher hands out one block per clock. With ``LANES`` = 8 that is 810 clocks. The locked goal holds decode clocks times lanes within 6,804, which is 850 clocks at eight lanes. Eight lanes produce exactly two words per clock, which the two write buses carry. Nine lanes would produce 2.25 words per clock and need a third write bus as well as a 64-bit FIFO read side, so ``LANES`` is limited to 6 to 8 and the RTL refuses larger values.

The dispatcher takes a payload word whenever 32 bits of its 168-bit buffer are free after the dispatch of the same clock, which holds even while a block of 134 bits is one bit short. A stretch of long blocks therefore goes at one word per clock and a stretch of short blocks at one block per clock, and a packet of ``W`` words takes ``M`` clocks, which is ``W`` where its blocks all have 32 bits or more and 810 where they all have 32 bits or fewer. The first word waits until the half is free, and the decoder takes it in the clock after it sees the free half, so the last block is dispatched ``M + 1`` clocks after the half is freed. The last word of the line is counted 24 clocks after that dispatch: the issue register, eight coefficients, the transform terms, eight columns, the value and product registers, the packing register, the arbiter's word register, the write bus and the count. The half is therefore complete ``M + 25`` clocks after it is freed.

At the sol, line control's ``line_ready`` needs the half being read and all four prefetch entries holding the line. The reader starts a half in the clock in which it turns complete, and issues the first read of a group only at one phase of its four-clock cycle, so the first group is issued 1 to 4 clocks after the half turns complete. The second read of the fourth group follows 14 clocks after the first read of the first group, and an entry is ready 5 clocks after its second read (the bank's address register, the macro, the read data register and the two 16-bit halves). A line is thus ready at most 4 + 14 + 5 = 23 clocks after its half turns complete. Its fourth entry takes the slot of the last group of line ``k - 1``, which is freed while the last pixel of that line is in the west input register, so line ``k`` is ready at most 4 + 2 + 5 = 11 clocks after that pixel is captured.

The half of line ``k`` is freed when the reader issues the last group of line ``k - 2``. It does so once the pixel side has taken that line's group 175, which puts the release 9 to 12 clocks before the last pixel of line ``k - 2`` is captured. At the panel's line time, with the 720 pixels of a line in consecutive clocks, the sol of line ``k`` is captured 2 x 1,185 - 719 = 1,651 clocks after that pixel. A packet that waits for its half is then complete at least 1,651 + 9 - 25 - ``M`` = 1,635 - ``M`` clocks before its sol, which meets the 23 clocks for ``M`` up to 1,612. Lines are decoded one after another, however, and each holds the decoder for ``M + 2`` clocks: one in which the parser reads the next packet header and no word is offered, and one in which the decoder sees the first word of the next line and claims its half. A half is freed once per line time, so the decode keeps up while ``M + 2`` is at most 1,185, that is for ``M`` up to 1,183, or line packets of up to 1,183 words of long blocks. Each line is then complete at least 452 clocks before its sol. The 429 clocks beyond the 23 let a single longer packet through, and shorter packets after it recover the delay.

**Stream FIFO.** The FIFO holds 16 words. The pointer round trip is three clk_map and three clk_pix edges, about 68 ns or 5.4 clk_pix clocks, so a 16-word FIFO keeps one word per clk_pix clock flowing to the parser while the flash supplies 100 million words per second.

**Line buffer.** Two halves of 1,620 words (9 arrays of 180 words) fill 3,240 rows of the seven banks, at most row 462 of 512. The reader needs nine words per group of four pixels, seven in one read cycle and two in a second, so every bank returns at most 64 bits per four clocks, which its 16-bit return path carries.

**Prefetch.** The prefetch FIFO holds four groups (16 pixels). The read latency from address register to prefetch entry is about eight clocks, which two groups cover, so a line whose first four groups are present at its sol never runs dry while the reader keeps one group per four clocks.

**Configuration in blanking.** A LUT packet of 256 words is written in 1,024 clocks, so the three LUTs take 3,072 clocks, and lines 0 and 1 of the next frame take about 1,700 more. Vertical blanking lasts 45 line times (53,325 clocks).

**Latency.** Stage 0 is the west input register, whose codes address the LUT macros. Stage 1 holds the nine corrections and the gray-level compares, stage 2 the LUT weight and the bracket, stages 3 to 5 the product, the rounding and the clamped sum, stage 6 a repeater for the crossing to the east edge, and stage 7 the east output register: seven clocks.

RTL freeze
----------

The RTL is frozen at commit 6f75a6a. A later change needs a reason from a report, a review or a failing test. The frozen outline of revision A is a die of 2546.56 x 1596.64 um and a core of 2535.52 x 1585.76 um.

Cell count
----------

The architecture estimates about 37,000 cells with eight lanes. The locked limits plan 37,000 cells, and the size check allows 1.5 times that, up to 55,500. ``LANES`` is set from the first synthesis, in the range 6 to 8, to come nearest 37,000 cells; the count and the choice are recorded under `Synthesis`_.

Synthesis
---------

Synthesis at the slow corner gives 38,370 cells, of which 10,609 are registers and 11 are clock gates, with ``LANES`` = 8 (commit 3c93ad5). Each lane takes about 3,450 cells, so seven lanes would give about 34,900 and six about 31,500. Eight lanes come nearest 37,000 and are kept. The correction reader is the largest unit after the lanes (about 6,000 cells), because its prefetch FIFO holds four groups of 288 bits.

Scan replacement raises the standard-cell area from the synthesis estimate to 569,389 um2, mostly because 8,784 enable flops become scan flops with an enable (``sedfxtp``). The core is sized from that scan netlist.

Floorplan
---------

The floorplan is derived in ``flow/floorplan.tcl`` from the scan netlist and the LEF pin map. Its rules are these:

- the core is sized for 43% utilization, defined as the standard-cell area of the scan-inserted netlist over the core area that the macros and their 10 um halos leave free;
- the macros stand in three rows, with a logic column between a west and an east group, and every macro side that carries pins faces at least 40 um of placeable rows;
- the west and east pins sit in the lower part of their edges, clear of revision B's north strip, the north pins sit over the logic column and the south pins under it;
- signals route on met1 to met4, and met5 carries the top's straps, which join every SRAM ring through a met4-to-met5 macro grid.

Revision B gives up one tenth of revision A's free area as die area. At the die width of 2546.56 um that is 51.99 um of height. The core loses 19 whole rows (51.68 um), which raises utilization to 47.73%, and the north margin gives the remaining 0.315 um, so it shrinks from 5.44 um to 5.125 um. A 20th row would put utilization above 48%. The floorplan stops if the north margin of revision B would fall under ``REVB_NORTH_MARGIN_MIN`` (2.72 um). Revision B keeps the west, east and south pins of revision A where they are, and moves the north pins down with the edge in the same order, layer and x.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - die
     - 2546.56 x 1596.64 um
     - 2546.56 x 1544.65 um
   * - die area
     - 4,065,940 um2
     - 3,933,531 um2
   * - core
     - 2535.52 x 1585.76 um
     - 2535.52 x 1534.08 um
   * - north margin
     - 5.44 um
     - 5.125 um
   * - macro area, halo area
     - 2,601,589 um2, 95,168 um2
     - same
   * - free area
     - 1,323,969 um2
     - 1,192,933 um2
   * - utilization of the free area
     - 43.01%
     - 47.73%
   * - logic column
     - 316.48 um wide
     - same
   * - channels N, A, B, S
     - 75.8, 78.5, 97.5, 54.4 um
     - 62.2, 64.9, 73.1, 54.4 um

Every channel of both revisions keeps more than 40 um. Channel heights follow the count of nets on the macro sides that face each channel, with the pixel ports added to channel B, and revision A adds the strip to channels N, A and B, so channel S is the same in both. The buffer macros are turned R0 or MX so that their read data faces a shared channel.

The gaps between neighbouring macros of a row, and the strips between a macro and the west or east core edge, are the only paths across a macro row outside the logic column. Global placement holds them to ``GAP_MAX_DENSITY`` (20% on revision A), so that the nets that cross between channels find free tracks there. The limit is lifted before legalization, and the cells that drive the pins inside a gap may stand in it. Its effect on global routing is recorded in ``runs/congestion_macro_gaps.rst``.

Revision B's channels must hold the cells of revision A's in 17 to 25% less height. Its placement starts from revision A's: each cell keeps its x and has its y mapped band by band between the macro rows of the two outlines, and global placement goes on from there (``PLACE_START_DEF``). Global placement then holds the gaps to 55%, the logic column to 58% (the check after placement stays at 60%), and three stretches of channel that its global route found crowded to a density of their own (``CHANNEL_LIMITS``): channel A west between banks 1 and 4 and the column to 45%, and channels B and S west beside LUT 2 to 60%. The trials are recorded in ``runs/revb_placement_start.rst``.

The met5 straps stand for the top's straps at 1.6 um width, 27.2 um pitch and 13.6 um offset, set in one place in ``flow/flow.mk``. These values are the block's assumption until the integration notes give the top's, and must be checked against them.

