Units
=====

The RTL follows the data flow of the plan. Every unit but the clk_map front end of the receiver runs on clk_pix. Each module has its own file in ``rtl/``, and the parameter ``LANES`` and the stream constants are in ``demura_pkg``.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Function
   * - ``demura``
     - top
     - reset synchronizers, unit instances, scan ports
   * - ``demura_receiver``
     - 1
     - map port, stream FIFO, packet parser, configuration registers, LUT loader, underrun flag
   * - ``demura_decoder``
     - 1
     - block dispatcher, ``LANES`` decode lanes, write arbiter
   * - ``demura_bank_port``
     - 7
     - buffer macro, write hold register, read address and read data registers, 16-bit return
   * - ``demura_correction_reader``
     - 1
     - read schedule, gather of nine words per group, line-tagged prefetch FIFO
   * - ``demura_line_control``
     - 1
     - sof and sol tracking, half states, line decisions, vertical blanking, gray-level working registers
   * - ``demura_interp_lane``
     - 3
     - LUT macro, bracket search, interpolation, add and clamp for one color
   * - ``demura_reset_sync``, ``demura_sync``, ``demura_clock_gate``, ``demura_bank_ram``, ``demura_lut_ram``
     -
     - wrappers for reset synchronizers, synchronizers, clock gates and the two SRAM macros

Resets
------

The top makes four synchronized resets. ``rst_pix_sync_n`` and ``rst_map_sync_n`` are the domain resets. ``rst_fifo_pix_n`` and ``rst_fifo_map_n`` come from the AND of the two reset pins (low only while both are low), synchronized into each domain, and clear only the FIFO pointers and their synchronizers. All four are asserted asynchronously and released on their own clock.

Receiver
--------

.. code-block:: systemverilog

   module demura_receiver (
     input  logic        clk_map,
     input  logic        rst_map_n,       // rst_map_sync_n
     input  logic        rst_fifo_map_n,
     input  logic        clk_pix,
     input  logic        rst_pix_n,       // rst_pix_sync_n
     input  logic        rst_fifo_pix_n,
     input  logic [31:0] map_data,
     input  logic        map_valid,
     output logic        map_ready,
     output logic        map_underrun,
     output logic        pay_valid,
     output logic [31:0] pay_data,
     output logic        pay_first,
     output logic        pay_last,
     output logic [10:0] pay_line,
     input  logic        pay_ready,
     output logic        pay_abort,
     output logic        frame_take,
     output logic [11:0] frame_lines,
     output logic        header_held,
     output logic [11:0] held_lines,
     input  logic        vblank,
     input  logic        take_window,
     output logic [89:0] gray_shadow,
     output logic        gray_valid,
     output logic [71:0] step,
     output logic        step_valid,
     output logic [2:0]  lut_valid,
     output logic [2:0]  lut_write,
     output logic [9:0]  lut_address,
     output logic [7:0]  lut_data,
     input  logic        line_abandon
   );

``map_ready`` is a clk_map register. It is cleared at once by ``rst_map_n``, and otherwise is high only while the FIFO has room and ``rst_pix_n``, synchronized into clk_map, shows the clk_pix logic out of reset. The payload of a line packet leaves on ``pay_*`` one word per accepted clock (``pay_valid`` and ``pay_ready``), with ``pay_first`` and ``pay_line`` on its first word and ``pay_last`` on its last. ``pay_abort`` pulses when a line packet in progress is cut by a stream error or a clk_map reset, and no more of its words follow. ``frame_take`` pulses for one clock when a frame header is taken, and ``frame_lines`` then holds its active line count. ``header_held`` is high while a checked header waits for ``take_window``, with its count on ``held_lines``. Line control raises ``take_window`` with ``vblank`` and in the clock before, in which the frame's last pixel is on ``pixel_out_*``, so that a header is taken by the clock that captures a sof eight clocks after the last active pixel. ``gray_shadow`` holds color ``c`` plane ``p`` at bits ``[30c + 10p +: 10]`` and ``step`` holds array ``a`` at ``[8a +: 8]``. ``lut_write[c]`` writes ``lut_data`` at ``lut_address`` of LUT ``c``, only while ``vblank`` is high. ``line_abandon`` pulses from line control; with a stream error it sets the underrun level, which a taken header clears and which reaches ``map_underrun`` through a synchronizer.

Decoder
-------

.. code-block:: systemverilog

   module demura_decoder #(
     parameter int LANES = demura_pkg::LANES
   ) (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        scan_en,
     input  logic        pay_valid,
     input  logic [31:0] pay_data,
     input  logic        pay_first,
     input  logic        pay_last,
     input  logic [10:0] pay_line,
     output logic        pay_ready,
     input  logic        pay_abort,
     input  logic        frame_take,
     input  logic [71:0] step,
     input  logic [1:0]  half_free,
     output logic        claim_valid,
     output logic [10:0] claim_line,
     input  logic [1:0]  half_open,
     input  logic [21:0] half_line,
     input  logic        abandon_valid,
     input  logic [10:0] abandon_line,
     output logic [1:0]  write_valid,
     output logic [1:0]  write_half,
     output logic [5:0]  write_bank,
     output logic [17:0] write_row,
     output logic [63:0] write_data
   );

``pay_line`` is valid with every payload word. ``half_free`` and ``half_open`` are levels, and ``claim_valid`` and ``abandon_valid`` are one-clock pulses. A line packet with line number ``N`` waits for ``half_free[N % 2]``, then ``claim_valid`` pulses with ``claim_line = N``, and its blocks are dispatched, one per clock at most, to free lanes, each with the step of its array taken at dispatch. A lane decodes one coefficient per clock and is clock-gated while idle. The arbiter holds one output word register per lane beside the lane's packing register, and sends at most two words per clock on the write buses ``x`` = 0 and 1 (``write_bank[3x +: 3]``, ``write_row[9x +: 9]``, ``write_data[32x +: 32]``), to two different banks, in round-robin order. A word is put on a bus only if its half is open (``half_open``) for its line (``half_line[11h +: 11]``), and is dropped otherwise. ``half_open`` is checked when a word is granted a write bus and the write follows one clock later, so a word can be written in the clock after its half closes. Line control does not count it. ``abandon_valid`` with ``abandon_line`` equal to the line in progress makes the dispatcher drop the rest of its payload. A line abandoned before its packet arrives is discarded when it arrives. Line control decides an abandon at the sol and pulses ``abandon_valid`` one clock later, so a packet of line ``N`` that reaches the decoder in the clock in which line ``N`` is abandoned may still be claimed. Line control refuses that claim, so none of its words is written. ``frame_take`` discards every block and word in flight and restarts from line 0. ``pay_abort`` ends the line in progress without more words.

Pixel side
----------

``demura_line_control`` owns the two half states (free, decoding, complete, reading) and counts the words written into each half from ``write_valid`` and ``write_half``. A half is complete at 1,620 words. It gives ``half_free``, ``half_open`` and ``half_line`` to the decoder, takes ``claim_valid``, and at each sol decides whether line ``k`` is corrected or abandoned (``abandon_valid`` to the decoder, ``line_abandon`` to the receiver). ``demura_correction_reader`` reads a complete half group by group: two read cycles for the nine words of a group, each bank returning 16 bits per clock, into a prefetch FIFO of four groups whose entries carry their line number. The three ``demura_interp_lane`` instances hold the LUT macros, written from the receiver's ``lut_*`` port, and compute the correction of their color. The pixel flags travel on ungated registers beside them.
