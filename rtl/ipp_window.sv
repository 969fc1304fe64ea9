module ipp_window (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off SYMRSVDWORD
  input  logic        abort,
  // verilator lint_on SYMRSVDWORD
  input  logic [3:0]  cfg_norm_pix,
  input  logic [3:0]  cfg_norm_lag,
  input  logic        t_valid,
  input  logic        t_flush,
  input  logic [15:0] t_cf,
  input  logic [10:0] t_col,
  input  logic        t_row_first,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        t_row_last,
  // verilator lint_on UNUSEDSIGNAL
  output logic        net_pop,
  output logic [10:0] net_col,
  input  logic [15:0] net_state,
  output logic        win_valid,
  output logic [71:0] win_pix,
  output logic [7:0]  win_lag,
  output logic        e_valid,
  output logic        e_sof,
  output logic        e_eof,
  output logic        e_sol,
  output logic        e_eol
);

  localparam int QUEUE_DEPTH = 2;
  localparam logic [10:0] LAST_COL = 11'd1535;
  localparam logic [8:0] LAST_WORD = 9'd383;

  function automatic logic [7:0] normalize(input logic [15:0] value, input logic [3:0] shift);
    logic [15:0] shifted;
    shifted = value >> shift;
    return shifted > 16'd255 ? 8'd127 : shifted[7:0] ^ 8'h80;
  endfunction

  // transport decode
  wire beat      = t_valid || t_flush;
  wire load      = beat && (t_flush || !t_row_first);
  wire emit_main = load && t_col != 11'd0;

  wire [7:0] pixel = normalize(t_cf, cfg_norm_pix);

  logic above_first;
  logic tail_pending;
  logic tail_flush;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      above_first  <= 1'b0;
      tail_pending <= 1'b0;
    end else if (abort) begin
      above_first  <= 1'b0;
      tail_pending <= 1'b0;
    end else begin
      if (beat && t_col == LAST_COL)
        above_first <= t_valid && t_row_first;
      tail_pending <= load && t_col == LAST_COL;
    end

  always_ff @(posedge clk)
    tail_flush <= t_flush;

  wire emit = emit_main || tail_pending;

  // line buffer writes
  logic        store;
  logic        copy;
  logic [8:0]  store_addr;
  logic [31:0] store_word;
  logic [31:0] middle_word;
  logic [31:0] top_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      store <= 1'b0;
      copy  <= 1'b0;
    end else if (abort) begin
      store <= 1'b0;
      copy  <= 1'b0;
    end else begin
      store <= t_valid && t_col[1:0] == 2'd3;
      copy  <= t_valid && !t_row_first && t_col[1:0] == 2'd3;
    end

  always_ff @(posedge clk) begin
    store_addr <= t_col[10:2];
    if (t_valid) begin
      case (t_col[1:0])
        2'd0: store_word[7:0] <= pixel;
        2'd1: store_word[15:8] <= pixel;
        2'd2: store_word[23:16] <= pixel;
        default: store_word[31:24] <= pixel;
      endcase
    end
  end

  // prefetch of the rows above into short queues
  logic        middle_read;
  logic        top_read;
  logic [8:0]  middle_read_addr;
  logic [8:0]  top_read_addr;
  logic [8:0]  middle_available;
  logic [8:0]  top_available;
  logic [1:0]  middle_reserved;
  logic [1:0]  top_reserved;
  logic [2:0]  middle_pending;
  logic [2:0]  top_pending;
  logic [31:0] middle_rdata;
  logic [31:0] top_rdata;
  logic        middle_rvalid;
  logic        top_rvalid;
  logic [31:0] middle_queue [QUEUE_DEPTH];
  logic [31:0] top_queue [QUEUE_DEPTH];
  logic        middle_head;
  logic        middle_tail;
  logic        top_head;
  logic        top_tail;
  logic [1:0]  middle_count;
  logic [1:0]  top_count;

  wire middle_pop = load && t_col[1:0] == 2'd0;
  wire top_pop    = middle_pop && !above_first;

  assign middle_read = !store && middle_available != 9'd0 && middle_reserved < 2'(QUEUE_DEPTH);
  assign top_read    = !copy && top_available != 9'd0 && top_reserved < 2'(QUEUE_DEPTH);

  wire middle_arrive = middle_pending[2] && middle_rvalid;
  wire top_arrive    = top_pending[2] && top_rvalid;

  ipp_sram #(.USE_PORT1(1'b0)) u_act0 (
    .clk       (clk),
    .p0_enable (store || middle_read),
    .p0_write  (store),
    .p0_addr   (store ? store_addr : middle_read_addr),
    .p0_wdata  (store_word),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p0_rdata  (middle_rdata),
    .p0_rvalid (middle_rvalid),
    // verilator lint_off PINCONNECTEMPTY
    .p1_rdata  (),
    .p1_rvalid ()
    // verilator lint_on PINCONNECTEMPTY
  );

  ipp_sram #(.USE_PORT1(1'b0)) u_act1 (
    .clk       (clk),
    .p0_enable (copy || top_read),
    .p0_write  (copy),
    .p0_addr   (copy ? store_addr : top_read_addr),
    .p0_wdata  (middle_word),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p0_rdata  (top_rdata),
    .p0_rvalid (top_rvalid),
    // verilator lint_off PINCONNECTEMPTY
    .p1_rdata  (),
    .p1_rvalid ()
    // verilator lint_on PINCONNECTEMPTY
  );

  always_ff @(posedge clk) begin
    if (middle_arrive)
      middle_queue[middle_tail] <= middle_rdata;
    if (top_arrive)
      top_queue[top_tail] <= top_rdata;
    if (middle_pop)
      middle_word <= middle_queue[middle_head];
    if (top_pop)
      top_word <= top_queue[top_head];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      middle_read_addr <= 9'd0;
      middle_available <= 9'd0;
      middle_reserved  <= 2'd0;
      middle_pending   <= 3'd0;
      middle_head      <= 1'b0;
      middle_tail      <= 1'b0;
      middle_count     <= 2'd0;
    end else if (abort) begin
      middle_read_addr <= 9'd0;
      middle_available <= 9'd0;
      middle_reserved  <= 2'd0;
      middle_pending   <= 3'd0;
      middle_head      <= 1'b0;
      middle_tail      <= 1'b0;
      middle_count     <= 2'd0;
    end else begin
      if (middle_read)
        middle_read_addr <= middle_read_addr == LAST_WORD ? 9'd0 : middle_read_addr + 9'd1;
      middle_available <= middle_available + {8'd0, store} - {8'd0, middle_read};
      middle_reserved  <= middle_reserved + {1'b0, middle_read} - {1'b0, middle_pop};
      middle_pending   <= {middle_pending[1:0], middle_read};
      if (middle_arrive)
        middle_tail <= !middle_tail;
      if (middle_pop)
        middle_head <= !middle_head;
      middle_count <= middle_count + {1'b0, middle_arrive} - {1'b0, middle_pop};
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      top_read_addr <= 9'd0;
      top_available <= 9'd0;
      top_reserved  <= 2'd0;
      top_pending   <= 3'd0;
      top_head      <= 1'b0;
      top_tail      <= 1'b0;
      top_count     <= 2'd0;
    end else if (abort) begin
      top_read_addr <= 9'd0;
      top_available <= 9'd0;
      top_reserved  <= 2'd0;
      top_pending   <= 3'd0;
      top_head      <= 1'b0;
      top_tail      <= 1'b0;
      top_count     <= 2'd0;
    end else begin
      if (top_read)
        top_read_addr <= top_read_addr == LAST_WORD ? 9'd0 : top_read_addr + 9'd1;
      top_available <= top_available + {8'd0, copy} - {8'd0, top_read};
      top_reserved  <= top_reserved + {1'b0, top_read} - {1'b0, top_pop};
      top_pending   <= {top_pending[1:0], top_read};
      if (top_arrive)
        top_tail <= !top_tail;
      if (top_pop)
        top_head <= !top_head;
      top_count <= top_count + {1'b0, top_arrive} - {1'b0, top_pop};
    end

  // new column with border rows
  wire [1:0]  lane          = t_col[1:0];
  wire [31:0] middle_source = lane == 2'd0 ? middle_queue[middle_head] : middle_word;
  wire [31:0] top_source    = lane == 2'd0 ? top_queue[top_head] : top_word;
  wire [7:0]  middle_pixel  = middle_source[8 * lane +: 8];
  wire [7:0]  top_pixel     = above_first ? middle_pixel : top_source[8 * lane +: 8];
  wire [7:0]  bottom_pixel  = t_flush ? middle_pixel : pixel;
  wire [23:0] new_column    = {bottom_pixel, middle_pixel, top_pixel};

  // window shift, columns hold {bottom, middle, top}
  logic [23:0] left_column;
  logic [23:0] center_column;

  always_ff @(posedge clk)
    if (load) begin
      left_column   <= center_column;
      center_column <= new_column;
    end

  wire [23:0] left  = !tail_pending && t_col == 11'd1 ? center_column : left_column;
  wire [23:0] right = tail_pending ? center_column : new_column;

  assign net_pop = emit;
  assign net_col = tail_pending ? LAST_COL : t_col - 11'd1;

  always_ff @(posedge clk)
    if (emit) begin
      win_pix <= {right[23:16], center_column[23:16], left[23:16],
                  right[15:8], center_column[15:8], left[15:8],
                  right[7:0], center_column[7:0], left[7:0]};
      win_lag <= normalize(net_state, cfg_norm_lag);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_sof   <= 1'b0;
      e_eof   <= 1'b0;
      e_sol   <= 1'b0;
      e_eol   <= 1'b0;
    end else if (abort) begin
      e_valid <= 1'b0;
      e_sof   <= 1'b0;
      e_eof   <= 1'b0;
      e_sol   <= 1'b0;
      e_eol   <= 1'b0;
    end else begin
      e_valid <= emit;
      e_sol   <= emit_main && t_col == 11'd1;
      e_sof   <= emit_main && t_col == 11'd1 && above_first;
      e_eol   <= tail_pending;
      e_eof   <= tail_pending && tail_flush;
    end

  assign win_valid = e_valid;

  // line buffer order
  // verilator lint_off SYNCASYNCNET
  beat_kinds: assert property (@(posedge clk) disable iff (!rst_n)
    !(t_valid && t_flush));

  one_emission: assert property (@(posedge clk) disable iff (!rst_n)
    !(emit_main && tail_pending));

  store_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    store |-> middle_available < 9'd384);

  copy_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    copy |-> top_available < 9'd384);

  middle_ready: assert property (@(posedge clk) disable iff (!rst_n)
    middle_pop |-> middle_count != 2'd0);

  top_ready: assert property (@(posedge clk) disable iff (!rst_n)
    top_pop |-> top_count != 2'd0);

  copy_with_store: assert property (@(posedge clk) disable iff (!rst_n)
    copy |-> store);
  // verilator lint_on SYNCASYNCNET

endmodule
