Interface
=========

The block ``demura`` corrects one 720-column segment of the panel. It receives pixels on the west edge, adds a correction that is interpolated between three gray-level planes, and sends them east seven clocks later. The correction map arrives on the north edge as a compressed stream and is decoded one line ahead into a two-line buffer. This document gives everything that can be seen at the ports and registers of the block, and is the reference for the testbench and the reference model (``model/demura_model.py``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Width
     - Direction
     - Clock
     - Function
   * - west
     - ``pixel_in_rgb``
     - 30
     - in
     - clk_pix
     - pixel codes ``{r[9:0], g[9:0], b[9:0]}``
   * - west
     - ``pixel_in_valid``
     - 1
     - in
     - clk_pix
     - the pixel on ``pixel_in_rgb`` is active
   * - west
     - ``pixel_in_sol``
     - 1
     - in
     - clk_pix
     - first pixel of an active line, with ``pixel_in_valid``
   * - west
     - ``pixel_in_sof``
     - 1
     - in
     - clk_pix
     - first pixel of a frame, with ``pixel_in_valid`` and ``pixel_in_sol``
   * - east
     - ``pixel_out_rgb``
     - 30
     - out
     - clk_pix
     - corrected codes, same packing
   * - east
     - ``pixel_out_valid``, ``pixel_out_sol``, ``pixel_out_sof``
     - 1 each
     - out
     - clk_pix
     - the input flags, delayed with the data
   * - north
     - ``map_data``
     - 32
     - in
     - clk_map
     - map stream word
   * - north
     - ``map_valid``
     - 1
     - in
     - clk_map
     - ``map_data`` holds a word
   * - north
     - ``map_ready``
     - 1
     - out
     - clk_map
     - the block takes the word at this edge if ``map_valid`` is high
   * - north
     - ``map_underrun``
     - 1
     - out
     - clk_map
     - set by an abandoned line or a stream error, cleared when a valid frame header is taken
   * - south
     - ``clk_pix``, ``clk_map``
     - 1 each
     - in
     -
     - pixel clock (80 MHz) and map clock (100 MHz), asynchronous
   * - south
     - ``rst_pix_n``, ``rst_map_n``
     - 1 each
     - in
     - asynchronous
     - active-low resets of the two domains
   * - south
     - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - shift
     - scan shift enable, and scan mode (bypasses the reset synchronizers)
   * - south
     - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - shift
     - one bit per scan chain

A word is transferred on ``map_data`` at a rising edge of clk_map where ``map_valid`` and ``map_ready`` are both high. The sender holds ``map_valid`` and ``map_data`` until the transfer. In functional mode ``scan_en`` and ``scan_mode`` are low, and ``scan_out`` is low in the RTL until the chains are stitched.

Pixel timing
------------

A line has exactly 720 pixels with ``pixel_in_valid`` high, and the first of them carries ``pixel_in_sol``. The first pixel of a frame carries ``pixel_in_sof`` as well. ``pixel_in_valid`` may drop for any number of clocks inside a line. A frame must have at least as many lines as its active line count (see `Frame alignment`_). A sof must be captured more than seven clocks after the last active pixel of the previous frame, so that the previous frame has left ``pixel_out_*`` and vertical blanking has started. The panel's line time is 1,185 clocks, and a frame has 1,125 line times, of which the active lines come first, so vertical blanking lasts 45 line times in normal operation. The block does not depend on these two figures, except that configuration must fit into the vertical blanking that the source gives, and line packets must keep up with the line time (see `Map stream`_).

Every pixel leaves ``pixel_out_*`` exactly seven clocks after it was captured by the west input register, so the figure from input register to output register is 7 (``bench_pixel_latency``). Valid, sol and sof are delayed with the data, whether or not the pixel is corrected. ``pixel_out_rgb`` is 0 when ``pixel_out_valid`` is low.

Correction
----------

For color ``c`` (0 is red, 1 green, 2 blue) a pixel with code ``x`` at column ``p`` of a corrected line ``k`` gets the correction ``corr`` and leaves as ``clamp(x + corr, 0, 1023)``. The correction is interpolated from the three plane corrections ``d0``, ``d1``, ``d2`` (signed 8-bit) that the map gives for ``(c, k, p)``, the three gray levels ``g0``, ``g1``, ``g2`` of color ``c``, and the weight ``w = LUT_c[x]`` (8-bit unsigned):

.. list-table::
   :header-rows: 1

   * - Condition, first match
     - ``corr``
   * - ``x >= g2``
     - ``d2``
   * - ``x >= g1``
     - ``d1 + ((d2 - d1) * w + 128 >>> 8)``
   * - ``x >= g0``
     - ``d0 + ((d1 - d0) * w + 128 >>> 8)``
   * - otherwise
     - ``d0``

The shift is arithmetic, so it rounds towards minus infinity after the offset of 128. The host writes LUT entries so that ``w`` is ``256 * (x - gk) / (gk+1 - gk)`` within each bracket, but the block uses the LUT as written, and the gray levels need not be in order.

A pixel is passed unchanged (``corr`` of 0) in any of these cases:

- the frame is not corrected, because some configuration item was not valid at its sof;
- line ``k`` was abandoned at its sol (see `Line timing and underrun`_);
- ``k`` is not below the frame's active line count;
- no sof has been seen since the clk_pix reset.

Map stream
----------

The stream is a sequence of 32-bit words. A frame starts with a frame header, followed by configuration packets, followed by one line packet for each active line in order. Words are packed most significant bit first: the first bit of a bit field that runs across words is bit 31 of the first word.

Frame header
   Three words: the sync word ``32'hD3A5_C0DE``, the information word ``INFO = {4'hF, active_lines[11:0], frame_number[15:0]}``, and the check word ``CHECK = ~{INFO[15:0], INFO[31:16]}``. ``active_lines`` is 1 to 1,080.

