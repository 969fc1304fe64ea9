`timescale 1ns / 1ps

module repair_tb;

  localparam int LINE = 1536;
  localparam int WORDS = LINE / 2;
  localparam int FRAMES = 16;
  localparam int FILL = 1600;
  localparam int MIN_GAP = 1540;
  localparam int SOF_EVENTS = 64;

  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_FRAME_COUNT = 12'h00C;
  localparam logic [11:0] A_FRAME_LINES = 12'h014;
  localparam logic [11:0] A_LAG_ALPHA = 12'h018;

  localparam logic [31:0] ENABLE_BYPASS = 32'h3;
  localparam logic [31:0] BYPASS = 32'h2;
  localparam logic [31:0] LINE_ERROR = 32'h1 << 11;
  localparam logic [31:0] FRAME_ERROR = 32'h1 << 12;
  localparam logic [31:0] FRAME_DROPPED = 32'h1 << 17;
  localparam logic [31:0] STATUS_EVENTS = 32'h7FF00;

  localparam logic [1:0] OKAY = 2'b00;

  localparam int F_NONE = 0;
  localparam int F_SHORT = 1;
  localparam int F_HOLE = 2;
  localparam int F_NO_SOL = 3;
  localparam int F_SOF = 4;
  localparam int F_RESTART = 5;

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
  logic        lag_out_ready = 1'b1;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // clk at 10 ns, aclk at half its rate on the same edges
  longint cycle = 0;

  initial forever begin
    #5;
    cycle = cycle + 1;
    clk = 1'b1;
    aclk = !aclk;
    #5;
    clk = 1'b0;
  end

  // case result
  string  case_name = "";
  string  run_name = "";
  string  failures [$];
  string  stage = "start";
  bit     finished = 1'b0;
  longint deadline = 400_000;

  function automatic void require(string reason);
    if (reason != "") failures.push_back(reason);
  endfunction

  function automatic void note(string text);
    $display("note: %s", text);
  endfunction

  task automatic finish_case();
    if (finished) return;
    finished = 1'b1;
    foreach (failures[i]) $display("check: %s", failures[i]);
    if (failures.size() == 0) begin
      $display("REPAIR PASS %s", run_name);
    end else begin
      $display("REPAIR FAIL %s: %s", run_name, failures[0]);
      $error("%0d failed checks in run %s", failures.size(), run_name);
    end
    $finish;
  endtask

  task automatic abandon(string reason);
    failures.push_front(reason);
    finish_case();
  endtask

  always @(posedge clk) begin
    if (!finished && cycle > deadline) abandon($sformatf("watchdog at cycle %0d while %s", cycle, stage));
  end

  // the east pixel carries the pixel frame, the calibration frame and the
  // distance between the pixel and calibration indices
  function automatic logic [15:0] raw_pixel(int frame, int index);
    return 16'h841F | 16'((frame & 15) << 11) | 16'((index & 31) << 5);
  endfunction

  function automatic logic [14:0] offset(int frame, int index);
    return 15'(((index & 31) << 5) | (frame & 15));
  endfunction

  function automatic logic [31:0] cal_word(int frame, int index);
    return {1'b0, offset(frame, index), 16'h4000};
  endfunction

  function automatic logic [15:0] east_pixel(int pixel_frame, int cal_frame, int index);
    return raw_pixel(pixel_frame, index) - 16'(offset(cal_frame, index));
  endfunction

  function automatic logic [31:0] lag_word(int frame, int index);
    return {8'(frame), 8'hA5, 16'(index)};
  endfunction

  function automatic string decode(logic [15:0] value);
    if (value[15] !== 1'b1 || value[4] !== 1'b1) return "not a pixel of this bench";
    return $sformatf("pixel frame %0d, calibration frame %0d, index offset %0d",
                     value[14:11], 31 - int'(value[4:0]), int'(value[10:5]) - 32);
  endfunction

  // frame table
  int     lines [FRAMES];
  int     gap [FRAMES];
  longint sof_at [FRAMES];
  int     fault [FRAMES];
  int     fault_row [FRAMES];
  int     fault_col [FRAMES];
  int     cal_source [FRAMES];
  int     lag_source [FRAMES];
  int     alt_source [FRAMES];

  function automatic void define_frame(int n, int frame_lines, int line_gap);
    lines[n] = frame_lines;
    gap[n] = line_gap;
  endfunction

  function automatic longint frame_end(int n);
    return sof_at[n] + lines[n] * LINE + (lines[n] - 1) * gap[n] - 1;
  endfunction

  function automatic longint next_sof(int n, int extra);
    return frame_end(n) + gap[n] + MIN_GAP + extra;
  endfunction

  task automatic at_cycle(longint target);
    if (cycle > target) abandon($sformatf("schedule passed cycle %0d at cycle %0d while %s", target, cycle, stage));
    while (!(cycle == target && clk === 1'b0)) @(negedge clk);
  endtask

  // west pixel source, driven at the falling edge of clk
  task automatic west_idle();
    pix_in_valid = 1'b0;
    pix_in_data = '0;
    pix_in_sof = 1'b0;
    pix_in_eof = 1'b0;
    pix_in_sol = 1'b0;
    pix_in_eol = 1'b0;
  endtask

  task automatic send_frame(int n);
    bit hit;
    at_cycle(sof_at[n]);
    for (int y = 0; y < lines[n]; y++) begin
      for (int x = 0; x < LINE; x++) begin
        hit = fault[n] != F_NONE && y == fault_row[n] && x == fault_col[n];
        pix_in_valid = 1'b1;
        pix_in_data = raw_pixel(n, y * LINE + x);
        pix_in_sof = x == 0 && y == 0;
        pix_in_sol = x == 0;
        pix_in_eol = x == LINE - 1;
        pix_in_eof = x == LINE - 1 && y == lines[n] - 1;
        if (hit) begin
          case (fault[n])
            F_SHORT: pix_in_eol = 1'b1;
            F_HOLE: west_idle();
            F_NO_SOL: pix_in_sol = 1'b0;
            F_SOF: begin
              pix_in_sof = 1'b1;
              pix_in_sol = 1'b0;
            end
            F_RESTART: pix_in_sof = 1'b1;
            default: ;
          endcase
        end
        @(negedge clk);
        if (hit && fault[n] != F_NO_SOL) begin
          west_idle();
          return;
        end
      end
      west_idle();
      if (y < lines[n] - 1) repeat (gap[n]) @(negedge clk);
    end
  endtask

  task automatic send_frames(int first, int last);
    for (int n = first; n <= last; n++) begin
      automatic int frame = n;
      fork send_frame(frame); join_none
    end
  endtask

  // north controllers, every listed frame's words in order at full rate
  int     stream_order [FRAMES];
  int     stream_total = 0;
  longint stream_from [FRAMES];
  longint cal_armed_edge [FRAMES];
  longint lag_armed_edge [FRAMES];
  longint cal_first_edge [FRAMES];
  longint lag_first_edge [FRAMES];

  function automatic void stream(int n, longint from);
    stream_order[stream_total] = n;
    stream_total++;
    stream_from[n] = from;
  endfunction

  int     cal_slot = 0;
  int     cal_index = 0;
  bit     cal_offer = 1'b0;
  bit     cal_ready_seen = 1'b0;

  always @(negedge clk) begin
    int n;
    if (cal_offer && cal_ready_seen) begin
      n = stream_order[cal_slot];
      if (cal_index == 0) cal_first_edge[n] = cycle;
      if (cal_index == 1023) cal_armed_edge[n] = cycle;
      cal_index++;
      if (cal_index == lines[n] * LINE) begin
        cal_slot++;
        cal_index = 0;
      end
    end
    cal_offer = 1'b0;
    if (cal_slot < stream_total) begin
      n = stream_order[cal_slot];
      cal_offer = cycle >= stream_from[n];
    end
    cal_in_valid = cal_offer;
    cal_in_sof = cal_offer && cal_index == 0;
    cal_in_data = cal_offer ? cal_word(n, cal_index) : '0;
    cal_ready_seen = cal_in_ready === 1'b1;
  end

  // a lag word may be held back until a given cycle
  int     lag_slot = 0;
  int     lag_index = 0;
  bit     lag_offer = 1'b0;
  bit     lag_ready_seen = 1'b0;
  int     hold_frame = -1;
  int     hold_index = 0;
  longint hold_until = 0;
  longint hold_edge = -1;

  always @(negedge clk) begin
    int n;
    if (lag_offer && lag_ready_seen) begin
      n = stream_order[lag_slot];
      if (lag_index == 0) lag_first_edge[n] = cycle;
      if (lag_index == 511) lag_armed_edge[n] = cycle;
      if (n == hold_frame && lag_index == hold_index) hold_edge = cycle;
      lag_index++;
      if (lag_index == lines[n] * WORDS) begin
        lag_slot++;
        lag_index = 0;
      end
    end
    lag_offer = 1'b0;
    if (lag_slot < stream_total) begin
      n = stream_order[lag_slot];
      lag_offer = cycle >= stream_from[n] && !(n == hold_frame && lag_index == hold_index && cycle < hold_until);
    end
    lag_in_valid = lag_offer;
    lag_in_sof = lag_offer && lag_index == 0;
    lag_in_data = lag_offer ? lag_word(n, lag_index) : '0;
    lag_ready_seen = lag_in_ready === 1'b1;
  end

  // east and lag_out monitors
  bit     monitor_on = 1'b0;
  longint ready_low_from = -1;
  longint ready_low_to = -2;

  int     east_frame = -1;
  int     east_count [FRAMES];
  int     east_errors [FRAMES];
  string  east_first_error [FRAMES];
  longint east_first [FRAMES];
  longint east_last [FRAMES];
  int     east_cal [FRAMES];
  int     east_cal_seen [FRAMES];
  int     stray_east = 0;
  string  stray_east_first = "";

  int     lag_total = 0;
  int     lag_count [FRAMES];
  int     lag_errors [FRAMES];
  string  lag_first_error [FRAMES];
  longint lag_first [FRAMES];
  longint lag_last [FRAMES];
  int     stray_lag = 0;
  string  stray_lag_first = "";
  int     sof_total = 0;
  int     sof_word [SOF_EVENTS];
  int     unknown_outputs = 0;

  function automatic void stray_east_pixel(string text);
    if (stray_east == 0) stray_east_first = text;
    stray_east++;
  endfunction

  function automatic void stray_lag_word(string text);
    if (stray_lag == 0) stray_lag_first = text;
    stray_lag++;
  endfunction

  function automatic void east_seen();
    int n;
    int index;
    logic [15:0] expected;
    logic [3:0] flags;
    logic [3:0] expected_flags;
    if (pix_out_sof === 1'b1) begin
      n = int'(pix_out_data[14:11]);
      if (east_count[n] != 0) begin
        stray_east_pixel($sformatf("frame %0d starts a second time at the east port in cycle %0d", n, cycle));
        east_frame = -1;
        return;
      end
      east_frame = n;
      east_first[n] = cycle;
      east_cal_seen[n] = 31 - int'(pix_out_data[4:0]);
      east_cal[n] = alt_source[n] >= 0 && east_cal_seen[n] == alt_source[n] ? alt_source[n] : cal_source[n];
    end
    if (east_frame < 0) begin
      stray_east_pixel($sformatf("east pixel %04h in cycle %0d outside a frame (%s)",
                                 pix_out_data, cycle, decode(pix_out_data)));
      return;
    end
    n = east_frame;
    index = east_count[n];
    expected = east_pixel(n, east_cal[n], index);
    flags = {pix_out_sof, pix_out_sol, pix_out_eol, pix_out_eof};
    expected_flags = {index == 0, index % LINE == 0, index % LINE == LINE - 1, index == lines[n] * LINE - 1};
    if (pix_out_data !== expected || flags !== expected_flags) begin
      if (east_errors[n] == 0)
        east_first_error[n] = $sformatf("frame %0d pixel (%0d, %0d): got %04h flags %b, expected %04h flags %b (%s)",
                                        n, index % LINE, index / LINE, pix_out_data, flags, expected, expected_flags,
                                        decode(pix_out_data));
      east_errors[n]++;
    end
    east_count[n]++;
    east_last[n] = cycle;
    if (east_count[n] == lines[n] * LINE) east_frame = -1;
  endfunction

  function automatic void lag_seen();
    int n;
    int index;
    n = int'(lag_out_data[31:24]);
    index = int'(lag_out_data[15:0]);
    if (lag_out_sof === 1'b1 && sof_total < SOF_EVENTS) begin
      sof_word[sof_total] = lag_total;
      sof_total++;
    end
    if (lag_out_data[23:16] !== 8'hA5 || n >= FRAMES) begin
      stray_lag_word($sformatf("lag_out word %08h in cycle %0d is not a lag word of this bench", lag_out_data, cycle));
    end else begin
      if (lag_count[n] == 0) lag_first[n] = cycle;
      lag_last[n] = cycle;
      if (index != lag_count[n] || lag_out_sof !== (lag_count[n] == 0)) begin
        if (lag_errors[n] == 0)
          lag_first_error[n] = $sformatf("frame %0d lag_out word %0d: got index %0d sof %b, expected index %0d sof %b",
                                         n, lag_count[n], index, lag_out_sof, lag_count[n], lag_count[n] == 0);
        lag_errors[n]++;
      end
      lag_count[n]++;
    end
    lag_total++;
  endfunction

  always @(negedge clk) begin
    lag_out_ready = !(cycle >= ready_low_from && cycle <= ready_low_to);
    if (monitor_on && !finished) begin
      if ($isunknown({pix_out_valid, lag_out_valid})) unknown_outputs++;
      if (pix_out_valid === 1'b1) east_seen();
      if (lag_out_valid === 1'b1 && lag_out_ready) lag_seen();
    end
  end

  // the first lag word of a frame leaves while its own pixels arrive
  function automatic int lag_frame_used(int n);
    int used;
    used = -1;
    for (int m = 0; m < FRAMES; m++)
      if (lag_count[m] > 0 && lag_first[m] >= sof_at[n] && lag_first[m] < sof_at[n] + lines[n] * LINE
          && (used < 0 || lag_first[m] < lag_first[used]))
        used = m;
    return used;
  endfunction

  function automatic string east_whole(int n);
    if (east_count[n] != lines[n] * LINE)
      return $sformatf("frame %0d: %0d of %0d east pixels left", n, east_count[n], lines[n] * LINE);
    if (east_errors[n] != 0) return $sformatf("%s, %0d pixels wrong", east_first_error[n], east_errors[n]);
    return "";
  endfunction

  function automatic string lag_whole(int n);
    if (lag_count[n] != lines[n] * WORDS || lag_errors[n] != 0)
      return $sformatf("frame %0d: %0d of %0d lag words left%s", n, lag_count[n], lines[n] * WORDS,
                       lag_errors[n] != 0 ? $sformatf(", %0d out of place, first %s", lag_errors[n], lag_first_error[n]) : "");
    return "";
  endfunction

  // whole at the east port, with the calibration and lag words of its source frame
  function automatic string frame_whole(int n);
    string reason;
    int used;
    int own;
    reason = east_whole(n);
    if (reason != "") return reason;
    used = lag_frame_used(n);
    own = alt_source[n] >= 0 && east_cal[n] == alt_source[n] ? alt_source[n] : lag_source[n];
    if (used < 0) return $sformatf("frame %0d: no lag words left while it ran (%0d of frame %0d's %0d left)",
                                   n, lag_count[own], own, lines[n] * WORDS);
    if (used != own && alt_source[n] >= 0)
      return $sformatf("frame %0d ran with calibration frame %0d and lag frame %0d", n, east_cal[n], used);
    if (used != own)
      return $sformatf("frame %0d ran with frame %0d's lag words (%0d of frame %0d's %0d left)",
                       n, used, lag_count[own], own, lines[n] * WORDS);
    return lag_whole(used);
  endfunction

  function automatic string status_check(logic [31:0] status, logic [31:0] required, logic [31:0] allowed);
    logic [31:0] events;
    events = status & STATUS_EVENTS;
    if ((events & required) != required || (events & ~(required | allowed)) != 0)
      return $sformatf("STATUS %08h, events expected %08h (allowed %08h)", status, required, allowed);
    return "";
  endfunction

  function automatic string outputs_clean();
    if (unknown_outputs != 0) return $sformatf("pix_out_valid or lag_out_valid unknown in %0d cycles", unknown_outputs);
    if (stray_east != 0) return $sformatf("%0d stray east pixels, first %s", stray_east, stray_east_first);
    if (stray_lag != 0) return $sformatf("%0d stray lag_out words, first %s", stray_lag, stray_lag_first);
    return "";
  endfunction

  // AXI4-Lite master, one request at a time, driven in the first clk cycle of an aclk cycle
  task automatic astep();
    @(negedge clk);
    while (!aclk) @(negedge clk);
  endtask

  localparam int AW_READY = 0;
  localparam int B_VALID = 1;
  localparam int AR_READY = 2;
  localparam int R_VALID = 3;

  function automatic logic axi_signal(int which);
    case (which)
      AW_READY: return s_axi_awready;
      B_VALID: return s_axi_bvalid;
      AR_READY: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic wait_axi(int which, string what);
    int steps;
    steps = 0;
    while (axi_signal(which) !== 1'b1) begin
      astep();
      steps++;
      if (steps > 200) abandon($sformatf("%s never came (cycle %0d)", what, cycle));
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    astep();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    wait_axi(AW_READY, $sformatf("AWREADY for %03h", addr));
    astep();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_axi(B_VALID, $sformatf("BVALID for %03h", addr));
    resp = s_axi_bresp;
    astep();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    astep();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    wait_axi(AR_READY, $sformatf("ARREADY for %03h", addr));
    astep();
    s_axi_arvalid = 1'b0;
    wait_axi(R_VALID, $sformatf("RVALID for %03h", addr));
    data = s_axi_rdata;
    resp = s_axi_rresp;
    astep();
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== OKAY) require($sformatf("write of %08h to %03h: response %0d in cycle %0d", data, addr, resp, cycle));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY) require($sformatf("read of %03h: response %0d in cycle %0d", addr, resp, cycle));
  endtask

  task automatic program_block(int frame_lines);
    write_register(A_FRAME_LINES, 32'(frame_lines));
    write_register(A_LAG_ALPHA, 32'h0);
    write_register(A_CTRL, ENABLE_BYPASS);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    longint limit;
    limit = cycle + 20_000;
    forever begin
      read_register(A_STATUS, status);
      if (status[0] === 1'b1) break;
      if (cycle > limit) abandon($sformatf("STATUS.IDLE never set (STATUS %08h)", status));
    end
  endtask

  // aresetn from the falling edge of clk in the given cycle, for 4 aclk cycles
  task automatic register_reset(longint when);
    at_cycle(when);
    aresetn = 1'b0;
    repeat (4) @(posedge aclk);
    astep();
    aresetn = 1'b1;
    repeat (3) astep();
  endtask

  task automatic settle(longint target);
    stage = $sformatf("waiting for cycle %0d", target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic final_registers(output logic [31:0] status, output logic [31:0] frame_count);
    read_register(A_STATUS, status);
    read_register(A_FRAME_COUNT, frame_count);
    note($sformatf("STATUS %08h, FRAME_COUNT %0d", status, frame_count));
  endtask

  function automatic void note_arming(int first, int last);
    for (int n = first; n <= last; n++)
      note($sformatf("frame %0d: sof in cycle %0d, 1024th calibration word taken at edge %0d, 512th lag word at edge %0d",
                     n, sof_at[n], cal_armed_edge[n], lag_armed_edge[n]));
  endfunction

  function automatic void note_frames(int first, int last);
    for (int n = first; n <= last; n++)
      note($sformatf("frame %0d: %0d east pixels (%0d wrong) from cycle %0d, %0d lag words of its own (%0d out of place) in cycles %0d to %0d",
                     n, east_count[n], east_errors[n], east_first[n], lag_count[n], lag_errors[n], lag_first[n], lag_last[n]));
  endfunction

  // cases
  task automatic run_aresetn_sof(int frame_lines);
    longint start;
    longint eof_a;
    longint assert_cycle;
    int base;
    int follow;
    int words;
    string seen;
    string marks;
    logic [31:0] lines_read;
    logic [31:0] status;
    logic [31:0] frame_count;

    start = cycle;
    define_frame(0, frame_lines, 0);
    sof_at[0] = start + FILL;
    stream(0, start);
    send_frames(0, 0);
    eof_a = frame_end(0);
    ready_low_from = eof_a + 1536;
    ready_low_to = eof_a + 1552;

    stage = "aresetn after frame A";
    assert_cycle = eof_a + 1557;
    register_reset(assert_cycle);
    if (lag_count[0] > 0)
      note($sformatf("A's last lag word taken at edge %0d, the assertion in cycle %0d", lag_last[0] + 1, assert_cycle));

    stage = "reprogramming";
    wait_idle();
    read_register(A_FRAME_LINES, lines_read);
    program_block(frame_lines);
    start = cycle;
    base = lag_total;
    for (int n = 1; n <= 4; n++) begin
      define_frame(n, frame_lines, 0);
      sof_at[n] = n == 1 ? start + FILL : next_sof(n - 1, 0);
      stream(n, start);
    end
    send_frames(1, 4);
    settle(frame_end(4) + 1556 + 600);
    final_registers(status, frame_count);

    require(lag_whole(0));
    if (lag_whole(0) == "" && lag_last[0] < assert_cycle)
      require($sformatf("A's last lag word taken at edge %0d, before the assertion in cycle %0d", lag_last[0] + 1, assert_cycle));
    if (lines_read !== 32'd3072) require($sformatf("FRAME_LINES read %0d after aresetn, expected 3072", lines_read));
    words = frame_lines * WORDS;
    follow = lag_total - base;
    seen = "";
    for (int i = 0; i < sof_total; i++)
      if (sof_word[i] >= base) seen = {seen, $sformatf(" %0d", sof_word[i] - base)};
    marks = $sformatf(" 0 %0d %0d %0d", words, 2 * words, 3 * words);
    if (follow != 4 * words || seen != marks)
      require($sformatf("lag_out_sof on words%s of the %0d after A, expected%s of %0d",
                        seen == "" ? " (none)" : seen, follow, marks, 4 * words));
    for (int n = 1; n <= 4; n++) require(frame_whole(n));
    require(east_whole(0));
    require(status_check(status, '0, '0));
    require(outputs_clean());
    note_frames(0, 4);
  endtask

  task automatic run_aresetn_row(int delay);
    longint start;
    logic [31:0] status;
    logic [31:0] frame_count;

    start = cycle;
    for (int n = 0; n <= 2; n++) begin
      define_frame(n, 2, 0);
      stream(n, start);
    end
    sof_at[0] = start + FILL;
    send_frames(0, 0);

    stage = "aresetn in the last line";
    register_reset(sof_at[0] + LINE + delay);
    stage = "reprogramming";
    wait_idle();
    program_block(2);
    sof_at[1] = next_sof(0, 0);
    if (sof_at[1] < cycle + FILL) sof_at[1] = cycle + FILL;
    sof_at[2] = next_sof(1, 0);
    send_frames(1, 2);
    settle(frame_end(2) + 1556 + 600);
    final_registers(status, frame_count);

    require(frame_whole(1));
    require(frame_whole(2));
    require(status_check(status, '0, '0));
    require(outputs_clean());
    note_arming(1, 2);
    note_frames(0, 2);
  endtask

  task automatic run_realign(int row, int column, int line_gap);
    int last;
    int abandoned;
    longint start;
    logic [31:0] status;
    logic [31:0] frame_count;

    last = 7;
    abandoned = 1;
    start = cycle;
    for (int n = 0; n <= last; n++) begin
      define_frame(n, 2, line_gap);
      sof_at[n] = n == 0 ? start + FILL : next_sof(n - 1, 40);
      stream(n, start);
    end
    fault[abandoned] = F_SHORT;
    fault_row[abandoned] = row;
    fault_col[abandoned] = column;
    send_frames(0, last);
    settle(frame_end(last) + line_gap + 1556 + 600);
    final_registers(status, frame_count);

    for (int n = abandoned + 2; n <= last; n++) require(frame_whole(n));
    if (east_count[abandoned + 1] != 0) require(frame_whole(abandoned + 1));
    require(frame_whole(0));
    if (east_count[abandoned] == lines[abandoned] * LINE) require("frame A left the east port whole");
    require(status_check(status, LINE_ERROR, FRAME_DROPPED));
    require(outputs_clean());
    note_arming(0, last);
    note_frames(0, last);
    note($sformatf("eol at row %0d, column %0d, line gap %0d: A left %0d east pixels, B %0d, STATUS %08h",
                   row, column, line_gap, east_count[abandoned], east_count[abandoned + 1], status));
  endtask

  task automatic run_tail_drop();
    longint start;
    logic [31:0] status;
    logic [31:0] frame_count;

    start = cycle;
    for (int n = 0; n <= 2; n++) define_frame(n, 2, 0);
    sof_at[0] = start + FILL;
    sof_at[1] = next_sof(0, 0);
    sof_at[2] = next_sof(1, 0);
    stream(0, start);
    stream(1, sof_at[1] + 16);
    stream(2, sof_at[1] + 16);
    // words that arrive after their own sof are kept for the next frame
    cal_source[2] = 1;
    lag_source[2] = 1;
    send_frames(0, 2);
    settle(frame_end(2) + 1556 + 600);
    final_registers(status, frame_count);

    require(east_whole(0));
    require(lag_whole(0));
    if (frame_count !== 32'd2) require($sformatf("FRAME_COUNT %0d after A and C, expected 2", frame_count));
    require(frame_whole(2));
    require(status_check(status, '0, FRAME_DROPPED));
    require(outputs_clean());
    note($sformatf("frame C ran with calibration frame %0d and lag frame %0d", east_cal_seen[2], lag_frame_used(2)));
    note_frames(0, 2);
  endtask

  task automatic run_tail_stall();
    longint start;
    logic [31:0] status;
    logic [31:0] frame_count;

    start = cycle;
    for (int n = 0; n <= 2; n++) begin
      define_frame(n, 2, 0);
      stream(n, start);
    end
    sof_at[0] = start + FILL;
    sof_at[1] = next_sof(0, 0);
    sof_at[2] = next_sof(1, 0);
    fault[1] = F_HOLE;
    fault_row[1] = 0;
    fault_col[1] = 6;
    ready_low_from = frame_end(0) + 1520;
    ready_low_to = frame_end(0) + 1549;
    send_frames(0, 2);
    settle(frame_end(2) + 1556 + 600);
    final_registers(status, frame_count);

    require(east_whole(0));
    require(lag_whole(0));
    if (frame_count !== 32'd2) require($sformatf("FRAME_COUNT %0d after A and C, expected 2", frame_count));
    require(frame_whole(2));
    if (east_whole(0) == "" && lag_whole(0) == "") require(frame_whole(0));
    require(status_check(status, LINE_ERROR, '0));
    require(outputs_clean());
    note_frames(0, 2);
  endtask

  task automatic run_tail_fault(int kind, int column);
    longint start;
    logic [31:0] status;
    logic [31:0] frame_count;

    start = cycle;
    for (int n = 0; n <= 2; n++) begin
      define_frame(n, 3, 10);
      stream(n, start);
    end
    sof_at[0] = start + FILL;
    sof_at[1] = next_sof(0, 0);
    sof_at[2] = next_sof(1, 0);
    fault[1] = kind;
    fault_row[1] = 0;
    fault_col[1] = column;
    send_frames(0, 2);
    settle(frame_end(2) + 1566 + 600);
    final_registers(status, frame_count);

    require(east_whole(0));
    require(lag_whole(0));
    if (frame_count !== 32'd2) require($sformatf("FRAME_COUNT %0d after A and C, expected 2", frame_count));
    require(frame_whole(2));
    if (east_whole(0) == "" && lag_whole(0) == "") require(frame_whole(0));
    require(status_check(status, LINE_ERROR, '0));
    require(outputs_clean());
    note_frames(0, 2);
  endtask

  task automatic run_lag_arm(int lead);
    longint start;
    logic [31:0] status;
    logic [31:0] frame_count;

    start = cycle;
    define_frame(0, 2, 0);
    sof_at[0] = start + FILL;
    stream(0, start);
    hold_frame = 0;
    hold_index = 511;
    hold_until = sof_at[0] - 1 - lead;
    send_frames(0, 0);
    settle(frame_end(0) + 1556 + 600);
    final_registers(status, frame_count);

    if (hold_edge != sof_at[0] - lead)
      require($sformatf("512th lag word taken at edge %0d, expected edge %0d (sof in cycle %0d)",
                        hold_edge, sof_at[0] - lead, sof_at[0]));
    if ((status & FRAME_DROPPED) != 0)
      require($sformatf("frame dropped (STATUS %08h), %0d of %0d east pixels left", status, east_count[0], lines[0] * LINE));
    require(status_check(status, '0, '0));
    require(frame_whole(0));
    require(outputs_clean());
    note_arming(0, 0);
  endtask

  // frame B's words start some cycles after its own sof, at the minimum
  // gap after A or with the block idle
  task automatic run_late_words(bit tail, int delay);
    longint start;
    logic [31:0] status;
    logic [31:0] frame_count;

    start = cycle;
    for (int n = 0; n <= 2; n++) define_frame(n, 2, 0);
    sof_at[0] = start + FILL;
    sof_at[1] = next_sof(0, tail ? 0 : 600);
    sof_at[2] = next_sof(1, 0);
    stream(0, start);
    stream(1, sof_at[1] + delay);
    stream(2, sof_at[1] + delay);
    alt_source[2] = 1;
    send_frames(0, 2);
    settle(frame_end(2) + 1556 + 600);
    final_registers(status, frame_count);

    require(east_whole(0));
    require(lag_whole(0));
    if (!tail && (east_last[0] >= sof_at[1] || lag_last[0] >= sof_at[1]))
      require($sformatf("A's outputs left until cycles %0d (east) and %0d (lag), after B's sof in cycle %0d",
                        east_last[0], lag_last[0], sof_at[1]));
    if (frame_count !== 32'd2) require($sformatf("FRAME_COUNT %0d after A and C, expected 2", frame_count));
    if (east_count[1] != 0) require($sformatf("frame B was not dropped, %0d east pixels left", east_count[1]));
    require(frame_whole(2));
    require(status_check(status, '0, FRAME_DROPPED));
    require(outputs_clean());
    note($sformatf("B's words from %0d cycles after its sof: frame C ran with calibration frame %0d and lag frame %0d",
                   delay, east_cal_seen[2], lag_frame_used(2)));
    note_frames(0, 2);
  endtask

  // lag_out_ready low from before A's last east pixel until after it, and
  // frame B lost while A's last lag words wait
  task automatic run_drain(bit late);
    longint start;
    longint eof_a;
    longint fault_cycle;
    logic [31:0] status;
    logic [31:0] frame_count;

    start = cycle;
    for (int n = 0; n <= 2; n++) define_frame(n, 2, 0);
    sof_at[0] = start + FILL;
    eof_a = frame_end(0);
    ready_low_from = eof_a + 1480;
    ready_low_to = eof_a + 1599;
    stream(0, start);
    if (late) begin
      sof_at[1] = next_sof(0, 40);
      stream(1, sof_at[1] + 16);
      stream(2, sof_at[1] + 16);
      alt_source[2] = 1;
      fault_cycle = sof_at[1];
    end else begin
      sof_at[1] = next_sof(0, 0);
      stream(1, start);
      stream(2, start);
      fault[1] = F_HOLE;
      fault_row[1] = 0;
      fault_col[1] = 30;
      fault_cycle = sof_at[1] + fault_col[1];
    end
    sof_at[2] = next_sof(1, 0);
    send_frames(0, 2);
    settle(frame_end(2) + 1556 + 600);
    final_registers(status, frame_count);

    require(lag_whole(0));
    require(east_whole(0));
    if (east_last[0] >= fault_cycle)
      require($sformatf("B's fault in cycle %0d, not after A's last east pixel in cycle %0d", fault_cycle, east_last[0]));
    if (lag_whole(0) == "" && lag_last[0] <= fault_cycle)
      require($sformatf("A's last lag word left in cycle %0d, before B's fault in cycle %0d", lag_last[0], fault_cycle));
    if (frame_count !== 32'd2) require($sformatf("FRAME_COUNT %0d after A and C, expected 2", frame_count));
    if (east_count[1] == lines[1] * LINE) require("frame B left the east port whole");
    require(frame_whole(2));
    require(status_check(status, late ? '0 : LINE_ERROR, late ? FRAME_DROPPED : '0));
    require(outputs_clean());
    note($sformatf("A's last east pixel in cycle %0d, B's fault in cycle %0d, A's last lag word in cycle %0d",
                   east_last[0], fault_cycle, lag_last[0]));
    note($sformatf("frame C ran with calibration frame %0d and lag frame %0d", east_cal_seen[2], lag_frame_used(2)));
    note_frames(0, 2);
  endtask

  // ENABLE cleared and set again while A's last lag words wait on lag_out_ready
  task automatic run_enable_after_eof();
    longint start;
    longint eof_a;
    longint write_from;
    longint cleared;
    longint enabled;
    string seen;
    logic [31:0] status;
    logic [31:0] frame_count;

    start = cycle;
    define_frame(0, 2, 0);
    define_frame(2, 2, 0);
    sof_at[0] = start + FILL;
    eof_a = frame_end(0);
    sof_at[2] = next_sof(0, 200);
    ready_low_from = eof_a + 1480;
    ready_low_to = eof_a + 1699;
    stream(0, start);
    stream(2, start);
    send_frames(0, 0);
    send_frames(2, 2);

    stage = "clearing ENABLE after A";
    write_from = eof_a + 1558;
    at_cycle(write_from);
    write_register(A_CTRL, BYPASS);
    cleared = cycle;
    wait_idle();
    write_register(A_CTRL, ENABLE_BYPASS);
    enabled = cycle;
    settle(frame_end(2) + 1556 + 600);
    final_registers(status, frame_count);

    require(lag_whole(0));
    require(east_whole(0));
    if (east_last[0] >= write_from)
      require($sformatf("A's last east pixel in cycle %0d, not before the write of CTRL from cycle %0d", east_last[0], write_from));
    if (lag_whole(0) == "" && lag_last[0] <= cleared + 4)
      require($sformatf("A's last lag word left in cycle %0d, before ENABLE fell (write done in cycle %0d)", lag_last[0], cleared));
    if (enabled + 4 >= sof_at[2])
      require($sformatf("ENABLE set in cycle %0d, too late for C's sof in cycle %0d", enabled, sof_at[2]));
    seen = "";
    for (int i = 0; i < sof_total; i++) seen = {seen, $sformatf(" %0d", sof_word[i])};
    if (seen != $sformatf(" 0 %0d", lines[0] * WORDS))
      require($sformatf("lag_out_sof on words%s, expected 0 %0d", seen == "" ? " (none)" : seen, lines[0] * WORDS));
    if (frame_count !== 32'd2) require($sformatf("FRAME_COUNT %0d after A and C, expected 2", frame_count));
    require(frame_whole(2));
    require(status_check(status, '0, '0));
    require(outputs_clean());
    note($sformatf("A's last east pixel in cycle %0d, ENABLE cleared by cycle %0d and set by cycle %0d, A's last lag word in cycle %0d",
                   east_last[0], cleared, enabled, lag_last[0]));
    note_frames(0, 2);
  endtask

  // aresetn after A's flush, before its last east pixel
  task automatic run_aresetn_tail();
    longint start;
    longint eof_a;
    longint assert_cycle;
    int base;
    int follow;
    string seen;
    logic [31:0] status;
    logic [31:0] frame_count;

    start = cycle;
    define_frame(0, 2, 0);
    sof_at[0] = start + FILL;
    stream(0, start);
    send_frames(0, 0);
    eof_a = frame_end(0);
    ready_low_from = eof_a + 1480;
    ready_low_to = eof_a + 1560;

    stage = "aresetn in A's last row";
    assert_cycle = eof_a + 1544;
    register_reset(assert_cycle);

    stage = "reprogramming";
    wait_idle();
    program_block(2);
    start = cycle;
    base = lag_total;
    for (int n = 1; n <= 2; n++) begin
      define_frame(n, 2, 0);
      sof_at[n] = n == 1 ? start + FILL : next_sof(n - 1, 0);
      stream(n, start);
    end
    send_frames(1, 2);
    settle(frame_end(2) + 1556 + 600);
    final_registers(status, frame_count);

    follow = lag_total - base;
    seen = "";
    for (int i = 0; i < sof_total; i++)
      if (sof_word[i] >= base) seen = {seen, $sformatf(" %0d", sof_word[i] - base)};
    if (follow != 2 * 2 * WORDS || seen != $sformatf(" 0 %0d", 2 * WORDS))
      require($sformatf("lag_out_sof on words%s of the %0d after A, expected 0 %0d of %0d",
                        seen == "" ? " (none)" : seen, follow, 2 * WORDS, 2 * 2 * WORDS));
    if (lag_last[0] > ready_low_to)
      require($sformatf("A's lag word %0d left in cycle %0d, after the stall that ended in cycle %0d (aresetn in cycle %0d)",
                        lag_count[0] - 1, lag_last[0], ready_low_to, assert_cycle));
    require(frame_whole(1));
    require(frame_whole(2));
    if (frame_count !== 32'd2) require($sformatf("FRAME_COUNT %0d after A and two frames, A abandoned, expected 2", frame_count));
    require(status_check(status, '0, '0));
    require(outputs_clean());
    note($sformatf("aresetn in cycle %0d: A left %0d east pixels (last in cycle %0d) and %0d lag words",
                   assert_cycle, east_count[0], east_last[0], lag_count[0]));
    note_frames(0, 2);
  endtask

  // a sof inside frame A, then nothing until B's sof after the given blanking.
  // F_RESTART puts sol beside the sof at column 0, as a source restarting
  // mid-frame would. That beat is still a sof inside a frame, so the same is
  // required: A abandoned with FRAME_ERROR and no frame started by the beat,
  // B run whole or dropped, C onwards whole with their own words.
  task automatic run_sof_in_frame(int kind, int row, int column, int blank);
    int last;
    int ran;
    longint start;
    longint beat;
    string held;
    logic [31:0] status;
    logic [31:0] frame_count;

    last = 4;
    start = cycle;
    for (int n = 0; n <= last; n++) begin
      define_frame(n, 2, 0);
      stream(n, start);
    end
    sof_at[0] = start + FILL;
    sof_at[1] = next_sof(0, blank);
    for (int n = 2; n <= last; n++) sof_at[n] = next_sof(n - 1, 0);
    fault[0] = kind;
    fault_row[0] = row;
    fault_col[0] = column;
    beat = sof_at[0] + row * LINE + column;
    send_frames(0, last);
    settle(frame_end(last) + 1556 + 600);
    final_registers(status, frame_count);

    for (int n = 1; n <= last; n++)
      if (east_count[n] != 0 && (east_cal_seen[n] != n || lag_frame_used(n) != n))
        require($sformatf("frame %0d ran with calibration frame %0d and lag frame %0d",
                          n, east_cal_seen[n], lag_frame_used(n)));
    if (east_count[1] != 0) require(frame_whole(1));
    for (int n = 2; n <= last; n++) require(frame_whole(n));
    if (east_count[0] == lines[0] * LINE) require("frame A left the east port whole");
    ran = east_count[1] != 0 ? last : last - 1;
    if (frame_count !== 32'(ran)) require($sformatf("FRAME_COUNT %0d, expected %0d", frame_count, ran));
    require(status_check(status, FRAME_ERROR, FRAME_DROPPED));
    require(outputs_clean());

    held = "";
    if (cal_first_edge[1] >= 0 && cal_first_edge[1] <= beat) held = " calibration";
    if (lag_first_edge[1] >= 0 && lag_first_edge[1] <= beat) held = {held, " lag"};
    note($sformatf("sof at row %0d, column %0d in cycle %0d, B's first words taken at edges %0d (calibration) and %0d (lag), held before the beat:%s",
                   row, column, beat, cal_first_edge[1], lag_first_edge[1], held == "" ? " none" : held));
    if (east_count[1] == 0)
      note($sformatf("B's sof in cycle %0d after %0d cycles of blanking: B dropped, STATUS %08h", sof_at[1], blank, status));
    else
      note($sformatf("B's sof in cycle %0d after %0d cycles of blanking: B ran with calibration frame %0d and lag frame %0d, STATUS %08h",
                     sof_at[1], blank, east_cal_seen[1], lag_frame_used(1), status));
    note_frames(0, last);
  endtask

  // FRAME_LINES rewritten while A's last lag words wait on lag_out_ready,
  // after ENABLE is cleared or after aresetn
  task automatic run_lines_drain(bit reset, int from, int to);
    int last;
    int left;
    int total;
    longint start;
    longint eof_a;
    longint written;
    string seen;
    string marks;
    logic [31:0] status;
    logic [31:0] frame_count;

    last = 3;
    start = cycle;
    define_frame(0, from, 0);
    sof_at[0] = start + FILL;
    stream(0, start);
    send_frames(0, 0);
    eof_a = frame_end(0);
    ready_low_from = eof_a + 1400;
    ready_low_to = eof_a + 1699;

    if (reset) begin
      stage = "aresetn after A's last pixel";
      register_reset(eof_a + 1561);
      stage = "reprogramming";
      wait_idle();
    end else begin
      stage = "loading settings after A";
      at_cycle(eof_a + 1556);
      wait_idle();
      write_register(A_CTRL, BYPASS);
      wait_idle();
    end
    write_register(A_FRAME_LINES, 32'(to));
    written = cycle;
    left = lines[0] * WORDS - lag_count[0];
    if (reset) write_register(A_LAG_ALPHA, 32'h0);
    write_register(A_CTRL, ENABLE_BYPASS);

    start = cycle;
    for (int n = 1; n <= last; n++) begin
      define_frame(n, to, 0);
      sof_at[n] = n == 1 ? start + FILL : next_sof(n - 1, 0);
      stream(n, start);
    end
    send_frames(1, last);
    settle(frame_end(last) + 1556 + 600);
    final_registers(status, frame_count);

    total = 0;
    marks = "";
    for (int n = 0; n <= last; n++) begin
      marks = {marks, $sformatf(" %0d", total)};
      total += lines[n] * WORDS;
    end
    seen = "";
    for (int i = 0; i < sof_total; i++) seen = {seen, $sformatf(" %0d", sof_word[i])};
    if (lag_total != total || seen != marks)
      require($sformatf("lag_out_sof on words%s of %0d, expected%s of %0d",
                        seen == "" ? " (none)" : seen, lag_total, marks, total));
    require(lag_whole(0));
    require(east_whole(0));
    if (left <= 0)
      require($sformatf("A's last lag word left in cycle %0d, before the FRAME_LINES write was answered in cycle %0d",
                        lag_last[0], written));
    for (int n = 1; n <= last; n++) require(frame_whole(n));
    if (frame_count !== 32'(last + 1)) require($sformatf("FRAME_COUNT %0d, expected %0d", frame_count, last + 1));
    require(status_check(status, '0, '0));
    require(outputs_clean());
    note($sformatf("FRAME_LINES %0d to %0d answered in cycle %0d (eof + %0d), %0d of A's lag words still to leave, the last in cycle %0d",
                   from, to, written, written - eof_a, left, lag_last[0]));
    note_frames(0, last);
  endtask

  int offset_arg = -1;
  int row_arg = -1;
  int column_arg = -1;
  int gap_arg = -1;
  int blank_arg = -1;
  int from_arg = -1;
  int to_arg = -1;
  bit has_offset;
  bit has_row;
  bit has_column;
  bit has_gap;
  bit has_blank;
  bit has_from;
  bit has_to;
  bit prompt_ok;
  bit sweep_ok;
  bit in_frame_ok;
  bit restart_ok;
  bit lines_ok;
  int first_lines;

  initial begin
    for (int n = 0; n < FRAMES; n++) begin
      lines[n] = 2;
      gap[n] = 0;
      sof_at[n] = -1;
      fault[n] = F_NONE;
      fault_row[n] = 0;
      fault_col[n] = 0;
      cal_source[n] = n;
      lag_source[n] = n;
      alt_source[n] = -1;
      cal_armed_edge[n] = -1;
      lag_armed_edge[n] = -1;
      cal_first_edge[n] = -1;
      lag_first_edge[n] = -1;
      east_count[n] = 0;
      east_errors[n] = 0;
      east_first[n] = -1;
      east_last[n] = -1;
      east_cal[n] = n;
      east_cal_seen[n] = -1;
      lag_count[n] = 0;
      lag_errors[n] = 0;
      lag_first[n] = -1;
      lag_last[n] = -1;
    end
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    void'($value$plusargs("watchdog=%d", deadline));

    // run arguments, named in the final line in this order
    run_name = case_name;
    has_offset = $value$plusargs("offset=%d", offset_arg);
    has_row = $value$plusargs("row=%d", row_arg);
    has_column = $value$plusargs("column=%d", column_arg);
    has_gap = $value$plusargs("gap=%d", gap_arg);
    has_blank = $value$plusargs("blank=%d", blank_arg);
    has_from = $value$plusargs("from=%d", from_arg);
    has_to = $value$plusargs("to=%d", to_arg);
    if (has_offset) run_name = {run_name, $sformatf("+offset=%0d", offset_arg)};
    if (has_row) run_name = {run_name, $sformatf("+row=%0d", row_arg)};
    if (has_column) run_name = {run_name, $sformatf("+column=%0d", column_arg)};
    if (has_gap) run_name = {run_name, $sformatf("+gap=%0d", gap_arg)};
    if (has_blank) run_name = {run_name, $sformatf("+blank=%0d", blank_arg)};
    if (has_from) run_name = {run_name, $sformatf("+from=%0d", from_arg)};
    if (has_to) run_name = {run_name, $sformatf("+to=%0d", to_arg)};
    prompt_ok = has_offset && offset_arg >= 0 && !has_row && !has_column && !has_gap
                && !has_blank && !has_from && !has_to;
    sweep_ok = !has_offset && has_row && has_column && has_gap && row_arg >= 0 && row_arg <= 1
               && column_arg >= 0 && column_arg < LINE - 1 && gap_arg >= 0 && gap_arg <= 100
               && !has_blank && !has_from && !has_to;
    in_frame_ok = !has_offset && has_row && has_column && !has_gap && has_blank && !has_from && !has_to
                  && row_arg >= 0 && row_arg <= 1 && column_arg >= 1 && column_arg < LINE - 1
                  && blank_arg >= 0 && blank_arg <= 100_000;
    restart_ok = !has_offset && !has_row && !has_column && !has_gap && has_blank && !has_from && !has_to
                 && blank_arg >= 0 && blank_arg <= 100_000;
    lines_ok = !has_offset && !has_row && !has_column && !has_gap && !has_blank && has_from && has_to
               && from_arg >= 2 && from_arg <= 8 && to_arg >= 2 && to_arg <= 8;

    // both resets, then the settings of every case
    #1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (6) @(posedge clk);
    astep();
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (6) @(posedge clk);
    monitor_on = 1'b1;
    stage = "programming";
    first_lines = case_name inside {"tail_sof_no_sol", "tail_eol_col0", "tail_valid_low", "aresetn_lines3"} ? 3 : 2;
    if (case_name inside {"lines_drain", "lines_drain_aresetn"} && lines_ok) first_lines = from_arg;
    program_block(first_lines);

    case (case_name)
      "aresetn_sof": run_aresetn_sof(2);
      "aresetn_lines3": run_aresetn_sof(3);
      "aresetn_row5": run_aresetn_row(5);
      "aresetn_row6": run_aresetn_row(6);
      "aresetn_row7": run_aresetn_row(7);
      "aresetn_row8": run_aresetn_row(8);
      "realign": run_realign(1, 1357, 3);
      "tail_drop": run_tail_drop();
      "tail_stall": run_tail_stall();
      "tail_sof_no_sol": run_tail_fault(F_NO_SOL, 0);
      "tail_eol_col0": run_tail_fault(F_SHORT, 0);
      "tail_valid_low": run_tail_fault(F_HOLE, 1);
      "lag_arm": run_lag_arm(0);
      "lag_arm_early": run_lag_arm(1);
      "tail_drop_prompt": if (prompt_ok) run_late_words(1, offset_arg);
                          else require("tail_drop_prompt needs +offset=N alone, N from 0");
      "idle_drop_prompt": if (prompt_ok) run_late_words(0, offset_arg);
                          else require("idle_drop_prompt needs +offset=N alone, N from 0");
      "realign_sweep": if (sweep_ok) run_realign(row_arg, column_arg, gap_arg);
                       else require("realign_sweep needs +row=0 or 1, +column=0 to 1534 and +gap=0 to 100");
      "drain_after_eof": run_drain(0);
      "drain_idle_drop": run_drain(1);
      "enable_after_eof": run_enable_after_eof();
      "aresetn_tail": run_aresetn_tail();
      "sof_in_frame": if (in_frame_ok) run_sof_in_frame(F_SOF, row_arg, column_arg, blank_arg);
                      else require("sof_in_frame needs +row=0 or 1, +column=1 to 1534 and +blank=0 to 100000");
      "sof_restart": if (restart_ok) run_sof_in_frame(F_RESTART, 1, 0, blank_arg);
                     else require("sof_restart needs +blank=0 to 100000 alone");
      "lines_drain": if (lines_ok) run_lines_drain(0, from_arg, to_arg);
                     else require("lines_drain needs +from=N and +to=N alone, N from 2 to 8");
      "lines_drain_aresetn": if (lines_ok) run_lines_drain(1, from_arg, to_arg);
                             else require("lines_drain_aresetn needs +from=N and +to=N alone, N from 2 to 8");
      default: require($sformatf("unknown case '%s'", case_name));
    endcase
    finish_case();
  end

endmodule
