`timescale 1ns / 1ps

module ipp_tb;

  localparam int LINE = 1536;
  localparam int WORDS = LINE / 2;
  localparam int MAX_LINES = 8;
  localparam int CASES = 7;
  localparam int CASE_PIXELS = MAX_LINES * LINE;
  localparam int CASE_WORDS = MAX_LINES * WORDS;
  localparam int CFG_WORDS = 128;
  localparam int CHANNELS = 5;
  localparam int MAX_FRAMES = 96;
  localparam int ROW_SLOTS = 64;
  localparam int MAX_ERRORS = 20;
  localparam int FILL = 1600;
  localparam longint NEVER = 64'sd1 << 60;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_FRAME_COUNT = 12'h00C;
  localparam logic [11:0] A_PARAM = 12'h010;
  localparam logic [11:0] A_FRAME_LINES = 12'h014;
  localparam logic [11:0] A_LAG_ALPHA = 12'h018;
  localparam logic [11:0] A_NORM = 12'h01C;
  localparam logic [11:0] A_RQ = 12'h020;
  localparam logic [11:0] A_RESCALE_N = 12'h024;
  localparam logic [11:0] A_RESCALE_L = 12'h028;
  localparam logic [11:0] A_B2N = 12'h030;
  localparam logic [11:0] A_B2L = 12'h034;
  localparam logic [11:0] A_CHANNEL = 12'h100;

  localparam logic [31:0] IDLE = 32'h1;
  localparam logic [31:0] CAL_UNDERRUN = 32'h1 << 8;
  localparam logic [31:0] LAG_UNDERRUN = 32'h1 << 9;
  localparam logic [31:0] DRAIN_OVERRUN = 32'h1 << 10;
  localparam logic [31:0] LINE_ERROR = 32'h1 << 11;
  localparam logic [31:0] FRAME_ERROR = 32'h1 << 12;
  localparam logic [31:0] GAP_ERROR = 32'h1 << 13;
  localparam logic [31:0] CAL_ALIGN = 32'h1 << 14;
  localparam logic [31:0] LAG_ALIGN = 32'h1 << 15;
  localparam logic [31:0] LINE_GAP_CHANGED = 32'h1 << 16;
  localparam logic [31:0] FRAME_DROPPED = 32'h1 << 17;
  localparam logic [31:0] STATUS_EVENTS = 32'h3FF00;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NO_RESPONSE = 2'b11;

  localparam int CLEAN = 0;
  localparam int ABORT = 1;
  localparam int DROP = 2;

  localparam int E_NONE = 0;
  localparam int E_SHORT = 1;
  localparam int E_LONG = 2;
  localparam int E_HOLE = 3;
  localparam int E_EARLY = 4;
  localparam int E_MISSING_LINE = 5;
  localparam int E_NO_EOF = 6;

  localparam int P_NONE = 0;
  localparam int P_LIMIT = 1;
  localparam int P_RANDOM = 2;

  // ports
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic [15:0] pix_in_data = '0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_eof = 1'b0;
  logic        pix_in_sol = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic [15:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eof;
  logic        pix_out_sol;
  logic        pix_out_eol;
  logic [31:0] cal_in_data = '0;
  logic        cal_in_sof = 1'b0;
  logic        cal_in_valid = 1'b0;
  logic        cal_in_ready;
  logic [31:0] lag_in_data = '0;
  logic        lag_in_sof = 1'b0;
  logic        lag_in_valid = 1'b0;
  logic        lag_in_ready;
  logic [31:0] lag_out_data;
  logic        lag_out_sof;
  logic        lag_out_valid;
  logic        lag_out_ready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ipp dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .pix_in_data(pix_in_data),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_eof(pix_in_eof),
    .pix_in_sol(pix_in_sol),
    .pix_in_eol(pix_in_eol),
    .pix_out_data(pix_out_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_sof(pix_out_sof),
    .pix_out_eof(pix_out_eof),
    .pix_out_sol(pix_out_sol),
    .pix_out_eol(pix_out_eol),
    .cal_in_data(cal_in_data),
    .cal_in_sof(cal_in_sof),
    .cal_in_valid(cal_in_valid),
    .cal_in_ready(cal_in_ready),
    .lag_in_data(lag_in_data),
    .lag_in_sof(lag_in_sof),
    .lag_in_valid(lag_in_valid),
    .lag_in_ready(lag_in_ready),
    .lag_out_data(lag_out_data),
    .lag_out_sof(lag_out_sof),
    .lag_out_valid(lag_out_valid),
    .lag_out_ready(lag_out_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real     half_period = 6.25;
  realtime posedge_time = 0.0;
  realtime negedge_time = 0.0;
  longint  cycle = 0;
  longint  acycle = 0;

  initial begin
    real period_ns;
    period_ns = 12.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      clk = 1'b1;
      aclk = !aclk;
      cycle = cycle + 1;
      if (aclk) acycle = acycle + 1;
      posedge_time = $realtime;
      #(half_period);
      clk = 1'b0;
    end
  end

  // errors and the end of a run
  bit    verbose = 1'b0;
  int    errors = 0;
  string first_error = "";
  bit    run_over = 1'b0;
  longint watchdog_cycles = 2_000_000;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (errors <= MAX_ERRORS) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    run_over = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors, first at %s", errors, first_error);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (!run_over && cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end
    if (!run_over && errors > MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  end

  // random numbers
  int unsigned cycle_seed = 32'h9E37_79B9;
  int unsigned program_seed = 32'h7F4A_7C15;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int cycle_random(int low, int high);
    cycle_seed = xorshift(cycle_seed);
    return low + int'(cycle_seed % (high - low + 1));
  endfunction

  function automatic int program_random(int low, int high);
    program_seed = xorshift(program_seed);
    return low + int'(program_seed % (high - low + 1));
  endfunction

  // test vectors
  logic [15:0] raw_mem [CASES * CASE_PIXELS];
  logic [15:0] out_mem [CASES * CASE_PIXELS];
  logic [31:0] cal_mem [CASES * CASE_PIXELS];
  logic [31:0] lagin_mem [CASES * CASE_WORDS];
  logic [31:0] lagout_mem [CASES * CASE_WORDS];
  logic [31:0] cfg_mem [CASES * CFG_WORDS];
  int          case_lines [CASES];
  logic [31:0] case_ctrl [CASES];

  task automatic load_cases();
    int base;
    for (int c = 0; c < CASES; c++) begin
      $readmemh($sformatf("tests/cases/c%0d_raw.hex", c), raw_mem, c * CASE_PIXELS);
      $readmemh($sformatf("tests/cases/c%0d_out.hex", c), out_mem, c * CASE_PIXELS);
      $readmemh($sformatf("tests/cases/c%0d_cal.hex", c), cal_mem, c * CASE_PIXELS);
      $readmemh($sformatf("tests/cases/c%0d_lagin.hex", c), lagin_mem, c * CASE_WORDS);
      $readmemh($sformatf("tests/cases/c%0d_lagout.hex", c), lagout_mem, c * CASE_WORDS);
      for (int i = 0; i < CFG_WORDS; i++) cfg_mem[c * CFG_WORDS + i] = 32'hFFFF_FFFF;
      $readmemh($sformatf("tests/cases/c%0d_cfg.hex", c), cfg_mem, c * CFG_WORDS);
      base = c * CFG_WORDS;
      case_lines[c] = 0;
      case_ctrl[c] = '0;
      for (int i = 0; i < CFG_WORDS; i += 2) begin
        if (cfg_mem[base + i] === 32'hFFFF_FFFF) break;
        if (cfg_mem[base + i] == 32'(A_FRAME_LINES)) case_lines[c] = int'(cfg_mem[base + i + 1]);
        if (cfg_mem[base + i] == 32'(A_CTRL)) case_ctrl[c] = cfg_mem[base + i + 1];
      end
      if (case_lines[c] < 2 || case_lines[c] > MAX_LINES)
        fail($sformatf("case %0d has no usable FRAME_LINES in its vectors", c));
    end
  endtask

  // frame records
  int     frame_count = 0;
  int     fr_case [MAX_FRAMES];
  int     fr_fate [MAX_FRAMES];
  int     fr_lines [MAX_FRAMES];
  int     fr_send_lines [MAX_FRAMES];
  int     fr_gap [MAX_FRAMES];
  int     fr_gap2_line [MAX_FRAMES];
  int     fr_gap2 [MAX_FRAMES];
  int     fr_extra_gap [MAX_FRAMES];
  bit     fr_streamed [MAX_FRAMES];
  longint fr_not_before [MAX_FRAMES];
  int     fr_error [MAX_FRAMES];
  int     fr_error_line [MAX_FRAMES];
  int     fr_error_col [MAX_FRAMES];
  int     fr_cal_bad [MAX_FRAMES];
  int     fr_lag_bad [MAX_FRAMES];
  longint fr_abort_from [MAX_FRAMES];
  longint fr_abort_by [MAX_FRAMES];
  longint fr_sof [MAX_FRAMES];
  longint fr_eof [MAX_FRAMES];
  longint fr_first_out [MAX_FRAMES];
  longint fr_last_out [MAX_FRAMES];
  int     fr_pixels [MAX_FRAMES];
  int     fr_words [MAX_FRAMES];
  bit     fr_missing [MAX_FRAMES];
  bit     fr_sent [MAX_FRAMES];

  int west_queue [MAX_FRAMES];
  int west_head = 0;
  int west_tail = 0;

  task automatic init_frames();
    for (int f = 0; f < MAX_FRAMES; f++) begin
      fr_case[f] = 0;
      fr_fate[f] = CLEAN;
      fr_lines[f] = 0;
      fr_send_lines[f] = 0;
      fr_gap[f] = 0;
      fr_gap2_line[f] = -1;
      fr_gap2[f] = 0;
      fr_extra_gap[f] = 0;
      fr_streamed[f] = 1'b1;
      fr_not_before[f] = 0;
      fr_error[f] = E_NONE;
      fr_error_line[f] = 0;
      fr_error_col[f] = 0;
      fr_cal_bad[f] = -1;
      fr_lag_bad[f] = -1;
      fr_abort_from[f] = NEVER;
      fr_abort_by[f] = NEVER;
      fr_sof[f] = -1;
      fr_eof[f] = -1;
      fr_first_out[f] = -1;
      fr_last_out[f] = -1;
      fr_pixels[f] = 0;
      fr_words[f] = 0;
      fr_missing[f] = 1'b0;
      fr_sent[f] = 1'b0;
      west_queue[f] = 0;
    end
  endtask

  // records are filled with defaults at the start, so a new frame sets only its own fields
  function automatic int new_frame(int c, int gap);
    int f;
    f = frame_count < MAX_FRAMES - 1 ? frame_count : MAX_FRAMES - 1;
    if (frame_count == MAX_FRAMES - 1) fail("frame table full");
    frame_count = f + 1;
    fr_case[f] = c;
    fr_lines[f] = case_lines[c];
    fr_send_lines[f] = case_lines[c];
    fr_gap[f] = gap;
    fr_gap2[f] = gap;
    west_queue[west_tail] = f;
    west_tail++;
    return f;
  endfunction

  function automatic int new_drop_frame(int c, int gap, bit streamed);
    int f;
    f = new_frame(c, gap);
    fr_fate[f] = DROP;
    fr_streamed[f] = streamed;
    return f;
  endfunction

  function automatic bit frame_complete(int f);
    return fr_pixels[f] == fr_lines[f] * LINE && fr_words[f] == fr_lines[f] * WORDS;
  endfunction

  function automatic void mark_abort(int f, longint from, longint by);
    if (fr_fate[f] == DROP) return;
    if (fr_fate[f] == CLEAN) begin
      fr_fate[f] = ABORT;
      fr_abort_from[f] = from;
      fr_abort_by[f] = by;
    end else begin
      if (from < fr_abort_from[f]) fr_abort_from[f] = from;
      if (by < fr_abort_by[f]) fr_abort_by[f] = by;
    end
  endfunction

  function automatic void abort_in_flight(longint from, longint by);
    for (int f = 0; f < frame_count; f++)
      if (fr_fate[f] != DROP && fr_sof[f] >= 0 && !frame_complete(f)) mark_abort(f, from, by);
  endfunction

  function automatic void set_abort_by(longint by);
    for (int f = 0; f < frame_count; f++)
      if (fr_fate[f] == ABORT && fr_abort_by[f] == NEVER) fr_abort_by[f] = by;
  endfunction

  // reset tracking
  bit      bench_live = 1'b0;
  longint  core_release_cycle = -100;
  longint  axi_release_acycle = -100;
  realtime core_assert_time = -1.0;
  int      out_frames = 0;

  // north stream controllers
  int     cal_frame = 0;
  int     cal_index = 0;
  bit     cal_offer = 1'b0;
  bit     cal_ready_seen = 1'b0;
  int     cal_deficit = 0;
  int     cal_stall_target = 0;
  int     cal_deficit_peak = 0;

  int     lag_frame = 0;
  int     lag_index = 0;
  bit     lag_offer = 1'b0;
  bit     lag_ready_seen = 1'b0;
  longint lagin_stall_from = 0;
  longint lagin_stall_until = 0;
  longint lagout_stall_from = 0;
  longint lagout_stall_until = 0;

  int     pattern = P_NONE;
  longint pattern_from = 0;
  longint pattern_until = 0;
  int     burst_left = 0;
  int     space_left = 0;

  int     drain_frame = 0;

  function automatic bit in_window(longint from, longint to);
    return cycle >= from && cycle < to;
  endfunction

  function automatic bit core_hit_last_cycle();
    return core_assert_time > negedge_time && core_assert_time <= posedge_time;
  endfunction

  // a word offered before a jump belongs to the old place, so the offer is forgotten
  function automatic void stream_skip(int f);
    if (cal_frame <= f) begin
      cal_frame = f + 1;
      cal_index = 0;
      cal_offer = 1'b0;
    end
    if (lag_frame <= f) begin
      lag_frame = f + 1;
      lag_index = 0;
      lag_offer = 1'b0;
    end
  endfunction

  function automatic void stream_restart(int f);
    cal_frame = f;
    cal_index = 0;
    cal_offer = 1'b0;
    lag_frame = f;
    lag_index = 0;
    lag_offer = 1'b0;
  endfunction

  function automatic void cal_step(bit hit);
    int c;
    if (cal_offer && cal_ready_seen && !hit) begin
      cal_index++;
      if (cal_index == fr_lines[cal_frame] * LINE) begin
        cal_frame++;
        cal_index = 0;
      end
    end
    while (cal_frame < frame_count && !fr_streamed[cal_frame]) begin
      cal_frame++;
      cal_index = 0;
    end

    if (cal_stall_target > 0 && cal_deficit >= cal_stall_target) cal_stall_target = 0;
    cal_offer = cal_frame < frame_count && cal_stall_target == 0;
    if (cal_offer) begin
      c = fr_case[cal_frame];
      cal_in_data = cal_mem[c * CASE_PIXELS + cal_index];
      cal_in_sof = cal_index == 0 || cal_index == fr_cal_bad[cal_frame];
      if (cal_index == fr_cal_bad[cal_frame]) mark_abort(cal_frame, cycle, NEVER);
    end else begin
      cal_in_data = 32'(cycle_random(0, 32'h7FFF_FFFF));
      cal_in_sof = cycle_random(0, 1) == 1;
    end
    cal_in_valid = cal_offer;
    cal_ready_seen = cal_in_ready === 1'b1;
  endfunction

  // west beats minus calibration words accepted since cal_in_ready was last low
  function automatic void cal_deficit_step();
    if (!cal_ready_seen) cal_deficit = 0;
    else cal_deficit = cal_deficit + int'(pix_in_valid && west_frame >= 0) - int'(cal_offer);
    if (cal_frame == west_frame && cal_deficit > cal_deficit_peak) cal_deficit_peak = cal_deficit;
  endfunction

  function automatic bit lag_pattern_low(bit for_input);
    longint phase;
    longint period;
    if (!in_window(pattern_from, pattern_until)) return 1'b0;
    if (pattern == P_RANDOM) return for_input && cycle_random(0, 99) < 15;
    if (pattern != P_LIMIT) return 1'b0;
    period = (cycle - pattern_from) / 1600;
    phase = (cycle - pattern_from) % 1600;
    if (phase >= 400) return 1'b0;
    return for_input == (period % 2 == 0);
  endfunction

  function automatic void lag_in_step(bit hit);
    int c;
    bit low;
    if (lag_offer && lag_ready_seen && !hit) begin
      lag_index++;
      if (lag_index == fr_lines[lag_frame] * WORDS) begin
        lag_frame++;
        lag_index = 0;
      end
    end
    while (lag_frame < frame_count && !fr_streamed[lag_frame]) begin
      lag_frame++;
      lag_index = 0;
    end

    low = in_window(lagin_stall_from, lagin_stall_until) || lag_pattern_low(1'b1);
    lag_offer = lag_frame < frame_count && !low;
    if (lag_offer) begin
      c = fr_case[lag_frame];
      lag_in_data = lagin_mem[c * CASE_WORDS + lag_index];
      lag_in_sof = lag_index == 0 || lag_index == fr_lag_bad[lag_frame];
      if (lag_index == fr_lag_bad[lag_frame]) mark_abort(lag_frame, cycle, NEVER);
    end else begin
      lag_in_data = 32'(cycle_random(0, 32'h7FFF_FFFF));
      lag_in_sof = cycle_random(0, 1) == 1;
    end
    lag_in_valid = lag_offer;
    lag_ready_seen = lag_in_ready === 1'b1;
  endfunction

  function automatic void lag_out_step();
    bit ready;
    int f;
    int index;
    logic [31:0] expected;

    ready = 1'b1;
    if (in_window(lagout_stall_from, lagout_stall_until)) begin
      ready = 1'b0;
    end else if (lag_pattern_low(1'b0)) begin
      if (burst_left > 0) begin
        burst_left--;
        ready = 1'b0;
      end else if (space_left > 0) begin
        space_left--;
      end else begin
        burst_left = cycle_random(1, 64) - 1;
        space_left = cycle_random(1, 8);
        ready = 1'b0;
      end
    end else begin
      burst_left = 0;
      space_left = 0;
    end
    lag_out_ready = ready;

    if (lag_out_valid === 1'b1 && ready) begin
      f = drain_frame;
      while (f < frame_count && (fr_fate[f] == DROP || fr_words[f] == fr_lines[f] * WORDS
                                 || (fr_fate[f] == ABORT && cycle >= fr_abort_by[f])))
        f++;
      drain_frame = f;
      if (f == frame_count || fr_sof[f] < 0) begin
        fail($sformatf("lag_out word %08h with no frame in flight", lag_out_data));
      end else begin
        index = fr_words[f];
        expected = lagout_mem[fr_case[f] * CASE_WORDS + index];
        if (lag_out_sof !== (index == 0) || lag_out_data !== expected)
          fail($sformatf("frame %0d lag_out word %0d: got %08h sof %b, expected %08h sof %b",
                         f, index, lag_out_data, lag_out_sof, expected, index == 0));
        fr_words[f]++;
      end
    end else if (lag_out_valid !== 1'b1 && lag_out_valid !== 1'b0 && rst_n) begin
      fail("lag_out_valid unknown");
    end
  endfunction

  // west pixel source
  int     west_frame = -1;
  int     west_line = 0;
  int     west_col = 0;
  int     west_gap_left = 0;
  int     west_beat = 0;
  bit     west_stop = 1'b0;
  longint west_last_eof = -100_000;
  int     west_last_gap = 0;

  int     row_frame [ROW_SLOTS];
  int     row_line [ROW_SLOTS];
  longint row_start [ROW_SLOTS];
  int     row_head = 0;
  int     row_tail = 0;

  function automatic void push_row(int f, int y, longint start);
    if (row_tail - row_head == ROW_SLOTS) begin
      fail("row schedule full");
      return;
    end
    row_frame[row_tail % ROW_SLOTS] = f;
    row_line[row_tail % ROW_SLOTS] = y;
    row_start[row_tail % ROW_SLOTS] = start;
    row_tail++;
  endfunction

  function automatic void west_idle();
    pix_in_valid = 1'b0;
    pix_in_data = 16'(cycle_random(0, 65535));
    pix_in_sof = cycle_random(0, 3) == 0;
    pix_in_eof = cycle_random(0, 3) == 0;
    pix_in_sol = cycle_random(0, 3) == 0;
    pix_in_eol = cycle_random(0, 3) == 0;
  endfunction

  function automatic void west_end();
    fr_sent[west_frame] = 1'b1;
    west_frame = -1;
  endfunction

  function automatic void inject(int f);
    abort_in_flight(cycle + 1, cycle + 6);
    mark_abort(f, cycle + 1, cycle + 6);
  endfunction

  function automatic bit west_start(bit forced);
    int f;
    if (west_head == west_tail) return 1'b0;
    f = west_queue[west_head];
    if (!forced) begin
      if (cycle < fr_not_before[f]) return 1'b0;
      if (cycle - west_last_eof < west_last_gap + 1540 + fr_extra_gap[f]) return 1'b0;
    end
    west_head++;
    west_frame = f;
    west_line = 0;
    west_col = 0;
    west_gap_left = 0;
    west_beat = 0;
    fr_sof[f] = cycle;
    if (verbose) $display("cycle %0d: frame %0d (case %0d, gap %0d) starts", cycle, f, fr_case[f], fr_gap[f]);
    if (fr_extra_gap[f] < 0) begin
        abort_in_flight(cycle + 1, cycle + 6);
    end
    return 1'b1;
  endfunction

  function automatic int gap_after(int f, int y);
    return y == fr_gap2_line[f] ? fr_gap2[f] : fr_gap[f];
  endfunction

  function automatic void west_step();
    int f;
    int c;
    int y;
    int x;
    bit valid;
    bit sof;
    bit eof;
    bit sol;
    bit eol;
    bit last;
    bit done;
    bit tracked;

    west_idle();
    if (west_stop && west_frame >= 0) west_end();
    west_stop = 1'b0;
    if (west_frame < 0 && !west_start(1'b0)) return;
    if (west_gap_left > 0) begin
      west_gap_left--;
      return;
    end

    f = west_frame;
    c = fr_case[f];
    y = west_line;
    x = west_col;
    last = y == fr_lines[f] - 1;
    valid = 1'b1;
    sof = x == 0 && y == 0;
    sol = x == 0;
    eol = x == LINE - 1;
    eof = eol && last;
    done = 1'b0;
    tracked = fr_fate[f] != DROP;

    case (fr_error[f])
      E_SHORT: if (y == fr_error_line[f] && x == fr_error_col[f]) begin
        eol = 1'b1;
        inject(f);
        done = 1'b1;
      end
      E_LONG: if (y == fr_error_line[f]) begin
        if (x == LINE - 1) begin
          eol = 1'b0;
          eof = 1'b0;
          inject(f);
        end else if (x == LINE) begin
          eol = 1'b1;
          done = 1'b1;
        end
      end
      E_HOLE: if (y == fr_error_line[f] && x == fr_error_col[f]) begin
        inject(f);
        west_end();
        return;
      end
      E_EARLY: if (y == fr_error_line[f] && x == 0) begin
        inject(f);
        west_end();
        if (west_start(1'b1)) west_step_body();
        return;
      end
      E_MISSING_LINE: if (y == fr_lines[f] - 2 && x == LINE - 1) begin
        eof = 1'b1;
        inject(f);
        done = 1'b1;
      end
      E_NO_EOF: if (eof) begin
        eof = 1'b0;
        inject(f);
        tracked = 1'b0;
      end
      default: ;
    endcase

    pix_in_valid = valid;
    pix_in_data = x < LINE ? raw_mem[c * CASE_PIXELS + y * LINE + x] : 16'(cycle_random(0, 65535));
    pix_in_sof = sof;
    pix_in_eof = eof;
    pix_in_sol = sol;
    pix_in_eol = eol;

    if (tracked && x == 0 && y > 0) push_row(f, y - 1, cycle + 20);
    if (tracked && eof && !done) begin
      push_row(f, y, cycle + fr_gap[f] + 1 + 20);
      fr_eof[f] = cycle;
      west_last_eof = cycle;
      west_last_gap = fr_gap[f];
    end

    west_beat++;
    west_col++;
    if (done) begin
      west_end();
    end else if (west_col == LINE && !(fr_error[f] == E_LONG && y == fr_error_line[f])) begin
      west_col = 0;
      west_line++;
      if (west_line == fr_send_lines[f]) west_end();
      else west_gap_left = gap_after(f, y);
    end
  endfunction

  // a source restarted by an early sof presents its first beat in the same cycle
  function automatic void west_step_body();
    int f;
    int c;
    f = west_frame;
    c = fr_case[f];
    pix_in_valid = 1'b1;
    pix_in_data = raw_mem[c * CASE_PIXELS];
    pix_in_sof = 1'b1;
    pix_in_eof = 1'b0;
    pix_in_sol = 1'b1;
    pix_in_eol = 1'b0;
    west_beat = 1;
    west_col = 1;
  endfunction

  // east monitor
  function automatic void pixel_step();
    bit expected;
    bit required;
    bit forbidden;
    bit valid;
    int f;
    int y;
    int x;
    int slot;
    logic [15:0] data;
    bit exp_sof;
    bit exp_eof;
    bit exp_sol;
    bit exp_eol;

    while (row_head != row_tail && cycle >= row_start[row_head % ROW_SLOTS] + LINE) row_head++;
    slot = row_head % ROW_SLOTS;
    expected = row_head != row_tail && cycle >= row_start[slot];

    if (pix_out_valid !== 1'b0 && pix_out_valid !== 1'b1) begin
      fail("pix_out_valid unknown");
      return;
    end
    valid = pix_out_valid;
    if (!valid && (pix_out_sof || pix_out_eof || pix_out_sol || pix_out_eol))
      fail("east flags set while pix_out_valid is low");

    if (!expected) begin
      if (valid) fail($sformatf("east pixel %04h with none expected", pix_out_data));
      return;
    end

    f = row_frame[slot];
    y = row_line[slot];
    x = int'(cycle - row_start[slot]);
    required = fr_fate[f] == CLEAN || (fr_fate[f] == ABORT && cycle < fr_abort_from[f]);
    forbidden = fr_fate[f] == ABORT && cycle >= fr_abort_by[f];

    if (!valid) begin
      if (required) fail($sformatf("frame %0d pixel (%0d, %0d) missing", f, x, y));
      else fr_missing[f] = 1'b1;
      return;
    end
    if (forbidden) begin
      fail($sformatf("frame %0d pixel (%0d, %0d) emitted after its abort", f, x, y));
      return;
    end
    if (fr_missing[f]) begin
      fail($sformatf("frame %0d pixel (%0d, %0d) emitted after a missing pixel", f, x, y));
      return;
    end

    data = out_mem[fr_case[f] * CASE_PIXELS + y * LINE + x];
    exp_sof = x == 0 && y == 0;
    exp_sol = x == 0;
    exp_eol = x == LINE - 1;
    exp_eof = exp_eol && y == fr_lines[f] - 1;
    if (pix_out_data !== data || pix_out_sof !== exp_sof || pix_out_eof !== exp_eof
        || pix_out_sol !== exp_sol || pix_out_eol !== exp_eol)
      fail($sformatf("frame %0d pixel (%0d, %0d): got %04h flags %b%b%b%b, expected %04h flags %b%b%b%b",
                     f, x, y, pix_out_data, pix_out_sof, pix_out_sol, pix_out_eol, pix_out_eof,
                     data, exp_sof, exp_sol, exp_eol, exp_eof));
    if (fr_first_out[f] < 0) fr_first_out[f] = cycle;
    fr_last_out[f] = cycle;
    fr_pixels[f]++;
    if (exp_eof) out_frames++;
    if (verbose && exp_eof) $display("cycle %0d: frame %0d left the east port", cycle, f);
  endfunction

  function automatic void core_quiet_check();
    if (!test_mode && (!rst_n || cycle <= core_release_cycle + 2)) begin
      if (cal_in_ready !== 1'b0 || lag_in_ready !== 1'b0 || lag_out_valid !== 1'b0 || pix_out_valid !== 1'b0)
        fail($sformatf("handshake outputs during rst_n or two cycles after it: cal_in_ready %b lag_in_ready %b lag_out_valid %b pix_out_valid %b (rst_n %b, released in cycle %0d)",
                       cal_in_ready, lag_in_ready, lag_out_valid, pix_out_valid, rst_n, core_release_cycle));
    end
  endfunction

  always @(negedge clk) begin
    bit hit;
    if (bench_live && !run_over) begin
      hit = core_hit_last_cycle();
      core_quiet_check();
      cal_step(hit);
      lag_in_step(hit);
      lag_out_step();
      west_step();
      cal_deficit_step();
      pixel_step();
    end
    negedge_time = $realtime;
  end

  // AXI checks in the low phase of aclk, where no signal moves
  always @(negedge clk) begin
    if (bench_live && !run_over && !aclk) begin
      if (!aresetn || acycle <= axi_release_acycle + 2) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0
            || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0)
          fail("an AXI ready or valid output is not low during aresetn or the two aclk cycles after it");
      end else begin
        if (s_axi_awready === 1'b1 && !s_axi_awvalid) fail("AWREADY high with no write address offered");
        if (s_axi_wready === 1'b1 && !s_axi_wvalid) fail("WREADY high with no write data offered");
        if (s_axi_arready === 1'b1 && !s_axi_arvalid) fail("ARREADY high with no read address offered");
      end
    end
  end

  // AXI master
  longint last_write_cycle = 0;

  task automatic astep();
    @(negedge clk);
    while (!aclk) @(negedge clk);
  endtask

  // one process serves each channel, so the program's calls stay small
  bit          write_request = 1'b0;
  logic [11:0] write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strb = '0;
  int          write_aw_delay = 0;
  int          write_w_delay = 0;
  int          write_b_delay = 0;
  logic [1:0]  write_resp = '0;
  bit          read_request = 1'b0;
  logic [11:0] read_addr = '0;
  int          read_ar_delay = 0;
  int          read_r_delay = 0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_resp = '0;

  task automatic write_channel();
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [1:0] resp;
    int aw_delay;
    int w_delay;
    int b_delay;
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    int step;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    b_taken = 1'b0;
    step = 0;
    addr = write_addr;
    data = write_data;
    strb = write_strb;
    aw_delay = write_aw_delay;
    w_delay = write_w_delay;
    b_delay = write_b_delay;
    resp = NO_RESPONSE;
    forever begin
      astep();
      if (!aresetn) break;
      if (aw_taken || w_taken) begin
        aw_done = aw_done || aw_taken;
        w_done = w_done || w_taken;
        if (aw_done && w_done) last_write_cycle = cycle;
      end
      if (b_taken) begin
        if (s_axi_bvalid !== 1'b0) fail("write response still valid after it was taken");
        break;
      end
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      s_axi_awvalid = !aw_done && step >= aw_delay;
      s_axi_wvalid = !w_done && step >= w_delay;
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      s_axi_bready = 1'b0;
      if (s_axi_bvalid === 1'b1) begin
        if (!(aw_done && w_done)) fail($sformatf("write response to %03h before address and data", addr));
        if (b_delay > 0) begin
          b_delay--;
        end else begin
          s_axi_bready = 1'b1;
          resp = s_axi_bresp;
          b_taken = 1'b1;
        end
      end
      step++;
      if (step > 300) begin
        fail($sformatf("write to %03h got no response", addr));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_resp = resp;
  endtask

  task automatic read_channel();
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0] resp;
    int ar_delay;
    int r_delay;
    bit ar_done;
    bit ar_taken;
    bit r_taken;
    int step;
    ar_done = 1'b0;
    ar_taken = 1'b0;
    r_taken = 1'b0;
    step = 0;
    addr = read_addr;
    ar_delay = read_ar_delay;
    r_delay = read_r_delay;
    data = '0;
    resp = NO_RESPONSE;
    forever begin
      astep();
      if (!aresetn) break;
      if (ar_taken) ar_done = 1'b1;
      if (r_taken) begin
        if (s_axi_rvalid !== 1'b0) fail("read response still valid after it was taken");
        break;
      end
      s_axi_araddr = addr;
      s_axi_arvalid = !ar_done && step >= ar_delay;
      ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      s_axi_rready = 1'b0;
      if (s_axi_rvalid === 1'b1) begin
        if (!ar_done) fail($sformatf("read response from %03h before its address", addr));
        if (r_delay > 0) begin
          r_delay--;
        end else begin
          s_axi_rready = 1'b1;
          data = s_axi_rdata;
          resp = s_axi_rresp;
          r_taken = 1'b1;
        end
      end
      step++;
      if (step > 300) begin
        fail($sformatf("read from %03h got no response", addr));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    read_data = data;
    read_resp = resp;
  endtask

  always begin
    wait (write_request);
    write_channel();
    write_request = 1'b0;
  end

  always begin
    wait (read_request);
    read_channel();
    read_request = 1'b0;
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0,
                           input int b_delay = 0);
    wait (!write_request);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_b_delay = b_delay;
    write_request = 1'b1;
    wait (!write_request);
    resp = write_resp;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int ar_delay = 0, input int r_delay = 0);
    wait (!read_request);
    read_addr = addr;
    read_ar_delay = ar_delay;
    read_r_delay = r_delay;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    resp = read_resp;
  endtask

  // register accesses with their checks, also served by one process
  bit          access_request = 1'b0;
  bit          access_write = 1'b0;
  bit          access_check = 1'b0;
  logic [11:0] access_addr = '0;
  logic [31:0] access_data = '0;
  logic [3:0]  access_strb = '0;
  logic [1:0]  access_resp = '0;
  logic [31:0] access_result = '0;

  always begin
    logic [1:0] resp;
    logic [31:0] data;
    wait (access_request);
    if (access_write) begin
      axi_write(access_addr, access_data, access_strb, resp);
      if (resp !== access_resp)
        fail($sformatf("write %08h to %03h: response %0d, expected %0d", access_data, access_addr, resp, access_resp));
    end else begin
      axi_read(access_addr, data, resp);
      access_result = data;
      if (resp !== OKAY) fail($sformatf("read of %03h: response %0d", access_addr, resp));
      else if (access_check && data !== access_data)
        fail($sformatf("register %03h reads %08h, expected %08h", access_addr, data, access_data));
    end
    access_request = 1'b0;
  end

  task automatic register_access(input bit write, input bit check, input logic [11:0] addr,
                                 input logic [31:0] data, input logic [3:0] strb, input logic [1:0] resp,
                                 output logic [31:0] result);
    wait (!access_request);
    access_write = write;
    access_check = check;
    access_addr = addr;
    access_data = data;
    access_strb = strb;
    access_resp = resp;
    access_request = 1'b1;
    wait (!access_request);
    result = access_result;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input logic [1:0] expected = OKAY, input logic [3:0] strb = 4'hF);
    logic [31:0] unused;
    register_access(1'b1, 1'b0, addr, data, strb, expected, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    register_access(1'b0, 1'b0, addr, '0, '0, OKAY, data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] unused;
    register_access(1'b0, 1'b1, addr, expected, '0, OKAY, unused);
  endtask

  // resets
  task automatic core_reset(input int cycles);
    realtime phase;
    phase = $realtime - posedge_time;
    rst_n = 1'b0;
    core_assert_time = $realtime;
    abort_in_flight(cycle, cycle + 1);
    west_stop = 1'b1;
    out_frames = 0;
    #0.01;
    if (cal_in_ready !== 1'b0 || lag_in_ready !== 1'b0 || lag_out_valid !== 1'b0 || pix_out_valid !== 1'b0)
      fail("north or east handshake output not low at the assertion of rst_n");
    repeat (cycles) @(posedge clk);
    #(phase);
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic axi_reset(input int acycles);
    aresetn = 1'b0;
    #0.01;
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0
        || s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0)
      fail("AXI handshake output not low at the assertion of aresetn");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (acycles) @(posedge aclk);
    astep();
    aresetn = 1'b1;
    axi_release_acycle = acycle;
  endtask

  // register programming
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit frame_finished(int f);
    case (fr_fate[f])
      CLEAN: return frame_complete(f);
      ABORT: return fr_sent[f] && cycle > fr_abort_by[f] + 2;
      default: return fr_sent[f];
    endcase
  endfunction

  task automatic wait_frame(input int f);
    longint limit;
    limit = cycle + 60_000;
    while (!frame_finished(f)) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("frame %0d did not finish (%0d pixels, %0d lag words)", f, fr_pixels[f], fr_words[f]));
        finish_run();
      end
    end
  endtask

  task automatic wait_beat(input int f, input int beat);
    longint limit;
    limit = cycle + 60_000;
    while (!(west_frame == f && west_beat >= beat) && !fr_sent[f]) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("frame %0d never reached beat %0d", f, beat));
        finish_run();
      end
    end
  endtask

  task automatic wait_sent(input int f);
    longint limit;
    limit = cycle + 60_000;
    while (!fr_sent[f]) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("frame %0d was never sent", f));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    longint limit;
    limit = cycle + 20_000;
    forever begin
      reg_read(A_STATUS, status);
      if (status[0]) break;
      if (cycle > limit) begin
        fail("core never idle");
        break;
      end
    end
  endtask

  task automatic wait_status(input logic [31:0] bits, input int timeout, output bit seen);
    logic [31:0] status;
    longint limit;
    limit = cycle + timeout;
    seen = 1'b0;
    while (cycle < limit) begin
      reg_read(A_STATUS, status);
      if ((status & bits) != 0) begin
        seen = 1'b1;
        break;
      end
    end
  endtask

  task automatic expect_status(input logic [31:0] required, input logic [31:0] allowed = '0);
    logic [31:0] status;
    logic [31:0] events;
    reg_read(A_STATUS, status);
    events = status & STATUS_EVENTS;
    if ((events & required) != required || (events & ~(required | allowed)) != 0)
      fail($sformatf("STATUS %08h, expected events %08h (also allowed %08h)", status, required, allowed));
    if (events != 0) begin
      reg_write(A_STATUS, events);
      reg_read(A_STATUS, status);
      if ((status & events & ~allowed) != 0) fail($sformatf("STATUS %08h after clearing %08h", status, events));
    end
  endtask

  task automatic expect_frame_count();
    wait_cycles(4);
    reg_expect(A_FRAME_COUNT, 32'(out_frames));
  endtask

  task automatic load_case(input int c, input bit check = 1'b0);
    int base;
    base = c * CFG_WORDS;
    for (int i = 0; i < CFG_WORDS; i += 2) begin
      if (cfg_mem[base + i] === 32'hFFFF_FFFF) break;
      if (cfg_mem[base + i] != 32'(A_CTRL)) reg_write(cfg_mem[base + i][11:0], cfg_mem[base + i + 1]);
    end
    if (check) begin
      for (int i = 0; i < CFG_WORDS; i += 2) begin
        if (cfg_mem[base + i] === 32'hFFFF_FFFF) break;
        if (cfg_mem[base + i] != 32'(A_CTRL)) reg_expect(cfg_mem[base + i][11:0], cfg_mem[base + i + 1]);
      end
    end
  endtask

  task automatic enable_case(input int c);
    reg_write(A_CTRL, case_ctrl[c] | 32'h1);
  endtask

  task automatic disable_core();
    reg_write(A_CTRL, 32'h0);
    wait_idle();
  endtask

  // the moment of this abort is unknown, so it is confirmed through STATUS
  task automatic confirm_abort(input int f, input logic [31:0] event_bit, input int timeout);
    bit seen;
    wait_status(event_bit, timeout, seen);
    @(posedge clk);
    if (!seen) begin
      fail($sformatf("frame %0d: status bit %08h never set", f, event_bit));
    end
    mark_abort(f, NEVER, cycle);
    set_abort_by(cycle);
    if (west_frame == f) west_stop = 1'b1;
    stream_skip(f);
  endtask

  task automatic clean_pair(input int c, input int gap);
    int first;
    int second;
    first = new_frame(c, gap);
    fr_not_before[first] = cycle + FILL;
    second = new_frame(c, gap);
    wait_frame(second);
    wait_frame(first);
    expect_status('0);
    expect_frame_count();
  endtask

  // runs
  task automatic run_workload();
    int first;
    int second;
    longint span;
    real rate;
    logic [31:0] status;
    load_case(4);
    enable_case(4);
    first = new_frame(4, 0);
    fr_not_before[first] = cycle + FILL;
    second = new_frame(4, 0);
    wait_beat(first, LINE);
    reg_read(A_STATUS, status);
    if (status[0] !== 1'b0) fail("STATUS.IDLE set while a frame runs");
    wait_frame(second);
    wait_frame(first);
    expect_status('0);
    expect_frame_count();
    wait_idle();

    span = fr_last_out[first] - fr_first_out[first] + 1;
    rate = 80.0 * real'(fr_pixels[first]) / real'(span);
    $display("FIGURE throughput_mpix_s %0.2f", rate);
    if (span != longint'(fr_lines[first] * LINE))
      fail($sformatf("frame of %0d pixels left the east port over %0d cycles", fr_pixels[first], span));
    if (fr_sof[second] - fr_eof[first] != 1540)
      fail($sformatf("second frame started %0d cycles after eof", fr_sof[second] - fr_eof[first]));
    if (fr_first_out[second] - fr_first_out[first] != fr_sof[second] - fr_sof[first])
      fail("frame period at the east port differs from the west port");
    if (fr_last_out[second] - fr_first_out[first] + 1 != fr_sof[second] - fr_sof[first] + span)
      fail("two frames took longer at the east port than at the west port");
  endtask

  task automatic run_gaps();
    int gaps [19] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 199, 0};
    int f;
    int first;
    load_case(1);
    enable_case(1);
    for (int i = 0; i < 18; i++) begin
      f = new_frame(1, gaps[i]);
      if (i == 0) begin
        first = f;
        fr_not_before[f] = cycle + FILL;
      end
    end
    for (int i = first; i <= f; i++) wait_frame(i);
    expect_status('0);
    expect_frame_count();

    f = new_frame(1, 2);
    fr_not_before[f] = cycle + FILL;
    fr_gap2_line[f] = 1;
    fr_gap2[f] = 6;
    first = new_frame(1, 2);
    wait_frame(first);
    wait_frame(f);
    expect_status(LINE_GAP_CHANGED);
    expect_frame_count();
  endtask

  task automatic cal_stall_to(input int target);
    cal_stall_target = target;
    wait (cal_stall_target == 0);
  endtask

  task automatic run_stalls();
    int f;
    load_case(0);
    enable_case(0);

    f = new_frame(0, 0);
    fr_not_before[f] = cycle + FILL;
    wait_beat(f, LINE + program_random(0, 600));
    cal_deficit_peak = 0;
    cal_stall_to(999);
    wait_frame(f);
    if (cal_deficit_peak != 999) fail($sformatf("calibration stall reached %0d, not 999", cal_deficit_peak));
    expect_status('0);

    f = new_frame(0, 0);
    fr_not_before[f] = cycle + FILL;
    wait_beat(f, LINE / 2);
    for (int i = 0; i < 10; i++) begin
      cal_stall_to(cal_deficit + 100 < 999 ? cal_deficit + 100 : 999);
      wait_cycles(program_random(150, 300));
    end
    wait_frame(f);
    expect_status('0);

    f = new_frame(0, 0);
    fr_not_before[f] = cycle + FILL;
    wait_beat(f, 1);
    pattern = P_LIMIT;
    pattern_from = cycle;
    pattern_until = cycle + 4 * LINE;
    wait_frame(f);
    pattern = P_NONE;
    expect_status('0);

    f = new_frame(0, 0);
    fr_not_before[f] = cycle + FILL;
    wait_beat(f, 1);
    pattern = P_RANDOM;
    pattern_from = cycle;
    pattern_until = cycle + 4 * LINE;
    wait_frame(f);
    pattern = P_NONE;
    expect_status('0);
    expect_frame_count();

    f = new_frame(0, 0);
    fr_not_before[f] = cycle + FILL;
    wait_beat(f, LINE + program_random(0, 1000));
    mark_abort(f, cycle, NEVER);
    cal_stall_target = cal_deficit + 1100;
    confirm_abort(f, CAL_UNDERRUN, 3000);
    wait_frame(f);
    cal_stall_target = 0;
    expect_status(CAL_UNDERRUN);
    clean_pair(0, 0);

    f = new_frame(0, 0);
    fr_not_before[f] = cycle + FILL;
    wait_beat(f, LINE + program_random(0, 1000));
    mark_abort(f, cycle, NEVER);
    lagin_stall_from = cycle;
    lagin_stall_until = cycle + 600;
    confirm_abort(f, LAG_UNDERRUN, 3000);
    wait_frame(f);
    wait_cycles(int'(lagin_stall_until - cycle) + 10);
    expect_status(LAG_UNDERRUN);
    clean_pair(0, 0);

    f = new_frame(0, 0);
    fr_not_before[f] = cycle + FILL;
    wait_beat(f, LINE + program_random(0, 1000));
    mark_abort(f, cycle, NEVER);
    lagout_stall_from = cycle;
    lagout_stall_until = cycle + 600;
    confirm_abort(f, DRAIN_OVERRUN, 3000);
    wait_frame(f);
    wait_cycles(int'(lagout_stall_until - cycle) + 10);
    expect_status(DRAIN_OVERRUN);
    clean_pair(0, 0);
  endtask

  // protocol errors on the west port, each at a random place
  task automatic run_protocol();
    int kinds [6] = '{E_SHORT, E_LONG, E_HOLE, E_EARLY, E_MISSING_LINE, E_NO_EOF};
    int f;
    int d;
    int lines;
    int gap;
    logic [31:0] required;
    logic [31:0] allowed;
    load_case(0);
    enable_case(0);
    lines = case_lines[0];
    for (int k = 0; k < 6; k++) begin
      gap = program_random(0, 4);
      f = new_frame(0, gap);
      fr_not_before[f] = cycle + FILL;
      fr_error[f] = kinds[k];
      allowed = '0;
      case (kinds[k])
        E_SHORT: begin
          fr_error_line[f] = program_random(0, lines - 2);
          fr_error_col[f] = program_random(0, LINE - 2);
          required = LINE_ERROR;
        end
        E_LONG: begin
          fr_error_line[f] = program_random(0, lines - 2);
          required = LINE_ERROR;
        end
        E_HOLE: begin
          fr_error_line[f] = program_random(0, lines - 1);
          fr_error_col[f] = program_random(1, LINE - 1);
          required = LINE_ERROR;
        end
        E_EARLY: begin
          fr_error_line[f] = program_random(1, lines - 1);
          d = new_drop_frame(0, gap, 1'b0);
          required = FRAME_ERROR;
          allowed = FRAME_DROPPED;
        end
        default: required = FRAME_ERROR;
      endcase
      wait_sent(f);
      if (kinds[k] == E_EARLY) wait_sent(d);
      wait_frame(f);
      @(posedge clk);
      stream_skip(f);
      expect_status(required, allowed);
      clean_pair(0, gap);
    end
  endtask

  // resets, ENABLE and misplaced north sof marks, each at a random place
  task automatic run_aborts();
    int f;
    int lines;
    int gap;
    lines = case_lines[0];
    load_case(0);
    enable_case(0);
    for (int k = 0; k < 5; k++) begin
      gap = program_random(0, 4);
      f = new_frame(0, gap);
      fr_not_before[f] = cycle + FILL;
      case (k)
        0: begin
          wait_beat(f, program_random(0, lines * LINE - 1));
          #(program_random(1, 11));
          core_reset(program_random(4, 8));
          @(posedge clk);
          stream_restart(frame_count);
          wait_frame(f);
          reg_expect(A_STATUS, IDLE);
          reg_expect(A_FRAME_COUNT, 0);
        end
        1: begin
          wait_beat(f, program_random(0, lines * LINE - 1));
          mark_abort(f, cycle, NEVER);
          abort_in_flight(cycle, NEVER);
          reg_write(A_CTRL, 32'h0);
          @(posedge clk);
          set_abort_by(last_write_cycle + 8);
          wait_cycles(16);
          west_stop = 1'b1;
          stream_skip(f);
          wait_frame(f);
          expect_status('0);
          enable_case(0);
        end
        2: begin
          wait_beat(f, program_random(0, lines * LINE - 1));
          #(program_random(1, 11));
          abort_in_flight(cycle, cycle + 4);
          axi_reset(program_random(4, 6));
          @(posedge clk);
          west_stop = 1'b1;
          stream_skip(f);
          wait_frame(f);
          reg_expect(A_CTRL, 0);
          expect_status('0);
          load_case(0);
          enable_case(0);
        end
        3: begin
          fr_cal_bad[f] = program_random(1100, 4500);
          confirm_abort(f, CAL_ALIGN, 20_000);
          wait_frame(f);
          expect_status(CAL_ALIGN);
        end
        default: begin
          fr_lag_bad[f] = program_random(1100, 1900);
          confirm_abort(f, LAG_ALIGN, 20_000);
          wait_frame(f);
          expect_status(LAG_ALIGN);
        end
      endcase
      clean_pair(0, gap);
    end
  endtask

  task automatic run_frame_gap();
    int f [7];
    load_case(3);
    enable_case(3);
    f[0] = new_frame(3, 0);
    fr_not_before[f[0]] = cycle + FILL;
    f[1] = new_frame(3, 0);
    f[2] = new_frame(3, 5);
    f[3] = new_frame(3, 5);
    f[4] = new_drop_frame(3, 5, 1'b1);
    fr_extra_gap[f[4]] = -1;
    for (int i = 0; i < 3; i++) wait_frame(f[i]);
    expect_frame_count();
    expect_status('0);
    wait_sent(f[4]);
    wait_frame(f[3]);
    if (fr_fate[f[3]] != ABORT) fail("frame before the gap error was not abandoned");
    if (fr_sof[f[4]] - fr_eof[f[3]] != 5 + 1539)
      fail($sformatf("gap error frame came %0d cycles after eof", fr_sof[f[4]] - fr_eof[f[3]]));
    stream_skip(f[4]);
    expect_status(GAP_ERROR, FRAME_DROPPED);
    expect_frame_count();
    f[5] = new_frame(3, 0);
    fr_not_before[f[5]] = cycle + FILL;
    f[6] = new_frame(3, 0);
    wait_frame(f[6]);
    wait_frame(f[5]);
    expect_status('0);
    expect_frame_count();
  endtask

  task automatic write_case_expect(input int c, input logic [1:0] expected);
    int base;
    base = c * CFG_WORDS;
    for (int i = 0; i < CFG_WORDS; i += 2) begin
      if (cfg_mem[base + i] === 32'hFFFF_FFFF) break;
      if (cfg_mem[base + i] != 32'(A_CTRL)) reg_write(cfg_mem[base + i][11:0], cfg_mem[base + i + 1], expected);
    end
  endtask

  task automatic run_weights();
    int a1;
    int d;
    int b1;
    int b2;
    int f;
    load_case(0);
    enable_case(0);
    a1 = new_frame(0, 0);
    fr_not_before[a1] = cycle + FILL;

    // every protected write is refused while the frame runs
    wait_beat(a1, LINE + program_random(0, 2000));
    reg_write(A_CTRL, case_ctrl[0] | 32'h1);
    write_case_expect(1, SLVERR);
    load_case_check_only(0);

    // set B is written while the source keeps sending, and the sof that meets it is dropped
    // with the words of another case, which must not reach the frame after it
    d = new_drop_frame(0, 0, 1'b1);
    fr_extra_gap[d] = program_random(100, 450);
    b1 = new_frame(1, 0);
    fr_not_before[b1] = NEVER;
    b2 = new_frame(1, 0);
    wait_frame(a1);
    reg_write(A_CTRL, 32'h0);
    wait_idle();
    load_case(1, 1'b1);
    wait_sent(d);
    enable_case(1);
    @(posedge clk);
    fr_not_before[b1] = cycle + FILL;
    wait_frame(b1);
    expect_status('0);
    expect_frame_count();

    // ENABLE cleared in mid-frame, then a write while the core is still busy
    wait_beat(b2, program_random(LINE, 3 * LINE));
    mark_abort(b2, cycle, NEVER);
    reg_write(A_CTRL, 32'h0);
    @(posedge clk);
    set_abort_by(last_write_cycle + 8);
    reg_write(A_LAG_ALPHA, 32'h1234, SLVERR);
    wait_cycles(16);
    west_stop = 1'b1;
    stream_skip(b2);
    wait_frame(b2);
    wait_idle();
    reg_expect(A_LAG_ALPHA, cfg_value(1, A_LAG_ALPHA));
    load_case(0, 1'b1);
    enable_case(0);
    clean_pair(0, 0);

    // aresetn in mid-frame, no pixel after it
    f = new_frame(0, 0);
    fr_not_before[f] = cycle + FILL;
    wait_beat(f, program_random(LINE, 3 * LINE));
    #(program_random(1, 11));
    abort_in_flight(cycle, cycle + 4);
    axi_reset(4);
    @(posedge clk);
    west_stop = 1'b1;
    stream_skip(f);
    wait_frame(f);
    reg_expect(A_CTRL, 0);
    reg_expect(A_LAG_ALPHA, 32'h1000);
    reg_expect(A_CHANNEL, 0);
    expect_status('0);
    load_case(1, 1'b1);
    enable_case(1);
    clean_pair(1, 0);
  endtask

  function automatic logic [31:0] cfg_value(int c, logic [11:0] addr);
    for (int i = 0; i < CFG_WORDS; i += 2) begin
      if (cfg_mem[c * CFG_WORDS + i] === 32'hFFFF_FFFF) break;
      if (cfg_mem[c * CFG_WORDS + i] == 32'(addr)) return cfg_mem[c * CFG_WORDS + i + 1];
    end
    return '0;
  endfunction

  task automatic load_case_check_only(input int c);
    int base;
    base = c * CFG_WORDS;
    for (int i = 0; i < CFG_WORDS; i += 2) begin
      if (cfg_mem[base + i] === 32'hFFFF_FFFF) break;
      if (cfg_mem[base + i] != 32'(A_CTRL)) reg_expect(cfg_mem[base + i][11:0], cfg_mem[base + i + 1]);
    end
  endtask

  task automatic drop_at(input int parity, input bit expect_dropped, input bit clear = 1'b1);
    int d;
    logic [31:0] status;
    d = new_drop_frame(0, 0, 1'b0);
    fr_send_lines[d] = 1;
    fr_not_before[d] = cycle + 20 + ((cycle + 20 + parity) % 2);
    wait_sent(d);
    wait_cycles(4);
    reg_read(A_STATUS, status);
    if (status[17] !== expect_dropped)
      fail($sformatf("FRAME_DROPPED is %b after a sof in a cycle of parity %0d", status[17], parity));
    if (status[17] && clear) begin
      reg_write(A_STATUS, FRAME_DROPPED);
      reg_read(A_STATUS, status);
      if (status[17]) fail("FRAME_DROPPED not cleared");
    end
  endtask

  task automatic run_events();
    int d;
    int f [2];
    longint sof_at;
    longint offsets [20];
    bit kept [20];
    logic [31:0] status;
    logic [31:0] count;

    // dropped frames while the north streams hold nothing, at both clk phases of aclk
    reg_write(A_CTRL, 32'h1);
    drop_at(0, 1'b1);
    drop_at(1, 1'b1);
    reg_write(A_CTRL, 32'h0);
    drop_at(0, 1'b0);
    reg_write(A_CTRL, 32'h1);

    // a clear that meets a new event keeps it
    drop_at(1, 1'b1, 1'b0);
    for (int i = 0; i < 20; i++) begin
      d = new_drop_frame(0, 0, 1'b0);
      fr_send_lines[d] = 1;
      sof_at = cycle + 60 + (i % 2);
      fr_not_before[d] = sof_at;
      wait_cycles(int'(sof_at - 14 + 2 * (i / 2) - cycle));
      reg_write(A_STATUS, FRAME_DROPPED);
      wait_sent(d);
      wait_cycles(4);
      reg_read(A_STATUS, status);
      offsets[i] = fr_sof[d] - last_write_cycle;
      kept[i] = status[17];
      if (offsets[i] >= 8 && !kept[i])
        fail($sformatf("FRAME_DROPPED lost, sof %0d cycles after the clear", offsets[i]));
      if (offsets[i] <= -8 && kept[i])
        fail($sformatf("FRAME_DROPPED not cleared, sof %0d cycles before the clear", -offsets[i]));
      if (!kept[i]) drop_at(i % 2, 1'b1, 1'b0);
    end
    for (int i = 0; i < 20; i++)
      for (int j = 0; j < 20; j++)
        if (offsets[i] < offsets[j] && kept[i] && !kept[j])
          fail($sformatf("FRAME_DROPPED kept at offset %0d but lost at %0d", offsets[i], offsets[j]));
    reg_write(A_STATUS, FRAME_DROPPED);

    // frame counter read back to back as frames end at both phases
    reg_write(A_CTRL, 32'h0);
    wait_idle();
    load_case(0);
    enable_case(0);
    f[0] = new_frame(0, 0);
    fr_not_before[f[0]] = cycle + FILL;
    f[1] = new_frame(0, 0);
    for (int i = 0; i < 2; i++) begin
      logic [31:0] count_before;
      logic [31:0] last;
      wait_beat(f[i], fr_lines[f[i]] * LINE - 1);
      reg_read(A_FRAME_COUNT, count_before);
      last = count_before;
      while (!frame_complete(f[i]) || fr_last_out[f[i]] + 30 > cycle) begin
        reg_read(A_FRAME_COUNT, count);
        if (count != last && count != last + 1)
          fail($sformatf("FRAME_COUNT jumped from %0d to %0d", last, count));
        last = count;
      end
      if (last != count_before + 1) fail($sformatf("FRAME_COUNT went from %0d to %0d over one frame", count_before, last));
    end
    if (((fr_last_out[f[0]] ^ fr_last_out[f[1]]) & 1) == 0)
      fail("both frames ended on the same clk phase");
    expect_status('0);
    expect_frame_count();
  endtask

  task automatic run_defects();
    int cases [3] = '{6, 2, 5};
    int f;
    for (int i = 0; i < 3; i++) begin
      if (i > 0) disable_core();
      load_case(cases[i]);
      enable_case(cases[i]);
      f = new_frame(cases[i], program_random(0, 3));
      fr_not_before[f] = cycle + FILL;
      wait_frame(f);
      expect_status('0);
    end
    expect_frame_count();
  endtask

  task automatic run_axi();
    logic [11:0] rw_addr [13 + 4 * CHANNELS];
    logic [31:0] rw_mask [13 + 4 * CHANNELS];
    logic [31:0] rw_value [13 + 4 * CHANNELS];
    localparam logic [11:0] BEYOND = 12'h100 + 12'(16 * CHANNELS);
    logic [11:0] unmapped [14] = '{12'h02C, 12'h038, 12'h03C, 12'h040, 12'h0FC, BEYOND, BEYOND + 12'h4,
                                   BEYOND + 12'h8, BEYOND + 12'hC, BEYOND + 12'h10, 12'h200, 12'h404,
                                   12'h814, 12'hFFC};
    int n;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] seen_data;
    logic [1:0]  resp;
    logic [1:0]  seen_resp;

    // reset values
    reg_expect(A_ID, 32'h4950_5001);
    reg_expect(A_CTRL, 0);
    reg_expect(A_STATUS, IDLE);
    reg_expect(A_FRAME_COUNT, 0);
    reg_expect(A_PARAM, CHANNELS);
    reg_expect(A_FRAME_LINES, 3072);
    reg_expect(A_LAG_ALPHA, 32'h1000);
    reg_expect(A_NORM, 32'h0808);
    reg_expect(A_RQ, 8);
    reg_expect(A_RESCALE_N, 0);
    reg_expect(A_RESCALE_L, 0);
    reg_expect(A_B2N, 0);
    reg_expect(A_B2L, 0);
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < 4; r++) reg_expect(A_CHANNEL + 12'(16 * c + 4 * r), 0);

    // every writable register
    n = 0;
    rw_addr[n] = A_CTRL;        rw_mask[n] = 32'h2;          n++;
    rw_addr[n] = A_FRAME_LINES; rw_mask[n] = 32'hFFF;        n++;
    rw_addr[n] = A_LAG_ALPHA;   rw_mask[n] = 32'hFFFF;       n++;
    rw_addr[n] = A_NORM;        rw_mask[n] = 32'h0F0F;       n++;
    rw_addr[n] = A_RQ;          rw_mask[n] = 32'h1F;         n++;
    rw_addr[n] = A_RESCALE_N;   rw_mask[n] = 32'hFFFF;       n++;
    rw_addr[n] = A_RESCALE_L;   rw_mask[n] = 32'hFFFF;       n++;
    rw_addr[n] = A_B2N;         rw_mask[n] = 32'hFFFF_FFFF;  n++;
    rw_addr[n] = A_B2L;         rw_mask[n] = 32'hFFFF_FFFF;  n++;
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < 4; r++) begin
        rw_addr[n] = A_CHANNEL + 12'(16 * c + 4 * r);
        rw_mask[n] = 32'hFFFF_FFFF;
        n++;
      end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < n; i++) begin
        value = 32'(program_random(0, 32'h7FFF_FFFF)) ^ (32'(program_random(0, 1)) << 31);
        if (pass == 1) value = ~value;
        if (rw_addr[i] == A_FRAME_LINES) value = 32'(program_random(2, 4095)) | (value & 32'hFFFF_F000);
        if (rw_addr[i] == A_CTRL) value = value & ~32'h1;
        reg_write(rw_addr[i], value);
        rw_value[i] = value & rw_mask[i];
      end
      for (int i = 0; i < n; i++) reg_expect(rw_addr[i], rw_value[i]);
    end

    // read-only and unmapped addresses
    reg_write(A_ID, 32'h0, SLVERR);
    reg_write(A_FRAME_COUNT, 32'h5, SLVERR);
    reg_write(A_PARAM, 32'h7, SLVERR);
    reg_expect(A_ID, 32'h4950_5001);
    reg_expect(A_FRAME_COUNT, 0);
    reg_expect(A_PARAM, CHANNELS);
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      if (resp !== SLVERR || data !== 0)
        fail($sformatf("read of unmapped %03h: response %0d data %08h", unmapped[i], resp, data));
      reg_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end
    for (int i = 0; i < n; i++) reg_expect(rw_addr[i], rw_value[i]);

    // FRAME_LINES limits
    reg_write(A_FRAME_LINES, 0, SLVERR);
    reg_write(A_FRAME_LINES, 1, SLVERR);
    reg_expect(A_FRAME_LINES, rw_value[1]);
    reg_write(A_FRAME_LINES, 2);
    reg_expect(A_FRAME_LINES, 2);
    reg_write(A_FRAME_LINES, 4095);
    reg_expect(A_FRAME_LINES, 4095);

    // byte strobes
    reg_write(A_B2N, 32'h1122_3344);
    reg_write(A_B2N, 32'hAABB_CCDD, OKAY, 4'b0001);
    reg_expect(A_B2N, 32'h1122_33DD);
    reg_write(A_B2N, 32'hAABB_CCEE, OKAY, 4'b0010);
    reg_expect(A_B2N, 32'h1122_CCDD);
    reg_write(A_B2N, 32'hAABB_CCEE, OKAY, 4'b0100);
    reg_expect(A_B2N, 32'h11BB_CCDD);
    reg_write(A_B2N, 32'h5566_7788, OKAY, 4'b1000);
    reg_expect(A_B2N, 32'h55BB_CCDD);
    reg_write(A_B2N, 32'h0102_0304, OKAY, 4'b0101);
    reg_expect(A_B2N, 32'h55_02_CC_04);
    reg_write(A_B2N, 32'hFFFF_FFFF, OKAY, 4'b0000);
    reg_expect(A_B2N, 32'h55_02_CC_04);
    reg_write(A_NORM, 32'hFFFF_FFFF, OKAY, 4'b0010);
    reg_expect(A_NORM, 32'h0F00 | (rw_value[3] & 32'hF));

    // a read and a write pending together: the read is served first
    for (int i = 0; i < 4; i++) begin
      logic [11:0] addr;
      logic [31:0] old_value;
      addr = i < 2 ? A_B2L : A_CHANNEL + 12'(4 * i);
      reg_read(addr, old_value);
      value = old_value ^ 32'h0F0F_1234;
      write_and_read(addr, value, i, resp, seen_data, seen_resp);
      if (resp !== OKAY || seen_resp !== OKAY) fail("write and read together: error response");
      if (seen_data !== old_value)
        fail($sformatf("read meeting a write of %03h returned %08h, expected the old %08h", addr, seen_data, old_value));
      reg_expect(addr, value);
    end

    // address and data in different cycles, slow responses
    for (int i = 0; i < 6; i++) begin
      int aw_delay;
      int w_delay;
      aw_delay = i < 3 ? i + 1 : 0;
      w_delay = i < 3 ? 0 : i - 2;
      value = 32'(program_random(0, 32'h7FFF_FFFF));
      axi_write(A_RESCALE_L, value, 4'hF, resp, aw_delay, w_delay, i % 3);
      if (resp !== OKAY) fail($sformatf("write with AW delay %0d and W delay %0d: response %0d", aw_delay, w_delay, resp));
      axi_read(A_RESCALE_L, data, resp, i % 2, i);
      if (resp !== OKAY || data !== (value & 32'hFFFF))
        fail($sformatf("RESCALE_L reads %08h after a split write of %08h", data, value));
    end

    // protected registers refuse writes while enabled
    reg_write(A_CTRL, 32'h1);
    reg_expect(A_CTRL, 32'h1);
    reg_write(A_RQ, 32'h3, SLVERR);
    reg_write(A_CHANNEL, 32'h3, SLVERR);
    reg_expect(A_RQ, rw_value[4]);
    reg_write(A_CTRL, 32'h3);
    reg_expect(A_CTRL, 32'h3);
    reg_write(A_CTRL, 32'h0);
    wait_idle();
    reg_write(A_RQ, 32'h3);
    reg_expect(A_RQ, 32'h3);

    // STATUS write of ones keeps IDLE
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, IDLE);
    reg_write(A_CTRL, 32'hFFFF_FFFC);
    reg_expect(A_CTRL, 0);

    // test_mode opens every gate of the register file, so each gated word
    // takes the captured write data on every aclk edge without a request.
    // CTRL and RQ are plain registers and keep their values.
    for (int i = 0; i < n; i++) reg_read(rw_addr[i], rw_value[i]);
    for (int pass = 0; pass < 2; pass++) begin
      logic [3:0] strobe;
      logic [31:0] strobe_mask;
      value = pass == 0 ? 32'h5AC3_96E1 : 32'h3C69_1EA5;
      strobe = pass == 0 ? 4'hF : 4'b0110;
      strobe_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      astep();
      s_axi_wdata = value;
      s_axi_wstrb = strobe;
      astep();
      test_mode = 1'b1;
      repeat (3) astep();
      test_mode = 1'b0;
      astep();
      s_axi_wdata = ~value;
      s_axi_wstrb = 4'hF;
      repeat (3) astep();
      for (int i = 0; i < n; i++)
        if (rw_addr[i] != A_CTRL && rw_addr[i] != A_RQ)
          rw_value[i] = ((value & strobe_mask) | (rw_value[i] & ~strobe_mask)) & rw_mask[i];
      for (int i = 0; i < n; i++) reg_expect(rw_addr[i], rw_value[i]);
    end
  endtask

  // Tasks that run two things at once hand one of them to this process.
  // The simulator's split of large generated functions loses the join
  // state of a fork, so the bench uses no fork.
  int          bg_job = 0;
  int          bg_k;
  logic [11:0] bg_addr;
  logic [31:0] bg_data;
  logic [1:0]  bg_resp;
  bit          bg_reading;

  initial forever begin
    wait (bg_job != 0);
    case (bg_job)
      1: axi_read(bg_addr, bg_data, bg_resp, 0, 3 - bg_k);
      2: begin
        while (bg_reading) begin
          axi_read(A_STATUS, bg_data, bg_resp);
          if (bg_resp !== OKAY) fail("STATUS read in rst_n traffic not OKAY");
        end
      end
      3: begin
        wait_cycles(16);
        west_stop = 1'b1;
        stream_skip(bg_k);
      end
      4: axi_reset(4);
      5: begin
        repeat (bg_k) astep();
        #1;
        axi_reset(4);
      end
      default: begin
        repeat (bg_k) astep();
        #(program_random(1, 20));
        core_reset(4);
      end
    endcase
    bg_job = 0;
  end

  task automatic write_and_read(input logic [11:0] addr, input logic [31:0] value, input int i,
                                output logic [1:0] resp, output logic [31:0] seen_data, output logic [1:0] seen_resp);
    bg_addr = addr;
    bg_k = i;
    bg_job = 1;
    axi_write(addr, value, 4'hF, resp, 0, 0, i);
    wait (bg_job == 0);
    seen_data = bg_data;
    seen_resp = bg_resp;
  endtask

  task automatic core_reset_during_reads(output int next);
    bg_reading = 1'b1;
    bg_job = 2;
    #(program_random(1, 11));
    core_reset(program_random(4, 8));
    next = new_frame(0, 1);
    fr_not_before[next] = cycle + FILL;
    stream_restart(next);
    wait_cycles(40);
    bg_reading = 1'b0;
    wait (bg_job == 0);
  endtask

  task automatic axi_reset_during_frame(input int f);
    logic [31:0] data;
    logic [1:0]  resp;
    bg_k = f;
    bg_job = 3;
    axi_reset(program_random(4, 6));
    axi_read(A_CTRL, data, resp);
    if (resp !== OKAY || data !== 0) fail($sformatf("CTRL read after aresetn: %08h response %0d", data, resp));
    wait (bg_job == 0);
  endtask

  task automatic both_resets();
    bg_job = 4;
    core_reset(4);
    wait (bg_job == 0);
  endtask

  task automatic axi_reset_in_write(input int k);
    logic [1:0] seen_resp;
    bg_k = k;
    bg_job = 5;
    axi_write(A_LAG_ALPHA, 32'h2222, 4'hF, seen_resp, 0, k % 2, 2);
    wait (bg_job == 0);
  endtask

  task automatic axi_reset_in_read(input int k);
    logic [31:0] seen_data;
    logic [1:0] seen_resp;
    bg_k = k;
    bg_job = 5;
    axi_read(A_NORM, seen_data, seen_resp, 0, 2);
    wait (bg_job == 0);
  endtask

  task automatic core_reset_in_write(input int k);
    logic [1:0] seen_resp;
    bg_k = k;
    bg_job = 6;
    axi_write(A_RQ, 32'(k + 1), 4'hF, seen_resp, 0, k % 2, 2);
    if (seen_resp !== OKAY) fail($sformatf("write met by rst_n in its cycle %0d: response %0d", k, seen_resp));
    wait (bg_job == 0);
  endtask

  task automatic run_resets();
    int f;
    int next;
    load_case(0);
    enable_case(0);

    // rst_n alone in mid-traffic, with a register read and a north word at its end
    f = new_frame(0, 0);
    fr_not_before[f] = cycle + FILL;
    wait_beat(f, program_random(LINE, 3 * LINE));
    core_reset_during_reads(next);
    reg_expect(A_STATUS, IDLE);
    reg_expect(A_FRAME_COUNT, 0);
    wait_frame(f);
    f = new_frame(0, 1);
    wait_frame(f);
    wait_frame(next);
    expect_status('0);
    expect_frame_count();

    // aresetn alone in mid-traffic, with an access in its first cycle after release
    f = new_frame(0, 0);
    fr_not_before[f] = cycle + FILL;
    wait_beat(f, program_random(LINE, 3 * LINE));
    astep();
    abort_in_flight(cycle, cycle + 4);
    axi_reset_during_frame(f);
    wait_frame(f);
    reg_expect(A_FRAME_COUNT, 32'(out_frames));
    expect_status('0);

    // minimum lengths, alone and together
    @(posedge clk);
    #3;
    core_reset(4);
    stream_restart(frame_count);
    reg_expect(A_STATUS, IDLE);
    astep();
    axi_reset(4);
    reg_expect(A_FRAME_LINES, 3072);
    astep();
    #1;
    both_resets();
    stream_restart(frame_count);
    reg_expect(A_STATUS, IDLE);
    reg_expect(A_LAG_ALPHA, 32'h1000);

    // aresetn in each cycle of a write and of a read
    for (int k = 0; k < 7; k++) begin
      axi_reset_in_write(k);
      reg_expect(A_LAG_ALPHA, 32'h1000);
    end
    for (int k = 0; k < 6; k++) begin
      axi_reset_in_read(k);
      reg_expect(A_NORM, 32'h0808);
    end

    // rst_n in each cycle of a write, which completes untouched
    for (int k = 0; k < 7; k++) begin
      core_reset_in_write(k);
      reg_expect(A_RQ, 32'(k + 1));
    end
    stream_restart(frame_count);

    // rst_n in the cycle of a cal_in, a lag_in and a lag_out transfer, the last one early in the cycle
    load_case(0);
    enable_case(0);
    for (int k = 0; k < 4; k++) begin
      bit transfer;
      f = new_frame(0, 0);
      fr_not_before[f] = cycle + FILL;
      wait_beat(f, LINE + program_random(0, 2000));
      transfer = 1'b0;
      while (!transfer) begin
        @(negedge clk);
        #1;
        case (k)
          0: transfer = cal_offer && cal_ready_seen;
          1: transfer = lag_offer && lag_ready_seen;
          default: transfer = lag_out_valid === 1'b1 && lag_out_ready;
        endcase
      end
      if (k == 3) begin
        @(posedge clk);
        #2;
      end
      core_reset(4);
      stream_restart(frame_count);
      wait_frame(f);
      reg_expect(A_STATUS, IDLE);
    end
    clean_pair(0, 0);

    // test_mode holds the synchronized resets inactive
    test_mode = 1'b1;
    wait_cycles(2);
    #3;
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(10);
    test_mode = 1'b0;
    wait_cycles(4);
    reg_expect(A_FRAME_COUNT, 32'(out_frames));
    reg_expect(A_STATUS, IDLE);
  endtask

  // each run is a process of its own, which keeps the generated code small
  int selected = 0;
  bit run_done = 1'b0;

  initial begin wait (selected == 1); run_workload(); run_done = 1'b1; end
  initial begin wait (selected == 2); run_gaps(); run_done = 1'b1; end
  initial begin wait (selected == 3); run_stalls(); run_done = 1'b1; end
  initial begin wait (selected == 4); run_protocol(); run_done = 1'b1; end
  initial begin wait (selected == 5); run_aborts(); run_done = 1'b1; end
  initial begin wait (selected == 6); run_frame_gap(); run_done = 1'b1; end
  initial begin wait (selected == 7); run_weights(); run_done = 1'b1; end
  initial begin wait (selected == 8); run_events(); run_done = 1'b1; end
  initial begin wait (selected == 9); run_defects(); run_done = 1'b1; end
  initial begin wait (selected == 10); run_axi(); run_done = 1'b1; end
  initial begin wait (selected == 11); run_resets(); run_done = 1'b1; end

  initial begin
    string test;
    int seed;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    cycle_seed = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    program_seed = 32'h7F4A_7C15 ^ (32'(seed) * 32'h0003_0007);
    init_frames();
    load_cases();

    #1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    core_assert_time = $realtime;
    bench_live = 1'b1;
    repeat (6) @(posedge clk);
    astep();
    rst_n = 1'b1;
    aresetn = 1'b1;
    core_release_cycle = cycle;
    axi_release_acycle = acycle;
    wait_cycles(6);

    case (test)
      "workload": selected = 1;
      "gaps": selected = 2;
      "stalls": selected = 3;
      "protocol": selected = 4;
      "aborts": selected = 5;
      "frame_gap": selected = 6;
      "weights": selected = 7;
      "events": selected = 8;
      "defects": selected = 9;
      "axi": selected = 10;
      "resets": selected = 11;
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
    wait (run_done);

    wait_cycles(100);
    for (int f = 0; f < frame_count; f++) begin
      if (fr_fate[f] == CLEAN && fr_sof[f] >= 0 && !frame_complete(f))
        fail($sformatf("frame %0d ended with %0d pixels and %0d lag words", f, fr_pixels[f], fr_words[f]));
      if (fr_fate[f] == CLEAN && fr_sof[f] < 0) fail($sformatf("frame %0d was never sent", f));
    end
    $display("run %s: %0d frames, %0d cycles", test, frame_count, cycle);
    finish_run();
  end

endmodule
