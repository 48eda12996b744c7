module demura_tb;

  import demura_pkg::*;
  import sram_monitor_pkg::*;

  localparam int LINE_CLOCKS = 1185;
  localparam int PIXELS = 720;
  localparam int STREAM_DEPTH = 65536;
  localparam int PIXEL_DEPTH = 32768;
  localparam int INFO_DEPTH = 4096;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_LINES = 64;
  localparam int LINE_SLOTS = MAX_FRAMES * MAX_LINES;
  localparam real MAP_PERIOD = 10.0;
  localparam real SAMPLE_AHEAD = 0.2;

  // line requirements
  localparam int REQ_AUTO = 0;
  localparam int REQ_CORR = 1;
  localparam int REQ_PASS = 2;
  localparam int REQ_ABANDON = 3;
  localparam int REQ_EITHER = 4;
  localparam int REQ_PASS_FAULT = 5;

  // sender modes
  localparam int SUSTAINED = 0;
  localparam int FAST = 1;

  // reset kinds
  localparam int RESET_PIX = 1;
  localparam int RESET_MAP = 2;
  localparam int RESET_BOTH = 3;

  localparam int NO_HOLD = 100000;

  // an early line packet is offered from this many clk_pix clocks before the sol of the
  // line ahead of it, plus its own shift in clk_map clocks
  localparam int EARLY_WINDOW = 16;

  // a line whose packet ends closer than this to its sol may go either way, because the
  // decode fill and the prefetch of four groups still follow its last word
  localparam int EARLY_MARGIN = 150;

  // late_header_sof
  localparam int SOF_OFFSETS = 24;
  localparam int SOF_BLANKING = 6700;

  // the stream FIFO holds 16 words and its output register one more, so the port takes
  // at most 17 words behind a held header
  localparam int HELD_WORDS = 17;

  logic        clk_pix;
  logic        clk_map;
  logic        rst_pix_n;
  logic        rst_map_n;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [29:0] pixel_in_rgb;
  logic        pixel_in_valid;
  logic        pixel_in_sol;
  logic        pixel_in_sof;
  logic [29:0] pixel_out_rgb;
  logic        pixel_out_valid;
  logic        pixel_out_sol;
  logic        pixel_out_sof;
  logic [31:0] map_data;
  logic        map_valid;
  logic        map_ready;
  logic        map_underrun;

  demura dut (
    .clk_pix(clk_pix),
    .clk_map(clk_map),
    .rst_pix_n(rst_pix_n),
    .rst_map_n(rst_map_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pixel_in_rgb(pixel_in_rgb),
    .pixel_in_valid(pixel_in_valid),
    .pixel_in_sol(pixel_in_sol),
    .pixel_in_sof(pixel_in_sof),
    .pixel_out_rgb(pixel_out_rgb),
    .pixel_out_valid(pixel_out_valid),
    .pixel_out_sol(pixel_out_sol),
    .pixel_out_sof(pixel_out_sof),
    .map_data(map_data),
    .map_valid(map_valid),
    .map_ready(map_ready),
    .map_underrun(map_underrun)
  );

  // case data
  logic [31:0] stream_mem [STREAM_DEPTH];
  logic [31:0] pixel_mem [PIXEL_DEPTH];
  logic [31:0] expect_mem [PIXEL_DEPTH];
  logic [31:0] info_mem [INFO_DEPTH];
  int case_frames;
  int case_lines;
  int stream_words;

  // run settings
  string test_list;
  string test_name;
  int seed;
  real pix_period;
  real map_phase;
  real watchdog_ns;
  real watchdog_start;
  int errors;
  bit run_done;
  bit verbose;
  bit started = 1'b0;

  // pixel clock and capture model
  int pix_edge;
  int pix_release_edges;
  bit pix_held;
  bit check_on;
  bit cap_valid [16];
  bit cap_sol [16];
  bit cap_sof [16];
  logic [29:0] cap_rgb [16];
  int cap_line [16];
  int cap_index [16];
  int cap_frame [16];
  int capture_edges [$];
  int max_latency;

  // pixel driver state
  int line_clocks;
  int drive_line_id;
  int drive_index;
  int drive_frame_id;
  int frames_done;
  bit pixel_in_blank;
  int blank_due_edge;
  int line_req [LINE_SLOTS];
  int line_final [LINE_SLOTS];
  int line_mask [LINE_SLOTS];
  int line_sol_edge [LINE_SLOTS];
  int line_done_edge [LINE_SLOTS];
  int frame_case [MAX_FRAMES];
  int frame_active [MAX_FRAMES];
  bit frame_has_header [MAX_FRAMES];
  int abandoned_lines;
  int either_corrected;
  int either_passed;

  // map side
  bit map_ready_pre;
  int map_edges_since_pix_assert;
  int map_edges_since_pix_release;
  bit map_cut;
  int send_serial;
  int accepted_index;
  int accepted_serial;
  int patch_count;
  int patch_index [8];
  logic [31:0] patch_word [8];
  int header_first;
  int header_lines;
  int hold_delta [LINE_SLOTS];
  int slow_gap [LINE_SLOTS];
  int early_shift [LINE_SLOTS];
  int decode_clocks;

  // decode pace, per half of the line buffer
  int pix_rises;
  real pix_rise_time;
  int half_first_rise [2];
  int half_writes [2];
  int half_done_rise [2];
  bit half_measured [2];
  int bank_of_macro [string];

  // underrun model
  real fault_time;
  real take_time;
  bit header_pending;
  bit header_since_reset;
  bit underrun_allowed;
  int reset_serial;

  // figures
  longint rate_total;
  longint rate_corrected;

  function automatic int sync_index(int f);
    return int'(info_mem[4 + f]);
  endfunction

  function automatic int line_header(int f, int k);
    return int'(info_mem[4 + case_frames + f * case_lines + k]);
  endfunction

  function automatic bit frame_flag(int f);
    return info_mem[4 + case_frames + case_frames * case_lines + f][0];
  endfunction

  function automatic int slot(int b, int k);
    return b * MAX_LINES + k;
  endfunction

  function automatic logic [31:0] word_at(int i);
    logic [31:0] info;
    for (int n = 0; n < patch_count; n++) begin
      if (patch_index[n] == i) return patch_word[n];
    end

    // frame header sent with another active line count
    if (header_first >= 0 && (i == header_first + 1 || i == header_first + 2)) begin
      info = {stream_mem[header_first + 1][31:28], 12'(header_lines), stream_mem[header_first + 1][15:0]};
      return (i == header_first + 1) ? info : ~{info[15:0], info[31:16]};
    end
    return stream_mem[i];
  endfunction

  // reset length of 16 cycles of the slower clock
  function automatic int reset_clocks();
    if (16.0 * MAP_PERIOD > 16.0 * pix_period) return int'(16.0 * MAP_PERIOD / pix_period + 0.999);
    return 16;
  endfunction

  function automatic bit is_patched(int i);
    for (int n = 0; n < patch_count; n++) begin
      if (patch_index[n] == i) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int find_packet(int f, logic [3:0] kind, int field);
    int i;
    i = sync_index(f) + 3;
    while (i < line_header(f, 0)) begin
      if (stream_mem[i][31:28] == kind && int'(stream_mem[i][27:16]) == field) return i;
      i = i + 1 + int'(stream_mem[i][15:0]);
    end
    return -1;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.1f ns %s: %s", $realtime, test_name, message);
  endtask

  task automatic note_fault();
    fault_time = $realtime;
    underrun_allowed = 1'b1;
  endtask

  task automatic take_header();
    take_time = $realtime;
    header_since_reset = 1'b1;
    header_pending = 1'b0;
  endtask

  // case loading
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    info_mem[0] = 0;
    $readmemh({folder, "info.hex"}, info_mem);
    $readmemh({folder, "stream.hex"}, stream_mem);
    $readmemh({folder, "pixels.hex"}, pixel_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    case_frames = int'(info_mem[0]);
    case_lines = int'(info_mem[1]);
    stream_words = int'(info_mem[2]);
    if (case_frames < 1 || case_lines < 1 || case_lines > MAX_LINES || stream_words > STREAM_DEPTH) begin
      fail({"case ", name, " could not be read"});
      finish_run();
    end
  endtask

  // clocks
  initial begin : pixel_clock
    clk_pix = 1'b0;
    wait (started);
    forever begin
      #(pix_period / 2.0 - SAMPLE_AHEAD);
      capture_pixel();
      count_writes();
      #(SAMPLE_AHEAD);
      clk_pix = 1'b1;
      pix_rises++;
      pix_rise_time = $realtime;
      #(pix_period / 2.0 - SAMPLE_AHEAD);
      check_pixel();
      #(SAMPLE_AHEAD);
      clk_pix = 1'b0;
    end
  end

  initial begin : map_clock
    clk_map = 1'b0;
    wait (started);
    #(map_phase);
    forever begin
      #(MAP_PERIOD / 2.0 - SAMPLE_AHEAD);
      check_map();
      #(SAMPLE_AHEAD);
      clk_map = 1'b1;
      map_edges_since_pix_assert++;
      map_edges_since_pix_release++;
      #(MAP_PERIOD / 2.0);
      clk_map = 1'b0;
    end
  end

  // what the west register takes at the coming edge
  task automatic capture_pixel();
    int e;
    bit live;
    pix_edge++;
    e = pix_edge & 15;
    if (!rst_pix_n) begin
      pix_release_edges = 0;
    end else if (pix_release_edges < 3) begin
      pix_release_edges++;
      if (pix_release_edges == 2) begin
        pix_held = 1'b0;
        map_edges_since_pix_release = 0;
      end
    end
    live = rst_pix_n && pix_release_edges >= 3;
    cap_valid[e] = live && pixel_in_valid;
    cap_sol[e] = live && pixel_in_valid && pixel_in_sol;
    cap_sof[e] = live && pixel_in_valid && pixel_in_sof;
    cap_rgb[e] = pixel_in_rgb;
    cap_line[e] = drive_line_id;
    cap_index[e] = drive_index;
    cap_frame[e] = drive_frame_id;
    if (cap_valid[e]) capture_edges.push_back(pix_edge);
  endtask

  // bank number from the instance name of a line buffer macro
  function automatic int bank_number(input string macro);
    string key = "g_bank[";
    for (int n = 0; n + key.len() < macro.len(); n++) begin
      if (macro.substr(n, n + key.len() - 1) == key) return macro.substr(n + key.len(), macro.len() - 1).atoi();
    end
    return -1;
  endfunction

  // The bank models queue their writes at the falling edge of clk_pix, so every write
  // queued here was taken by its macro at the last rising edge.
  task automatic count_writes();
    sram_write_t entry;
    int b;
    int i;
    int h;
    while (writes.size() > 0) begin
      entry = writes.pop_front();
      if (!bank_of_macro.exists(entry.macro)) bank_of_macro[entry.macro] = bank_number(entry.macro);
      b = bank_of_macro[entry.macro];
      if (b < 0 || b >= BANKS) begin
        fail({"write from a macro outside the line buffer: ", entry.macro});
        continue;
      end
      i = BANKS * entry.row + b;
      h = (i >= WORDS_PER_HALF) ? 1 : 0;
      half_writes[h]++;
      if (half_writes[h] == WORDS_PER_HALF) begin
        half_done_rise[h] = pix_rises;
        if (half_measured[h]) note_decode(h);
      end
    end
  endtask

  task automatic note_decode(input int h);
    half_measured[h] = 1'b0;
    if (half_done_rise[h] - half_first_rise[h] > decode_clocks) decode_clocks = half_done_rise[h] - half_first_rise[h];
  endtask

  task automatic flush_pixels();
    for (int n = 0; n < 16; n++) begin
      cap_valid[n] = 1'b0;
      cap_sol[n] = 1'b0;
      cap_sof[n] = 1'b0;
    end
    capture_edges.delete();
  endtask

  // east output against the capture seven edges back
  task automatic check_pixel();
    int e;
    int id;
    int req;
    int match;
    logic [29:0] corrected;
    logic [29:0] original;
    if (!check_on) return;
    if ($isunknown({pixel_out_valid, pixel_out_sol, pixel_out_sof, pixel_out_rgb})) begin
      fail("X on pixel_out");
      return;
    end
    e = (pix_edge - 7) & 15;
    if (pix_edge < 7) begin
      if (pixel_out_valid) fail("pixel_out_valid before any capture");
      return;
    end
    if (pixel_out_valid) begin
      if (capture_edges.size() == 0) begin
        fail("pixel_out_valid without a captured pixel");
      end else begin
        if (pix_edge - capture_edges[0] > max_latency) max_latency = pix_edge - capture_edges[0];
        void'(capture_edges.pop_front());
      end
    end
    if (pixel_out_valid !== cap_valid[e]) begin
      fail($sformatf("pixel_out_valid %0b, expected %0b (line slot %0d)", pixel_out_valid, cap_valid[e], cap_line[e]));
      return;
    end
    if (!cap_valid[e]) begin
      if (pixel_out_rgb !== '0 || pixel_out_sol || pixel_out_sof) fail("pixel_out not zero while not valid");
      return;
    end
    if (pixel_out_sol !== cap_sol[e] || pixel_out_sof !== cap_sof[e]) begin
      fail($sformatf("sol/sof %0b%0b, expected %0b%0b", pixel_out_sol, pixel_out_sof, cap_sol[e], cap_sof[e]));
    end
    id = cap_line[e];
    req = line_final[id];
    original = cap_rgb[e];
    corrected = expect_mem[cap_index[e]][29:0];
    match = {pixel_out_rgb == original, pixel_out_rgb == corrected};
    if (frame_flag(frame_case[cap_frame[e]])) begin
      rate_total++;
      if (match[0] && (req == REQ_CORR || (req == REQ_EITHER && line_mask[id][0]))) rate_corrected++;
    end
    case (req)
      REQ_CORR: begin
        if (!match[0]) begin
          fail($sformatf("frame %0d line %0d pixel %0d: expected corrected %08h, seen %08h (input %08h)",
                         id / MAX_LINES, id % MAX_LINES, cap_index[e] % PIXELS, corrected, pixel_out_rgb, original));
        end
      end
      REQ_EITHER: begin
        line_mask[id] = line_mask[id] & match;
        if (line_mask[id] == 0) begin
          fail($sformatf("frame %0d line %0d pixel %0d: %08h is neither all corrected nor all uncorrected (corrected %08h, input %08h)",
                         id / MAX_LINES, id % MAX_LINES, cap_index[e] % PIXELS, pixel_out_rgb, corrected, original));
          line_mask[id] = 3;
        end
        if (cap_index[e] % PIXELS == PIXELS - 1) begin
          if (line_mask[id][0]) either_corrected++;
          else either_passed++;
        end
      end
      default: begin
        if (!match[1]) begin
          fail($sformatf("frame %0d line %0d pixel %0d: expected uncorrected %08h, seen %08h (corrected %08h)",
                         id / MAX_LINES, id % MAX_LINES, cap_index[e] % PIXELS, original, pixel_out_rgb, corrected));
        end
      end
    endcase
  endtask

  // map port rules, sampled just ahead of each clk_map edge
  task automatic check_map();
    bit forbidden;
    map_ready_pre = map_ready;
    if (!check_on) return;
    if ($isunknown({map_ready, map_underrun})) begin
      fail("X on map_ready or map_underrun");
      return;
    end
    if (!rst_map_n && (map_ready || map_underrun)) fail("map_ready or map_underrun high during rst_map_n");
    forbidden = pix_held ? (map_edges_since_pix_assert >= 3) : (map_edges_since_pix_release < 1);
    if (forbidden && map_ready) fail("map_ready high while the clk_pix logic is in reset");
    if (map_underrun && !underrun_allowed) fail("map_underrun high with no abandoned line or stream error");
  endtask

  // resets
  task automatic assert_reset(input int kind);
    if (kind & RESET_PIX) begin
      rst_pix_n = 1'b0;
      pix_held = 1'b1;
      map_edges_since_pix_assert = 0;
      flush_pixels();
      header_pending = 1'b0;
      header_since_reset = 1'b0;
      if (!pixel_in_blank) begin
        pixel_in_blank = 1'b1;
        blank_due_edge = 0;
      end
    end
    if (kind & RESET_MAP) begin
      rst_map_n = 1'b0;
      header_pending = 1'b0;
    end
    reset_serial++;
    map_cut = 1'b1;
    note_fault();
    if (kind & RESET_MAP) begin
      #1;
      if (check_on && (map_ready !== 1'b0 || map_underrun !== 1'b0)) fail("map_ready or map_underrun not cleared at once by rst_map_n");
    end
  endtask

  // called from the pixel process, so that the next pixel lands on the first live edge
  task automatic pulse_reset(input int kind, input int clocks);
    @(negedge clk_pix);
    if (verbose) $display("%0.1f ns: reset %0d for %0d clocks", $realtime, kind, clocks);
    assert_reset(kind);
    for (int n = 0; n < clocks; n++) begin
      if (kind & RESET_PIX) drive_junk();
      else drive_idle(1);
    end
    rst_pix_n = 1'b1;
    rst_map_n = 1'b1;
    if (kind & RESET_PIX) drive_junk();
  endtask

  // pixel driving, one call per clk_pix clock
  task automatic drive_junk();
    @(negedge clk_pix);
    pixel_in_valid = ($urandom_range(1, 0) == 1);
    pixel_in_rgb = 30'($urandom);
    pixel_in_sol = 1'b0;
    pixel_in_sof = 1'b0;
    drive_line_id = 0;
    drive_index = 0;
    note_blank();
  endtask

  task automatic drive_idle(input int clocks);
    for (int n = 0; n < clocks; n++) begin
      @(negedge clk_pix);
      pixel_in_valid = 1'b0;
      pixel_in_sol = 1'b0;
      pixel_in_sof = 1'b0;
      pixel_in_rgb = 30'($urandom);
      note_blank();
    end
  endtask

  // ahead of 1 judges the edge that captures the pixel driven now
  task automatic note_blank(input int ahead = 0);
    if (!pixel_in_blank && blank_due_edge > 0 && pix_edge + ahead >= blank_due_edge) begin
      pixel_in_blank = 1'b1;
      if (header_pending) take_header();
    end
  endtask

  function automatic int resolve(int b, int k);
    int id;
    id = slot(b, k);
    if (line_req[id] != REQ_AUTO) return line_req[id];
    if (k >= frame_active[b]) return REQ_PASS;
    if (!frame_has_header[b]) return REQ_PASS_FAULT;
    if (line_done_edge[id] == 0) return frame_flag(frame_case[b]) ? REQ_ABANDON : REQ_PASS_FAULT;
    if (pix_edge + 1 - line_done_edge[id] < EARLY_MARGIN) return REQ_EITHER;
    return frame_flag(frame_case[b]) ? REQ_CORR : REQ_PASS;
  endfunction

  task automatic watch_abandon(input int id);
    int serial;
    serial = reset_serial;
    repeat (12) @(posedge clk_map);
    if (serial == reset_serial && !run_done && map_underrun !== 1'b1) begin
      fail($sformatf("map_underrun low after frame %0d line %0d was abandoned", id / MAX_LINES, id % MAX_LINES));
    end
  endtask

  // A cut ends the frame with a reset at the given line and column. Lines from active on
  // follow the frame's last active line, and a short tail ends the frame at its last pixel.
  task automatic drive_frame(input int b, input int cf, input bit gaps = 0,
                             input int cut_line = -1, input int cut_column = 0, input int cut_kind = 0,
                             input int cut_clocks = 40, input int lines = 0, input int active = 0,
                             input bit short_tail = 1'b0);
    int column;
    int id;
    int gap_budget;
    if (lines == 0) lines = case_lines;
    if (active == 0) active = lines;
    frame_case[b] = cf;
    frame_active[b] = active;
    for (int k = 0; k < lines; k++) begin
      id = slot(b, k);
      column = 0;
      gap_budget = gaps ? 300 : 0;
      for (int t = 0; t < line_clocks; t++) begin
        @(negedge clk_pix);
        note_blank();
        if (k == cut_line && column == cut_column) begin
          pixel_in_valid = 1'b0;
          pixel_in_sol = 1'b0;
          pixel_in_sof = 1'b0;
          pulse_reset(cut_kind, cut_clocks);
          frames_done++;
          return;
        end
        if (column < PIXELS && !(column > 0 && gap_budget > 0 && $urandom_range(7, 0) == 0)) begin
          if (column == 0) begin
            if (k == 0) begin
              note_blank(1);
              pixel_in_blank = 1'b0;
              blank_due_edge = 0;
              frame_has_header[b] = header_since_reset;
              if (take_time > fault_time) underrun_allowed = 1'b0;
            end
            line_sol_edge[id] = pix_edge + 1;
            line_final[id] = resolve(b, k);
            line_mask[id] = 3;
            if (line_final[id] == REQ_ABANDON) abandoned_lines++;
            if (line_final[id] == REQ_ABANDON || line_final[id] == REQ_EITHER || line_final[id] == REQ_PASS_FAULT) note_fault();
            if (line_final[id] == REQ_ABANDON) begin
              fork
                watch_abandon(id);
              join_none
            end
          end
          drive_frame_id = b;
          drive_line_id = id;
          drive_index = (cf * case_lines + k % case_lines) * PIXELS + column;
          pixel_in_valid = 1'b1;
          pixel_in_rgb = pixel_mem[drive_index][29:0];
          pixel_in_sol = (column == 0);
          pixel_in_sof = (column == 0 && k == 0);
          column++;
          if (column == PIXELS && k == active - 1) blank_due_edge = pix_edge + 1 + 8;
          if (column == PIXELS && k == lines - 1 && short_tail) break;
        end else begin
          if (column > 0 && column < PIXELS) gap_budget--;
          pixel_in_valid = 1'b0;
          pixel_in_sol = 1'b0;
          pixel_in_sof = 1'b0;
          pixel_in_rgb = 30'($urandom);
        end
      end
      if (column != PIXELS) fail("bench could not place 720 pixels in a line");
    end
    frames_done++;
  endtask

  // a line with its sol but outside any frame, so it must pass uncorrected
  task automatic drive_loose_line(input int b, input int cf, input int k);
    int id;
    id = slot(b, k);
    frame_case[b] = cf;
    line_final[id] = REQ_PASS;
    line_mask[id] = 3;
    for (int t = 0; t < line_clocks; t++) begin
      @(negedge clk_pix);
      note_blank();
      if (t < PIXELS) begin
        if (t == 0) line_sol_edge[id] = pix_edge + 1;
        drive_frame_id = b;
        drive_line_id = id;
        drive_index = (cf * case_lines + k % case_lines) * PIXELS + t;
        pixel_in_valid = 1'b1;
        pixel_in_rgb = pixel_mem[drive_index][29:0];
        pixel_in_sol = (t == 0);
        pixel_in_sof = 1'b0;
      end else begin
        pixel_in_valid = 1'b0;
        pixel_in_sol = 1'b0;
        pixel_in_sof = 1'b0;
        pixel_in_rgb = 30'($urandom);
      end
    end
  endtask

  // the sender shares rst_map_n, so it drops its word in that reset and holds it in any other
  task automatic send_word(input logic [31:0] word, output bit cut, output bit accepted);
    cut = 1'b0;
    accepted = 1'b0;
    @(negedge clk_map);
    map_valid = 1'b1;
    map_data = word;
    forever begin
      @(posedge clk_map);
      if (map_cut) cut = 1'b1;
      if (!rst_map_n) begin
        map_valid = 1'b0;
        wait (rst_map_n);
        return;
      end
      if (map_ready_pre) break;
    end
    accepted = 1'b1;
  endtask

  task automatic map_idle();
    @(negedge clk_map);
    map_valid = 1'b0;
    map_data = $urandom;
  endtask

  task automatic send_index(input int i, output bit cut);
    bit accepted;
    send_word(word_at(i), cut, accepted);
    if (accepted) begin
      accepted_index = i;
      accepted_serial = send_serial;
      if (is_patched(i)) note_fault();
    end
  endtask

  // words taken before map_ready falls are flushed, so nothing is offered again until both resets end
  task automatic end_cut();
    map_idle();
    wait (rst_pix_n && rst_map_n);
  endtask

  task automatic wait_sol(input int b, input int k, output bit cut);
    map_idle();
    wait (line_sol_edge[slot(b, k)] != 0 || map_cut);
    cut = map_cut;
  endtask

  // b is the pixel frame that shows this map frame, or -1 for none. A reset cuts the
  // frame short after the word it holds is accepted, and stop then gives its index.
  // The word at pause_index is held back until after the sof of b. An active count above
  // 0 replaces that of the header, and the frame then ends with line packet active - 1.
  task automatic send_frame(input int sf, input int b, input int mode, output int stop,
                            input int last_line = -1, input int pause_index = -1, input bit send_luts = 1'b1,
                            input bit send_config = 1'b1, input int active = 0);
    int first;
    int header;
    int last;
    int id;
    bit cut;
    int next_packet;
    bit header_clean;
    send_serial++;
    map_cut = 1'b0;
    stop = -1;
    first = sync_index(sf);
    header_first = (active > 0) ? first : -1;
    header_lines = active;
    if (last_line < 0) last_line = ((active > 0) ? active : case_lines) - 1;
    header_clean = !(is_patched(first) || is_patched(first + 1) || is_patched(first + 2));
    next_packet = first + 3;
    for (int i = first; i < line_header(sf, 0); i++) begin
      if (i == next_packet) begin
        next_packet = i + 1 + int'(stream_mem[i][15:0]);
        if (!send_config || (!send_luts && stream_mem[i][31:28] == TYPE_LUT)) begin
          i = next_packet - 1;
          continue;
        end
      end
      if (i == pause_index) begin
        map_idle();
        wait (line_sol_edge[slot(b, 0)] != 0);
        repeat (100) @(posedge clk_map);
      end
      send_index(i, cut);
      if (cut) begin
        stop = i;
        end_cut();
        return;
      end
      if (i == first + 2 && header_clean) begin
        if (pixel_in_blank) take_header();
        else header_pending = 1'b1;
      end
    end
    for (int k = 0; k <= last_line; k++) begin
      id = (b >= 0) ? slot(b, k) : 0;
      if (b >= 0 && mode == SUSTAINED && k >= 2) begin
        if (early_shift[id] != NO_HOLD) begin
          map_idle();
          wait (line_sol_edge[slot(b, k - 2)] != 0 || map_cut);
          wait (pix_edge >= line_sol_edge[slot(b, k - 2)] + line_clocks - EARLY_WINDOW || map_cut);
          repeat (early_shift[id]) @(posedge clk_map);
          cut = map_cut;
        end else begin
          wait_sol(b, k - 1, cut);
        end
        if (cut) begin
          stop = accepted_index;
          end_cut();
          return;
        end
      end
      header = line_header(sf, k);
      last = header + int'(word_at(header)[15:0]);
      for (int i = header; i <= last; i++) begin
        if (b >= 0 && slow_gap[id] > 0) begin
          map_idle();
          repeat (slow_gap[id]) @(posedge clk_map);
        end
        if (b >= 0 && i == last && hold_delta[id] != NO_HOLD) begin
          map_idle();
          wait (line_sol_edge[slot(b, k - 1)] != 0 || map_cut);
          wait (pix_edge >= line_sol_edge[slot(b, k - 1)] + line_clocks + hold_delta[id] - 1 || map_cut);
        end
        send_index(i, cut);
        if (cut) begin
          stop = i;
          end_cut();
          return;
        end
        // Restart the count of this half at the first payload word. Lines that are measured come
        // under sustained pacing, so the line before in this half has written its last word by now.
        if (i == header + 1) begin
          half_first_rise[k % 2] = pix_rises;
          half_writes[k % 2] = 0;
          half_done_rise[k % 2] = 0;
          half_measured[k % 2] = 1'b0;
        end
        if (i == last && b >= 0) begin
          line_done_edge[id] = pix_edge + 1;
          if (mode == SUSTAINED && k >= 2 && slow_gap[id] == 0 && hold_delta[id] == NO_HOLD && early_shift[id] == NO_HOLD
              && patch_count == 0) begin
            half_measured[k % 2] = 1'b1;
            if (half_done_rise[k % 2] != 0) note_decode(k % 2);
          end
        end
      end
    end
    map_idle();
  endtask

  task automatic send_raw(input int first, input int last);
    bit cut;
    map_cut = 1'b0;
    for (int i = first; i <= last; i++) send_index(i, cut);
    map_idle();
  endtask

  task automatic clear_patches();
    patch_count = 0;
  endtask

  task automatic add_patch(input int i, input logic [31:0] word);
    patch_index[patch_count] = i;
    patch_word[patch_count] = word;
    patch_count++;
  endtask

  task automatic wait_accepted(input int serial, input int i);
    wait (accepted_serial == serial && accepted_index >= i);
  endtask

  // common start: both resets from whatever state the registers hold
  task automatic start_run(input string name, input int clocks = 40);
    watchdog_start = $realtime;
    load_case(name);

    // a random start can leave the pins low already, and then no reset edge would reach the registers
    rst_pix_n = 1'b1;
    rst_map_n = 1'b1;
    #1;
    rst_pix_n = 1'b0;
    rst_map_n = 1'b0;
    pix_held = 1'b1;
    map_edges_since_pix_assert = 0;
    #1;
    check_on = 1'b1;
    repeat (clocks) @(negedge clk_pix);
    rst_pix_n = 1'b1;
    rst_map_n = 1'b1;
    header_since_reset = 1'b0;
    underrun_allowed = 1'b0;
    fault_time = 0.0;
    take_time = -1.0;
  endtask

  task automatic finish_run();
    if (run_done) return;
    run_done = 1'b1;
    if (verbose) $display("%0d lines abandoned, %0d free lines corrected, %0d uncorrected", abandoned_lines, either_corrected, either_passed);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors in %s", errors, test_list);
    end
  endtask

  // runs
  task automatic run_clean(input string name, input bit gaps);
    int stop;
    start_run(name);
    fork
      begin
        drive_idle(5 * LINE_CLOCKS);
        for (int f = 0; f < case_frames; f++) begin
          drive_frame(f, f, gaps);
          drive_idle(5 * LINE_CLOCKS);
        end
      end
      begin
        for (int f = 0; f < case_frames; f++) send_frame(f, f, SUSTAINED, stop);
      end
    join
    if (either_passed != 0 || abandoned_lines != 0) fail("a line missed its decision at full rate");
  endtask

  task automatic run_workload();
    run_clean("workload", 1'b0);
    if (rate_total == 0) fail("no corrected frame was checked");
    if (decode_clocks == 0) fail("no line was measured for decode_clocks");
    if (half_measured[0] || half_measured[1]) fail("a measured line was not written in full to the line buffer");
    $display("FIGURE pixel_rate_pct %0d", rate_total == 0 ? 0 : int'(rate_corrected * 100 / rate_total));
    $display("FIGURE pixel_latency %0d", max_latency);
    $display("FIGURE decode_clocks %0d", decode_clocks);
    $display("FIGURE decode_lanes %0d", LANES);
  endtask

  task automatic run_basic();
    int stop;
    start_run("basic");
    fork
      begin
        drive_idle(20);
        drive_frame(0, 0, 1'b1);
        drive_idle(5 * LINE_CLOCKS);
        drive_frame(1, 0, 1'b1);
        drive_idle(2 * LINE_CLOCKS);
      end
      begin
        wait (line_sol_edge[slot(0, 0)] != 0);
        repeat (100) @(posedge clk_map);
        send_frame(0, 1, SUSTAINED, stop);
      end
    join
    if (either_passed != 0 || abandoned_lines != 0) fail("a line of the corrected frame was not corrected");
  endtask

  task automatic run_reset_pix();
    int stop;
    start_run("basic");
    fork
      begin
        drive_idle(5 * LINE_CLOCKS);
        drive_frame(0, 0, 1'b0, 1, 300, RESET_PIX, 40);
        drive_frame(1, 0);
        drive_idle(5 * LINE_CLOCKS);
        drive_frame(2, 0);
        drive_idle(2 * LINE_CLOCKS);
      end
      begin
        send_frame(0, 0, SUSTAINED, stop);
        if (stop < 0) fail("the reset did not cut the stream");
        send_frame(0, 2, SUSTAINED, stop);
      end
    join
    if (either_passed != 0 || abandoned_lines != 0) fail("a line of frame 2 was not corrected");
  endtask

  task automatic run_reset_map();
    int stop;
    int serial;
    start_run("basic");
    serial = send_serial + 1;
    fork
      begin
        drive_idle(5 * LINE_CLOCKS);
        drive_frame(0, 0);
        drive_idle(8 * LINE_CLOCKS);
        drive_frame(1, 0);
        drive_idle(2 * LINE_CLOCKS);
      end
      begin
        send_frame(0, 0, SUSTAINED, stop);
        if (stop < 0) fail("the first reset did not cut the line packet");
        send_frame(0, -1, SUSTAINED, stop);
        if (stop < 0) fail("the second reset did not cut the LUT packet");
        send_frame(0, 1, SUSTAINED, stop);
      end
      begin
        wait_accepted(serial, line_header(0, 2) + 300);
        @(negedge clk_map);
        assert_reset(RESET_MAP);
        repeat (30) @(negedge clk_map);
        rst_map_n = 1'b1;
        wait_accepted(serial + 1, find_packet(0, TYPE_LUT, 1) + 100);
        @(negedge clk_map);
        assert_reset(RESET_MAP);
        repeat (30) @(negedge clk_map);
        rst_map_n = 1'b1;
      end
    join
    if (abandoned_lines != 1) fail($sformatf("%0d abandoned lines, expected line 2 of frame 0 alone", abandoned_lines));
  endtask

  task automatic run_reset_min();
    int stop;
    int length;
    int kinds [3];
    int b;
    int target;
    int go;
    int cut_serial;
    int cut_target;
    bit cut;
    bit accepted;
    kinds[0] = RESET_BOTH;
    kinds[1] = RESET_PIX;
    kinds[2] = RESET_MAP;
    length = reset_clocks();
    go = 0;
    cut_serial = 0;
    start_run("basic", length);
    fork
      begin
        drive_idle(1);
        drive_frame(0, 0);
        drive_idle(5 * LINE_CLOCKS);
        drive_frame(1, 0);
        b = 2;
        for (int n = 0; n < 12; n++) begin
          drive_idle(LINE_CLOCKS / 2);
          go = n + 1;
          wait (cut_serial == n + 1);
          wait_accepted(cut_target, sync_index(0) + 1);
          repeat (n % 4) @(negedge clk_pix);
          pulse_reset(kinds[n / 4], length);
          if (kinds[n / 4] & RESET_PIX) begin
            drive_frame(b, 0);
            b++;
          end
          drive_idle(5 * LINE_CLOCKS);
          drive_frame(b, 0);
          b++;
        end
        drive_idle(LINE_CLOCKS);
      end
      begin
        send_word(32'h0000_0000, cut, accepted);
        map_idle();
        wait (line_sol_edge[slot(0, 0)] != 0);
        send_frame(0, 1, SUSTAINED, stop);
        target = 2;
        for (int n = 0; n < 12; n++) begin
          wait (go == n + 1);
          cut_target = send_serial + 1;
          cut_serial = n + 1;
          send_frame(0, -1, FAST, stop);
          if (stop < 0) fail("a reset missed its transfer");
          if (kinds[n / 4] & RESET_PIX) target++;
          send_frame(0, target, SUSTAINED, stop);
          target++;
        end
      end
    join
  endtask

  task automatic run_stream_error();
    int stop;
    logic [31:0] word;
    start_run("basic");
    fork
      begin
        drive_idle(5 * LINE_CLOCKS);
        drive_frame(0, 0);
        drive_idle(5 * LINE_CLOCKS);
        for (int b = 1; b < 7; b++) begin
          drive_frame(b, 0);
          drive_idle(6 * LINE_CLOCKS);
        end
      end
      begin
        // faster than real time, so the next header lands mid frame
        send_frame(0, 0, FAST, stop);
        send_frame(0, 1, FAST, stop);

        // bad check word loses the whole frame
        add_patch(sync_index(0) + 2, stream_mem[sync_index(0) + 2] ^ 32'h0000_0100);
        for (int k = 0; k < case_lines; k++) line_req[slot(2, k)] = REQ_ABANDON;
        send_frame(0, 2, SUSTAINED, stop);
        clear_patches();

        // bad packet type in line 2
        word = stream_mem[line_header(0, 2)];
        word[31:28] = 4'd5;
        add_patch(line_header(0, 2), word);
        line_req[slot(3, 2)] = REQ_ABANDON;
        send_frame(0, 3, SUSTAINED, stop);
        clear_patches();

        // line number out of sequence in line 1
        word = stream_mem[line_header(0, 1)];
        word[27:16] = 12'd2;
        add_patch(line_header(0, 1), word);
        line_req[slot(4, 1)] = REQ_ABANDON;
        line_req[slot(4, 2)] = REQ_ABANDON;
        send_frame(0, 4, SUSTAINED, stop);
        clear_patches();

        // line 1 payload ends early
        word = stream_mem[line_header(0, 1)];
        word[15:0] = 16'd100;
        add_patch(line_header(0, 1), word);
        line_req[slot(5, 1)] = REQ_ABANDON;
        line_req[slot(5, 2)] = REQ_ABANDON;
        send_frame(0, 5, SUSTAINED, stop);
        clear_patches();

        send_frame(0, 6, SUSTAINED, stop);
      end
    join
  endtask

  task automatic run_headerlike();
    int stop;
    int serial;
    int payload;
    int offsets [2];
    start_run("headerlike");
    payload = int'(stream_mem[line_header(0, 2)][15:0]);
    offsets[0] = payload * 35 / 100;
    offsets[1] = payload * 8 / 100;
    serial = send_serial + 1;
    fork
      begin
        drive_idle(5 * LINE_CLOCKS);
        drive_frame(0, 0);
        drive_idle(6 * LINE_CLOCKS);
        drive_frame(1, 1);
        drive_idle(6 * LINE_CLOCKS);
        for (int r = 0; r < 2; r++) begin
          drive_frame(2 + 3 * r, 0, 1'b0, 1, offsets[r], RESET_PIX, 40);
          drive_idle(7 * LINE_CLOCKS);
          for (int k = 0; k < case_lines; k++) line_req[slot(3 + 3 * r, k)] = REQ_EITHER;
          drive_frame(3 + 3 * r, 0);
          drive_idle(5 * LINE_CLOCKS);
          drive_frame(4 + 3 * r, 1);
          drive_idle(6 * LINE_CLOCKS);
        end
      end
      begin
        send_frame(0, 0, SUSTAINED, stop);
        if (stop < 0) fail("rst_map_n did not cut line packet 2");
        send_frame(1, 1, SUSTAINED, stop);
        if (stop < 0) fail("rst_map_n did not cut line packet 3");

        // rst_pix_n leaves the sender running, so the rest of the packet reaches the receiver
        for (int r = 0; r < 2; r++) begin
          send_frame(0, 2 + 3 * r, SUSTAINED, stop);
          if (stop < 0) begin
            fail("rst_pix_n did not cut line packet 2");
          end else begin
            send_raw(stop + 1, line_header(0, 3) + int'(stream_mem[line_header(0, 3)][15:0]));
          end
          send_frame(0, 3 + 3 * r, SUSTAINED, stop);
          send_frame(1, 4 + 3 * r, SUSTAINED, stop);
        end
      end
      begin
        wait_accepted(serial, line_header(0, 2) + int'(stream_mem[line_header(0, 2)][15:0]) / 10);
        @(negedge clk_map);
        assert_reset(RESET_MAP);
        repeat (20) @(negedge clk_map);
        rst_map_n = 1'b1;
        wait_accepted(serial + 1, line_header(1, 3) + int'(stream_mem[line_header(1, 3)][15:0]) * 6 / 10);
        @(negedge clk_map);
        assert_reset(RESET_MAP);
        repeat (20) @(negedge clk_map);
        rst_map_n = 1'b1;
      end
    join
  endtask

  task automatic run_late_line();
    int stop;
    int deltas [8];
    int sweep;
    deltas = '{-40, 40, -20, 10, -5, 1, 0, 25};
    sweep = 5;

    // 1,184 clk_pix clocks are a whole number of clk_map clocks, so every sol meets clk_map at one
    // phase and each step of the shift moves a header by exactly one clk_map clock against its sol
    line_clocks = LINE_CLOCKS - 1;
    start_run("workload");
    for (int b = 0; b < 4; b++) begin
      hold_delta[slot(b, 2)] = deltas[2 * b];
      hold_delta[slot(b, 4)] = deltas[2 * b + 1];
    end
    for (int b = 5; b < 5 + sweep; b++) begin
      for (int k = 2; k < case_lines; k++) early_shift[slot(b, k)] = (b - 5) * (case_lines - 2) + k - 2;
    end
    for (int k = 0; k < case_lines; k++) line_req[slot(5 + sweep, k)] = REQ_PASS_FAULT;
    fork
      begin
        drive_idle(5 * line_clocks);
        for (int b = 0; b < 4; b++) begin
          drive_frame(b, b % case_frames);
          drive_idle(5 * line_clocks);
        end
        drive_frame(4, 1);
        for (int b = 5; b < 5 + sweep; b++) begin
          drive_idle(2 * line_clocks);
          drive_frame(b, 2);
        end
        drive_idle(3 * line_clocks);
        drive_frame(5 + sweep, 1);
        drive_idle(2 * line_clocks);
        drive_frame(6 + sweep, 2);
        drive_idle(line_clocks);
      end
      begin
        for (int b = 0; b < 4; b++) send_frame(b % case_frames, b, SUSTAINED, stop);
        send_frame(1, 4, SUSTAINED, stop);
        for (int b = 5; b < 5 + sweep; b++) send_frame(2, b, SUSTAINED, stop);

        // the last step word waits until after the sof, so that frame is shown uncorrected
        send_frame(1, 5 + sweep, SUSTAINED, stop, -1, find_packet(1, TYPE_STEP, 0) + 3, 1'b0);
        send_frame(2, 6 + sweep, SUSTAINED, stop);
      end
    join
    if (abandoned_lines < 4) fail($sformatf("only %0d lines completed after their sol", abandoned_lines));
  endtask

  task automatic run_underrun();
    int stop;
    start_run("basic");
    slow_gap[slot(1, 1)] = 8;
    fork
      begin
        drive_idle(5 * LINE_CLOCKS);
        for (int b = 0; b < 3; b++) begin
          drive_frame(b, 0);
          drive_idle(5 * LINE_CLOCKS);
        end
      end
      begin
        for (int b = 0; b < 3; b++) send_frame(0, b, SUSTAINED, stop);
      end
    join
    if (abandoned_lines == 0) fail("the slow line was not late");
  endtask

  task automatic run_line_outside_frame();
    int stop;
    int active;
    int loose;
    real first_sol;
    start_run("workload", reset_clocks());
    active = $urandom_range(5, 3);
    loose = $urandom_range(3, 1);
    fork
      begin
        // lines of a frame whose sof came before the reset
        drive_idle($urandom_range(400, 100));
        for (int k = 0; k < loose; k++) begin
          if (k == 0) first_sol = $realtime;
          drive_loose_line(MAX_FRAMES - 1, 1, case_lines - loose + k);
        end
        drive_idle(8000);
        drive_frame(0, 0, 1'b0, -1, 0, 0, 40, active);
        drive_idle(2 * LINE_CLOCKS);
      end
      begin
        send_frame(0, 0, FAST, stop, -1, -1, 1'b1, 1'b1, active);
      end
    join
    if (take_time < 0.0 || take_time > first_sol) fail("the frame header was not taken before the first loose sol");
    if (either_passed != 0 || abandoned_lines != 0) fail("a line of the frame was not corrected");
  endtask

  // The last frame has no lines past its count, because no header follows it (see trailing_lines).
  task automatic run_extra_lines();
    int stop;
    int active [5];
    int lines [5];
    start_run("workload");
    for (int b = 0; b < 5; b++) begin
      active[b] = $urandom_range(4, 2);
      lines[b] = (b < 4) ? active[b] + $urandom_range(3, 1) : active[b];
      if (verbose) $display("frame %0d: %0d lines, %0d active", b, lines[b], active[b]);
    end
    fork
      begin
        drive_idle(5 * LINE_CLOCKS);
        for (int b = 0; b < 5; b++) begin
          drive_frame(b, b % 2, 1'b1, -1, 0, 0, 40, lines[b], active[b]);
          drive_idle(4 * LINE_CLOCKS);
        end
      end
      begin
        // a header of two lines would otherwise follow its own frame's header in the same blanking
        for (int b = 0; b < 5; b++) begin
          if (b > 0) wait (line_sol_edge[slot(b - 1, 1)] != 0);
          send_frame(b % 2, b, SUSTAINED, stop, -1, -1, 1'b1, 1'b1, active[b]);
        end
      end
    join
    if (either_passed != 0 || abandoned_lines != 0) fail("an active line was not corrected");
  endtask

  // no header is taken after the last active line, so the lines past the count follow no take
  task automatic run_trailing_lines();
    int stop;
    int active;
    int lines;
    start_run("workload");
    active = $urandom_range(4, 2);
    lines = active + $urandom_range(3, 1);
    fork
      begin
        drive_idle(5 * LINE_CLOCKS);
        drive_frame(0, 0, 1'b1, -1, 0, 0, 40, lines, active);
        drive_idle(5 * LINE_CLOCKS);
        drive_frame(1, 1, 1'b1, -1, 0, 0, 40, active);
        drive_idle(2 * LINE_CLOCKS);
      end
      begin
        send_frame(0, 0, SUSTAINED, stop, -1, -1, 1'b1, 1'b1, active);
        wait (line_sol_edge[slot(0, lines - 1)] != 0);
        wait (pix_edge >= line_sol_edge[slot(0, lines - 1)] + LINE_CLOCKS);
        send_frame(1, 1, SUSTAINED, stop, -1, -1, 1'b1, 1'b1, active);
      end
    join
    if (either_passed != 0 || abandoned_lines != 0) fail("an active line was not corrected");
  endtask

  // every sof after the first is captured eight clocks after the last active pixel
  task automatic run_short_blanking();
    int stop;
    start_run("headerlike");

    // The header is taken in the clock of the sof, so line 0 is late and line 1 may be. The rest
    // of their packets is discarded first, so the last word of line 2 is accepted only about
    // 120 clocks before its sol.
    for (int b = 1; b < 4; b++) begin
      line_req[slot(b, 0)] = REQ_ABANDON;
      line_req[slot(b, 1)] = REQ_EITHER;
      line_req[slot(b, 2)] = REQ_CORR;
      line_req[slot(b, 3)] = REQ_CORR;
    end
    fork
      begin
        drive_idle(5 * LINE_CLOCKS);
        for (int b = 0; b < 4; b++) begin
          drive_frame(b, b % 2, 1'b1, -1, 0, 0, 40, 0, 0, b < 3);
          if (b < 3) drive_idle(7);
        end
        drive_idle(2 * LINE_CLOCKS);
      end
      begin
        send_frame(0, 0, SUSTAINED, stop);
        for (int b = 1; b < 4; b++) send_frame(b % 2, b, SUSTAINED, stop, -1, -1, 1'b1, 1'b0);
      end
    join
    if (verbose) begin
      for (int b = 1; b < 4; b++) begin
        $display("frame %0d: line 2 packet %0d clocks before its sol, line 3 %0d", b,
                 line_sol_edge[slot(b, 2)] - line_done_edge[slot(b, 2)], line_sol_edge[slot(b, 3)] - line_done_edge[slot(b, 3)]);
      end
    end
  endtask

  // the first frame starts before any header and has ended when its header arrives
  task automatic run_late_header();
    int stop;
    int active;
    int delay;
    int sent_edge;
    start_run("workload");
    active = $urandom_range(4, 2);
    delay = $urandom_range(2000, 20);
    sent_edge = 0;

    // the header reaches the block 8,000 clocks ahead of the sof, time for the configuration and two lines
    line_req[slot(1, 0)] = REQ_CORR;
    line_req[slot(1, 1)] = REQ_CORR;
    fork
      begin
        drive_idle(100);
        drive_frame(0, 2, 1'b0, -1, 0, 0, 40, active);
        while (sent_edge == 0 || pix_edge < sent_edge + 8000) drive_idle(1);
        drive_frame(1, 0, 1'b0, -1, 0, 0, 40, active);
        drive_idle(5 * LINE_CLOCKS);
        drive_frame(2, 1, 1'b0, -1, 0, 0, 40, active);
        drive_idle(2 * LINE_CLOCKS);
      end
      begin
        wait (line_sol_edge[slot(0, active - 1)] != 0);
        wait (pix_edge >= line_sol_edge[slot(0, active - 1)] + PIXELS - 1 + delay);
        sent_edge = pix_edge;
        send_frame(0, 1, SUSTAINED, stop, -1, -1, 1'b1, 1'b1, active);
        wait (line_sol_edge[slot(1, 1)] != 0);
        send_frame(1, 2, SUSTAINED, stop, -1, -1, 1'b1, 1'b1, active);
      end
    join
    if (either_passed != 0 || abandoned_lines != 0) fail("a line after the late header was not corrected");
  endtask

  // the first header after a reset meets a sof captured d clk_pix edges after its check word
  task automatic run_late_header_sof();
    int stop;
    int active;
    int predicted_rise;
    int check_rise;
    int sof_edge;
    int port_words;
    int frame_words;
    int pass_errors;
    bit underrun_seen;
    bit judged;
    bit sent;
    bit pass_done;
    string outcome;
    string failed;
    failed = "";
    for (int d = 0; d < SOF_OFFSETS; d++) begin
      if (d > 0) clear_run();
      start_run("workload", reset_clocks());
      pass_errors = errors;
      active = $urandom_range(3, 2);
      predicted_rise = 0;
      check_rise = 0;
      sof_edge = 0;
      port_words = 0;
      frame_words = 0;
      underrun_seen = 1'b0;
      judged = 1'b0;
      sent = 1'b0;
      pass_done = 1'b0;
      outcome = "";

      // frame 0 precedes any header and frame 1 has no configuration, so both pass unchanged
      for (int k = 0; k < active; k++) begin
        line_req[slot(0, k)] = REQ_PASS;
        line_req[slot(1, k)] = REQ_PASS_FAULT;
      end

      fork
        begin
          wait (line_sol_edge[slot(0, active - 1)] != 0);
          wait (pix_edge >= line_sol_edge[slot(0, active - 1)] + PIXELS - 1 + 50);
          send_frame(0, -1, FAST, stop, -1, -1, 1'b1, 1'b1, active);
          sent = 1'b1;
        end
      join_none

      fork
        begin
          drive_idle(20);
          drive_frame(0, 2, 1'b0, -1, 0, 0, 40, active, active, 1'b1);

          // the sof is driven one negedge ahead of the edge that captures it
          while (predicted_rise == 0 || pix_edge + 2 < predicted_rise + d) drive_idle(1);
          if (pix_edge + 2 != predicted_rise + d) fail($sformatf("d=%0d: the sof could not be placed", d));
          drive_frame(1, 0, 1'b0, -1, 0, 0, 40, active, active, 1'b1);
          sof_edge = line_sol_edge[slot(1, 0)];
          drive_idle(40);

          // judge frame 1
          judged = 1'b1;
          if (check_rise == 0 || sof_edge != check_rise + d) begin
            fail($sformatf("d=%0d: sof captured at clk_pix edge %0d, check word seen before edge %0d", d, sof_edge, check_rise));
          end
          if (underrun_seen) begin
            outcome = "taken";
          end else if (frame_words <= HELD_WORDS) begin
            outcome = "held";
            take_header();
          end else begin
            outcome = "neither";
            fail($sformatf("d=%0d: frame 1 took no header at its sof, yet the port accepted %0d words during its lines (limit %0d)",
                           d, frame_words, HELD_WORDS));
          end
          for (int k = 0; k < active; k++) begin
            line_req[slot(2, k)] = (outcome == "held") ? REQ_CORR : (outcome == "taken") ? REQ_PASS_FAULT : REQ_EITHER;
          end

          drive_idle(SOF_BLANKING - 40);
          drive_frame(2, 0, 1'b0, -1, 0, 0, 40, active, active, 1'b1);
          drive_idle(20);
          pass_done = 1'b1;
        end

        // port watch
        while (!pass_done) begin
          @(posedge clk_map);
          if (map_valid && map_ready_pre) begin
            port_words++;
            if (port_words == 1) begin
              if (map_data !== SYNC_WORD) fail($sformatf("d=%0d: first word accepted is %08h, not the sync word", d, map_data));
              predicted_rise = pix_rises + 1 + int'($floor(($realtime + 2.0 * MAP_PERIOD - pix_rise_time) / pix_period));
            end
            if (port_words == 3) begin
              if (map_data !== word_at(sync_index(0) + 2)) fail($sformatf("d=%0d: third word accepted is %08h, not the check word", d, map_data));
              check_rise = pix_rises + 1;
              if (check_rise != predicted_rise) fail($sformatf("d=%0d: the check word was not accepted two clk_map edges after the sync word", d));
            end
            if (line_sol_edge[slot(1, 0)] != 0 && pix_rises >= line_sol_edge[slot(1, 0)]) begin
              if (line_sol_edge[slot(1, active - 1)] == 0 || pix_rises < line_sol_edge[slot(1, active - 1)] + PIXELS - 1) frame_words++;
            end
          end
          if (line_sol_edge[slot(1, 0)] != 0 && pix_rises >= line_sol_edge[slot(1, 0)] && !judged && map_underrun) underrun_seen = 1'b1;
        end
      join

      // the sender would carry its words into the next pass
      if (!sent) begin
        fail($sformatf("d=%0d: the map frame was not taken in full", d));
        finish_run();
      end
      if (errors > pass_errors) failed = {failed, $sformatf(" %0d", d)};
      if (verbose) begin
        $display("d=%0d: %s, %0d lines, %0d words during frame 1, map_underrun %0s, %0d faults", d, outcome, active,
                 frame_words, underrun_seen ? "high" : "low", errors - pass_errors);
      end
    end
    if (failed != "") fail({"sof offsets that failed:", failed});
  endtask

  // bench state of one run
  task automatic clear_run();
    line_clocks = LINE_CLOCKS;
    drive_line_id = 0;
    drive_index = 0;
    drive_frame_id = 0;
    frames_done = 0;
    pixel_in_blank = 1'b1;
    blank_due_edge = 0;
    abandoned_lines = 0;
    either_corrected = 0;
    either_passed = 0;
    map_cut = 1'b0;
    patch_count = 0;
    header_first = -1;
    header_lines = 0;
    for (int h = 0; h < 2; h++) begin
      half_first_rise[h] = 0;
      half_writes[h] = 0;
      half_done_rise[h] = 0;
      half_measured[h] = 1'b0;
    end
    fault_time = 0.0;
    take_time = -1.0;
    header_pending = 1'b0;
    header_since_reset = 1'b0;
    underrun_allowed = 1'b1;
    flush_pixels();
    for (int n = 0; n < LINE_SLOTS; n++) begin
      line_req[n] = REQ_AUTO;
      line_final[n] = REQ_PASS;
      line_mask[n] = 3;
      line_sol_edge[n] = 0;
      line_done_edge[n] = 0;
      hold_delta[n] = NO_HOLD;
      slow_gap[n] = 0;
      early_shift[n] = NO_HOLD;
    end
    for (int n = 0; n < MAX_FRAMES; n++) begin
      frame_case[n] = 0;
      frame_active[n] = 0;
      frame_has_header[n] = 1'b0;
    end
  endtask

  initial begin : main
    string remaining;
    int cut;
    int runs;
    clk_pix = 1'b0;
    clk_map = 1'b0;
    rst_pix_n = 1'b0;
    rst_map_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    pixel_in_rgb = '0;
    pixel_in_valid = 1'b0;
    pixel_in_sol = 1'b0;
    pixel_in_sof = 1'b0;
    map_data = '0;
    map_valid = 1'b0;
    errors = 0;
    run_done = 1'b0;
    pix_edge = 0;
    pix_release_edges = 0;
    pix_held = 1'b1;
    check_on = 1'b0;
    max_latency = 0;
    map_ready_pre = 1'b0;
    map_edges_since_pix_assert = 0;
    map_edges_since_pix_release = 0;
    send_serial = 0;
    accepted_index = -1;
    accepted_serial = -1;
    decode_clocks = 0;
    pix_rises = 0;
    pix_rise_time = 0.0;
    watchdog_start = 0.0;
    reset_serial = 0;
    rate_total = 0;
    rate_corrected = 0;
    for (int n = 0; n < 16; n++) begin
      cap_rgb[n] = '0;
      cap_line[n] = 0;
      cap_index[n] = 0;
      cap_frame[n] = 0;
    end
    clear_run();

    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("map_phase_ns=%f", map_phase)) map_phase = 3.1;
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 3.0e6;
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 12.5;
    void'($urandom(seed));
    started = 1'b1;
    fork
      // counted from the latest start_run, so each run of a list gets the whole limit. A delay
      // rounded to the time precision can land just short, so it fires within 1 ns.
      forever begin
        real remaining;
        remaining = watchdog_start + watchdog_ns - $realtime;
        if (remaining < 1.0) begin
          fail("watchdog expired");
          finish_run();
        end
        #(remaining);
      end
    join_none

    // a list of runs separated by commas runs in turn, each from its own reset
    remaining = test_list;
    runs = 0;
    while (remaining.len() > 0) begin
      cut = 0;
      while (cut < remaining.len() && remaining[cut] != ",") cut++;
      test_name = remaining.substr(0, cut - 1);
      remaining = (cut < remaining.len()) ? remaining.substr(cut + 1, remaining.len() - 1) : "";
      if (runs > 0) clear_run();
      runs++;
      if (verbose) $display("%0.1f ns: run %s", $realtime, test_name);
      case (test_name)
        "workload": run_workload();
        "basic": run_basic();
        "reset_pix": run_reset_pix();
        "reset_map": run_reset_map();
        "reset_min": run_reset_min();
        "stream_error": run_stream_error();
        "headerlike": run_headerlike();
        "late_line": run_late_line();
        "underrun": run_underrun();
        "noconfig": run_clean("noconfig", 1'b0);
        "bigblocks": run_clean("bigblocks", 1'b0);
        "line_outside_frame": run_line_outside_frame();
        "extra_lines": run_extra_lines();
        "trailing_lines": run_trailing_lines();
        "short_blanking": run_short_blanking();
        "late_header": run_late_header();
        "late_header_sof": run_late_header_sof();
        default: fail({"unknown test ", test_name});
      endcase
    end
    finish_run();
  end

endmodule