Packet header
   One word ``{type[3:0], field[11:0], length[15:0]}``, followed by ``length`` payload words.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Field
     - Length
     - Payload
   * - 1
     - gray levels
     - 0
     - 3
     - word ``c`` is ``{2'b0, g2[9:0], g1[9:0], g0[9:0]}`` of color ``c``
   * - 2
     - quantizer steps
     - 0
     - 3
     - word ``c`` is ``{8'b0, s2[7:0], s1[7:0], s0[7:0]}``, the steps of the planes of color ``c``
   * - 3
     - LUT
     - color (0 to 2)
     - 256
     - word ``m`` holds entries ``4m`` to ``4m+3``, entry ``4m+j`` in bits ``[8j+7:8j]``
   * - 4
     - line
     - line number
     - 1 to 65,535
     - the 810 blocks of the line, bit-packed, padded with zeros to a whole word

Any other type, a field or length that differs from the table, a line packet shorter than 178 words (810 empty blocks take 5,670 bits), a configuration packet after the frame's first line packet, a line number that is not the next one expected (0 after the frame header, then one more each time, below ``active_lines``), or a sync word where a packet header is expected before the frame's last line packet, is a stream error. After a stream error the receiver discards words until it finds a sync word followed by a valid information and check word. A sync word where a packet header is expected after the frame's last line packet starts the next frame header. A sync word followed by a wrong information or check word is not a stream error: the search goes on from the word after the sync word. A line payload that ends before its 810th block ends leaves the line incomplete, so it is abandoned at its sol, and the stream goes on with the next packet. Padding after the 810th block of a line is ignored. The frame number and the unused bits of the configuration words are not checked.

Array ``a = 3 * color + plane`` (0 to 8) holds the corrections of one color and plane. A line packet carries 90 blocks of array 0, then 90 of array 1, and so on, so block ``b`` is block ``j = b mod 90`` of array ``a = b div 90`` and covers columns ``8j`` to ``8j+7``.

Block format
   A block is a 7-bit length ``L``, followed by ``L`` bits of run-level pairs. A pair is ``{run[2:0], size[2:0], level[size:0]}``: ``run`` zero coefficients, then one coefficient ``level`` in two's complement of ``size + 1`` bits. Pairs are read in order while fewer than ``L`` bits have been read and fewer than eight coefficients have been placed. Bits of a pair that lie beyond the ``L`` bits read as zero. Coefficients that would fall past the eighth are dropped, and coefficients that no pair places are zero. A block therefore takes 7 to 134 bits, and ``L`` of 0 gives a block of zeros.

Decoding
   Coefficient ``X[u]`` (``u`` is 0 to 7) of a block of array ``a`` is ``level * s_a``, the level times the quantizer step of that array. The eight corrections of the block are

   ``d[n] = clamp((sum over u of T[u][n] * X[u]) + 512 >>> 10, -128, 127)``

   with the 8-point integer inverse transform matrix

   .. list-table::
      :header-rows: 0

      * - 64
        - 64
        - 64
        - 64
        - 64
        - 64
        - 64
        - 64
      * - 89
        - 75
        - 50
        - 18
        - -18
        - -50
        - -75
        - -89
      * - 83
        - 36
        - -36
        - -83
        - -83
        - -36
        - 36
        - 83
      * - 75
        - -18
        - -89
        - -50
        - 50
        - 89
        - 18
        - -75
      * - 64
        - -64
        - -64
        - 64
        - 64
        - -64
        - -64
        - 64
      * - 50
        - -89
        - 18
        - 75
        - -75
        - -18
        - 89
        - -50
      * - 36
        - -83
        - 83
        - -36
        - -36
        - 83
        - -83
        - 36
      * - 18
        - -50
        - 75
        - -89
        - 89
        - -75
        - 50
        - -18

   (row ``u``, column ``n``). ``d[n]`` is the plane correction of column ``8j + n``.

The payload of line ``k`` is taken once half ``k mod 2`` of the line buffer is free, that is once line ``k - 2`` has been released or abandoned. Until then its first word waits, and the FIFO fills behind it until ``map_ready`` falls. Lines are decoded one after another, at one word or one block per clock, whichever is slower at that point of the packet. A packet of ``W`` words therefore takes ``M`` clocks, which is ``W`` if its blocks all have 32 bits or more and 810 if they all have 32 bits or fewer. If its first word is waiting when the half becomes free and the FIFO does not run empty, the half is complete ``M + 25`` clocks later. Line ``k`` is corrected if its half is complete at least 23 clocks before its sol is captured and, where line ``k - 1`` was corrected, the sol is captured at least 11 clocks after the last pixel of line ``k - 1``. At the panel's line time, with the 720 pixels of a line in consecutive clocks and a word offered at every clk_map edge, the decode keeps up with every line packet whose ``M`` is 1,183 or less, such as a packet of up to 1,183 words whose blocks all have 32 bits or more.

Configuration
-------------

Each configuration item (the gray levels, the quantizer steps, and the LUT of each color) has a valid flag. A clk_pix reset clears every flag. A packet clears its item's flag when its header is read and sets it after its last payload word has been applied. A stream error or a clk_map reset in the middle of a configuration packet leaves that item invalid. A frame header alone leaves every item and flag as it is, so a frame without configuration packets keeps the last configuration.

.. list-table::
   :header-rows: 1

   * - Item
     - Held in
     - Takes effect
   * - gray levels
     - shadow registers
     - copied to the working registers at each sof that finds the flag set
   * - quantizer steps
     - step registers
     - copied into each block at dispatch, so a block keeps the step it was dispatched with
   * - LUT of color ``c``
     - LUT macro ``c``
     - written one entry per clock, only while the pixel side is in vertical blanking

A frame is corrected if every valid flag is set at its sof. The LUT loader stops at the end of vertical blanking: the rest of an unfinished LUT packet is discarded and its flag stays clear, and a LUT packet that starts outside blanking is discarded whole, though its header still clears the LUT's flag. The sof pixel itself is compared against the gray levels that the sof copies. The line decisions of `Line timing and underrun`_ do not depend on the valid flags, so a frame that is not corrected still consumes its lines and raises ``map_underrun`` only for lines that were not ready.

Frame alignment
---------------

The pixel side is in vertical blanking from the clock after the 720th pixel of the frame's last active line leaves ``pixel_out_*`` until the next ``pixel_in_sof`` is captured. It is also in blanking from a clk_pix reset until the first sof. The active line count that ends a frame is that of the frame header taken before its sof, or, where no header was taken since the clk_pix reset, that of the header being held. A frame header is taken at once while the pixel side is in blanking, and is otherwise held, with the words behind it left in the FIFO, until blanking starts. A header taken in the clock that captures a sof counts as taken before that sof. Taking a header starts a new map frame: the expected line number returns to 0, and the decode and read sides start again from line 0 and half 0.

Line control counts sols from each sof, so the ``k``-th active line of a frame (``k`` from 0) shows map line ``k`` of the frame header taken before that sof.

Line buffer
-----------

The line buffer has two halves, and map line ``k`` is decoded into half ``k mod 2``. Word ``q`` (0 to 179) of array ``a`` in half ``h`` holds the corrections of columns ``4q`` to ``4q+3``, column ``4q+j`` in bits ``[8j+7:8j]``. Its linear index ``i = 1620h + 180a + q`` places it in bank ``i mod 7`` at row ``i div 7``. Block ``j`` fills words ``2j`` and ``2j+1`` of its array.

Port 0 of each bank macro is written by the decode side and port 1 is read by the correction reader. A write and a read never meet on one word, because the decode side writes only a half that the reader has released, and the reader reads only a complete half. Two lane words for one bank in one clock are written one after the other, in round-robin order of the lanes, and the order is free because they are different words.

Line timing and underrun
------------------------

A half is free, decoding (with its line number), complete, or being read. The decode side claims half ``k mod 2`` for line ``k`` when it is free, and the half is complete when all 1,620 words of the line are written. The reader reads line ``k`` into the prefetch FIFO once it has read all of line ``k - 1`` and line ``k`` is complete, and releases the half when it has read its last word.

At the sol of line ``k`` the decision is final. Line ``k`` is corrected if its half is complete and its first four groups of corrections (16 columns) are in the prefetch FIFO. Otherwise line ``k`` is abandoned: it is shown uncorrected, its half is released at once, writes still in flight for it are ignored, the reader counts it as read and discards its entries, the decode side discards the rest of its blocks, and ``map_underrun`` rises. A line whose packet has not yet arrived at its sol is discarded when it arrives.

Lines at or past the frame's active count, and every line of a frame whose sof found no header taken, are not decided. They pass unchanged and do not raise ``map_underrun``.

``map_underrun`` is set by an abandoned line or a stream error, and clears when the next valid frame header is taken. It reaches the clk_map register within four clk_map edges.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer of its own domain (bypassed in scan mode). Each reset must be held low for at least 16 clk_pix cycles and 16 clk_map cycles, which covers every synchronizer between the domains. Both clocks run during a reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Behaviour
   * - both resets
     - every register is cleared. ``map_ready`` is low, ``map_underrun`` low, ``pixel_out_valid`` low. The FIFO pointers are cleared only here.
   * - ``rst_pix_n`` alone
     - the clk_pix logic is cleared: decode, configuration (every valid flag), line control and the pixel path. ``pixel_out_*`` is low from the assertion. ``map_ready`` falls at the second or third clk_map edge after the assertion, and ``map_underrun`` falls within four clk_map edges. Words accepted before then are flushed with the FIFO, and no word leaves the FIFO. After the release, ``map_ready`` rises only when the clk_map side has seen the clk_pix logic out of reset. The receiver then searches for a sync word, and pixels pass uncorrected until a complete configuration has been applied at a sof.
   * - ``rst_map_n`` alone
     - ``map_ready`` and ``map_underrun`` are cleared at once. The clk_pix side sees the reset through a synchronizer, from the second or third clk_pix edge after the assertion, and words may leave the FIFO until then. The FIFO is then flushed by moving its read pointer to the write pointer, the receiver searches for the next sync word, the line being decoded is abandoned, and a configuration packet being loaded leaves its item invalid. The line buffer, the LUTs, the working gray levels and the pixel path run on. Within five clk_map edges after ``rst_map_n`` rises, ``map_underrun`` shows the underrun level of the clk_pix side again, which only a valid frame header taken or a clk_pix reset clears.

The logic behind every port is held while it is in reset. ``map_ready`` is low while ``rst_map_n`` is low, and from the second or third clk_map edge after ``rst_pix_n`` falls until the clk_map side has seen the clk_pix logic out of reset. After a reset the first word is accepted at the first clk_map edge with ``map_ready`` high. Pixels are captured from the third clk_pix edge after ``rst_pix_n`` rises, or the fourth if the rise meets an edge, and earlier pixels are ignored.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - bank macro
     - a decode write and a correction read
     - never on one word (different halves); both proceed
   * - bank macro
     - two lane words for one bank in one clock
     - written in consecutive clocks in round-robin lane order; the order is free
   * - write buses
     - more than two lane words ready
     - two are written per clock, in round-robin order; a lane waits with its output word register full
   * - LUT macro
     - a loader write and a pixel read
     - the loader writes only in vertical blanking, when no pixel is corrected; a read at the written address in that clock returns an undefined value that no output uses
   * - stream FIFO
     - full
     - ``map_ready`` is low; no word is lost
   * - stream FIFO
     - empty
     - the receiver waits; a line that is late at its sol is abandoned
   * - frame header
     - arrives outside blanking
     - held, with the FIFO filling and ``map_ready`` low, until blanking
