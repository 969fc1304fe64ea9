module ipp_lag (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off SYMRSVDWORD
  input  logic        abort,
  // verilator lint_on SYMRSVDWORD
  input  logic        frame_start,
  input  logic [11:0] cfg_frame_lines,
  input  logic [15:0] cfg_lag_alpha,
  input  logic [31:0] lag_in_data,
  input  logic        lag_in_sof,
  input  logic        lag_in_valid,
  output logic        lag_in_ready,
  output logic [31:0] lag_out_data,
  output logic        lag_out_sof,
  output logic        lag_out_valid,
  input  logic        lag_out_ready,
  input  logic        t_valid,
  input  logic        t_flush,
  input  logic [15:0] t_cf,
  input  logic [10:0] t_col,
  input  logic        t_row_first,
  input  logic        t_row_last,
  input  logic        net_pop,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0] net_col,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] net_state,
  output logic        lag_armed,
  output logic        lag_underrun,
  output logic        drain_overrun,
  output logic        lag_align_err
);

  // Every ring access moves the pair of words 2m and 2m+1 on both macros at
  // address m, so that the fill and the drain keep one word per cycle
  // beside the update and network accesses. Pointers count pairs.
  localparam int FILL_DEPTH = 6;
  localparam int UPDATE_DEPTH = 3;
  localparam int NETWORK_DEPTH = 2;
  localparam int DRAIN_DEPTH = 4;
  localparam logic [9:0] LAST_WORD = 10'd767;
  localparam logic [8:0] LAST_PAIR = 9'd383;

  wire [11:0] last_line = cfg_frame_lines - 12'd1;

  logic [9:0] fill_ptr;
  logic [9:0] update_ptr;
  logic [9:0] consume_ptr;
  logic [9:0] write_ptr;
  logic [9:0] network_ptr;
  logic [9:0] drain_ptr;

  // input capture
  logic        in_valid;
  logic        in_ready;
  logic        in_sof;
  logic [31:0] in_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= lag_in_valid;
      in_ready <= lag_in_ready;
    end

  always_ff @(posedge clk) begin
    in_sof  <= lag_in_sof;
    in_data <= lag_in_data;
  end

  // alignment of the incoming stream
  logic        aligned;
  logic [9:0]  fill_word;
  logic [11:0] fill_row;

  wire in_take     = in_valid && in_ready;
  wire in_first    = fill_word == 10'd0 && fill_row == 12'd0;
  wire in_keep     = in_take && in_sof == in_first && (aligned || in_sof);
  wire align_error = in_take && aligned && in_sof != in_first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      aligned   <= 1'b0;
      fill_word <= 10'd0;
      fill_row  <= 12'd0;
    end else if (abort || align_error) begin
      aligned   <= 1'b0;
      fill_word <= 10'd0;
      fill_row  <= 12'd0;
    end else if (in_keep) begin
      aligned <= 1'b1;
      if (fill_word == LAST_WORD) begin
        fill_word <= 10'd0;
        fill_row  <= fill_row >= last_line ? 12'd0 : fill_row + 12'd1;
      end else begin
        fill_word <= fill_word + 10'd1;
      end
    end

  // fill buffer, written to the ring a pair at a time
  logic [31:0] fill_buffer [FILL_DEPTH];
  logic [2:0]  fill_head;
  logic [2:0]  fill_tail;
  logic [2:0]  fill_count;
  logic        update_write;
  logic [63:0] update_data;

  wire [9:0] fill_span  = fill_ptr - drain_ptr;
  wire       fill_write = fill_count >= 3'd2 && !update_write && !fill_span[9];

  wire [2:0] fill_count_next = fill_count + {2'd0, in_keep} - {fill_write, 1'b0};

  always_ff @(posedge clk)
    if (in_keep)
      fill_buffer[fill_tail] <= in_data;

  // Ready assumes a word in every cycle in which it is high, because the
  // valid pin goes straight into its capture register.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill_head    <= 3'd0;
      fill_tail    <= 3'd0;
      fill_count   <= 3'd0;
      lag_in_ready <= 1'b0;
    end else if (abort) begin
      fill_head    <= 3'd0;
      fill_tail    <= 3'd0;
      fill_count   <= 3'd0;
      lag_in_ready <= 1'b1;
    end else begin
      if (in_keep)
        fill_tail <= fill_tail == 3'(FILL_DEPTH - 1) ? 3'd0 : fill_tail + 3'd1;
      if (fill_write)
        fill_head <= fill_head == 3'(FILL_DEPTH - 2) ? 3'd0 : fill_head + 3'd2;
      fill_count   <= fill_count_next;
      lag_in_ready <= fill_count_next + {2'd0, lag_in_ready} < 3'(FILL_DEPTH);
    end

  // port 1 requests by priority
  logic [1:0] network_reserved;
  logic [1:0] update_reserved;
  logic [2:0] drain_reserved;

  wire network_read = network_ptr != write_ptr && network_reserved < 2'(NETWORK_DEPTH);
  wire update_read  = !network_read && update_ptr != fill_ptr && update_reserved < 2'(UPDATE_DEPTH);
  wire drain_read   = !network_read && !update_read && drain_ptr != network_ptr
                      && drain_reserved < 3'(DRAIN_DEPTH);

  wire [8:0] read_addr = network_read ? network_ptr[8:0] : update_read ? update_ptr[8:0] : drain_ptr[8:0];

  // macros
  logic [31:0] even_rdata;
  logic [31:0] odd_rdata;
  logic        even_rvalid;
  logic        odd_rvalid;
  logic        even_p0_rvalid;
  logic        odd_p0_rvalid;

  wire [8:0] write_addr = update_write ? write_ptr[8:0] : fill_ptr[8:0];

  ipp_sram #(.USE_PORT1(1'b1)) u_lag0 (
    .clk       (clk),
    .p0_enable (update_write || fill_write),
    .p0_write  (1'b1),
    .p0_addr   (write_addr),
    .p0_wdata  (update_write ? update_data[31:0] : fill_buffer[fill_head]),
    .p1_enable (network_read || update_read || drain_read),
    .p1_addr   (read_addr),
    // verilator lint_off PINCONNECTEMPTY
    .p0_rdata  (),
    // verilator lint_on PINCONNECTEMPTY
    .p0_rvalid (even_p0_rvalid),
    .p1_rdata  (even_rdata),
    .p1_rvalid (even_rvalid)
  );

  ipp_sram #(.USE_PORT1(1'b1)) u_lag1 (
    .clk       (clk),
    .p0_enable (update_write || fill_write),
    .p0_write  (1'b1),
    .p0_addr   (write_addr),
    .p0_wdata  (update_write ? update_data[63:32] : fill_buffer[fill_head + 3'd1]),
    .p1_enable (network_read || update_read || drain_read),
    .p1_addr   (read_addr),
    // verilator lint_off PINCONNECTEMPTY
    .p0_rdata  (),
    // verilator lint_on PINCONNECTEMPTY
    .p0_rvalid (odd_p0_rvalid),
    .p1_rdata  (odd_rdata),
    .p1_rvalid (odd_rvalid)
  );

  wire [63:0] read_pair = {odd_rdata, even_rdata};

  // reads in flight
  logic [2:0] network_pending;
  logic [2:0] update_pending;
  logic [2:0] drain_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      network_pending <= 3'd0;
      update_pending  <= 3'd0;
      drain_pending   <= 3'd0;
    end else if (abort) begin
      network_pending <= 3'd0;
      update_pending  <= 3'd0;
      drain_pending   <= 3'd0;
    end else begin
      network_pending <= {network_pending[1:0], network_read};
      update_pending  <= {update_pending[1:0], update_read};
      drain_pending   <= {drain_pending[1:0], drain_read};
    end

  wire network_arrive = network_pending[2] && even_rvalid && odd_rvalid;
  wire update_arrive  = update_pending[2] && even_rvalid && odd_rvalid;
  wire drain_arrive   = drain_pending[2] && even_rvalid && odd_rvalid;

  // network queue
  logic [63:0] network_queue [NETWORK_DEPTH];
  logic        network_head;
  logic        network_tail;
  logic [1:0]  network_count;

  wire network_release = net_pop && net_col[1:0] == 2'd3;

  assign net_state = network_queue[network_head][16 * net_col[1:0] +: 16];

  always_ff @(posedge clk)
    if (network_arrive)
      network_queue[network_tail] <= read_pair;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      network_head     <= 1'b0;
      network_tail     <= 1'b0;
      network_count    <= 2'd0;
      network_reserved <= 2'd0;
    end else if (abort) begin
      network_head     <= 1'b0;
      network_tail     <= 1'b0;
      network_count    <= 2'd0;
      network_reserved <= 2'd0;
    end else begin
      if (network_arrive)
        network_tail <= !network_tail;
      if (network_release)
        network_head <= !network_head;
      network_count    <= network_count + {1'b0, network_arrive} - {1'b0, network_release};
      network_reserved <= network_reserved + {1'b0, network_read} - {1'b0, network_release};
    end

  // update queue
  logic [63:0] update_queue [UPDATE_DEPTH];
  logic [1:0]  update_head;
  logic [1:0]  update_tail;
  logic [1:0]  update_count;
  logic        lost;

  wire        update_ready   = update_count != 2'd0;
  wire        update_need    = t_valid && !lost;
  wire        update_take    = update_need && update_ready;
  wire        update_miss    = update_need && !update_ready;
  wire        update_release = update_take && t_col[1:0] == 2'd3;
  wire [15:0] update_state   = update_queue[update_head][16 * t_col[1:0] +: 16];

  always_ff @(posedge clk)
    if (update_arrive)
      update_queue[update_tail] <= read_pair;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      update_head     <= 2'd0;
      update_tail     <= 2'd0;
      update_count    <= 2'd0;
      update_reserved <= 2'd0;
    end else if (abort) begin
      update_head     <= 2'd0;
      update_tail     <= 2'd0;
      update_count    <= 2'd0;
      update_reserved <= 2'd0;
    end else begin
      if (update_arrive)
        update_tail <= update_tail == 2'(UPDATE_DEPTH - 1) ? 2'd0 : update_tail + 2'd1;
      if (update_release)
        update_head <= update_head == 2'(UPDATE_DEPTH - 1) ? 2'd0 : update_head + 2'd1;
      update_count    <= update_count + {1'b0, update_arrive} - {1'b0, update_release};
      update_reserved <= update_reserved + {1'b0, update_read} - {1'b0, update_release};
    end

  // frame position of the next pair to consume
  logic [8:0]  consume_pair;
  logic [11:0] consume_row;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      consume_pair <= 9'd0;
      consume_row  <= 12'd0;
    end else if (abort) begin
      consume_pair <= 9'd0;
      consume_row  <= 12'd0;
    end else if (update_release) begin
      if (consume_pair == LAST_PAIR) begin
        consume_pair <= 9'd0;
        consume_row  <= consume_row >= last_line ? 12'd0 : consume_row + 12'd1;
      end else begin
        consume_pair <= consume_pair + 9'd1;
      end
    end

  // arm once 256 pairs of the frame are in, so that row 0 has a lead
  wire [9:0] fill_lead = fill_ptr - consume_ptr;

  assign lag_armed = consume_pair == 9'd0 && consume_row == 12'd0 && fill_lead >= 10'd256 && !lost;

  // A missing pair stops the update until the abort, so that no pair is
  // written back that was never filled.
  wire consume_drained = consume_ptr - drain_ptr < 10'd512;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lost          <= 1'b0;
      lag_underrun  <= 1'b0;
      drain_overrun <= 1'b0;
      lag_align_err <= 1'b0;
    end else if (abort) begin
      lost          <= 1'b0;
      lag_underrun  <= 1'b0;
      drain_overrun <= 1'b0;
      lag_align_err <= 1'b0;
    end else begin
      if (update_miss)
        lost <= 1'b1;
      lag_underrun  <= update_miss && consume_drained;
      drain_overrun <= update_miss && !consume_drained;
      lag_align_err <= align_error;
    end

  // update, e = cf - s and s' = s + ((e * a) >>> 16)
  // verilator lint_off UNUSEDSIGNAL
  logic signed [33:0] product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [16:0] difference;
  logic [2:0]         stage_valid;
  logic [1:0]         lane_0;
  logic [1:0]         lane_1;
  logic [1:0]         lane_2;
  logic [15:0]        state_0;
  logic [15:0]        state_1;
  logic [15:0]        state_2;

  // The difference is registered ahead of the multiplier to keep the queue
  // mux and the subtraction out of its first stage.
  always_ff @(posedge clk)
    difference <= $signed({1'b0, t_cf}) - $signed({1'b0, update_state});

  ipp_mul16 u_mul (
    .clk (clk),
    .a   (difference),
    .b   ($signed({1'b0, cfg_lag_alpha})),
    .p   (product)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_valid  <= 3'd0;
      update_write <= 1'b0;
    end else if (abort) begin
      stage_valid  <= 3'd0;
      update_write <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[1:0], update_take};
      update_write <= stage_valid[2] && lane_2 == 2'd3;
    end

  wire signed [17:0] increment   = product[33:16];
  wire signed [18:0] updated_sum = $signed({3'd0, state_2}) + increment;
  wire        [15:0] updated     = updated_sum < 0 ? 16'd0
                                   : updated_sum > 19'sd65535 ? 16'hffff : updated_sum[15:0];

  always_ff @(posedge clk) begin
    lane_0  <= t_col[1:0];
    lane_1  <= lane_0;
    lane_2  <= lane_1;
    state_0 <= update_state;
    state_1 <= state_0;
    state_2 <= state_1;
    if (stage_valid[2]) begin
      case (lane_2)
        2'd0: update_data[15:0] <= updated;
        2'd1: update_data[31:16] <= updated;
        2'd2: update_data[47:32] <= updated;
        default: update_data[63:48] <= updated;
      endcase
    end
  end

  // drain queue and output register
  logic [63:0] drain_queue [DRAIN_DEPTH];
  logic [1:0]  drain_head;
  logic [1:0]  drain_tail;
  logic [2:0]  drain_count;
  logic        drain_half;
  logic [9:0]  out_word;
  logic [11:0] out_row;

  wire        out_load     = !lag_out_valid || lag_out_ready;
  wire        out_next     = out_load && drain_count != 3'd0;
  wire        drain_release = out_next && drain_half;
  wire [63:0] drain_pair   = drain_queue[drain_head];

  always_ff @(posedge clk)
    if (drain_arrive)
      drain_queue[drain_tail] <= read_pair;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drain_head     <= 2'd0;
      drain_tail     <= 2'd0;
      drain_count    <= 3'd0;
      drain_reserved <= 3'd0;
      drain_half     <= 1'b0;
      out_word       <= 10'd0;
      out_row        <= 12'd0;
      lag_out_valid  <= 1'b0;
      lag_out_sof    <= 1'b0;
    end else if (abort) begin
      drain_head     <= 2'd0;
      drain_tail     <= 2'd0;
      drain_count    <= 3'd0;
      drain_reserved <= 3'd0;
      drain_half     <= 1'b0;
      out_word       <= 10'd0;
      out_row        <= 12'd0;
      lag_out_valid  <= 1'b0;
      lag_out_sof    <= 1'b0;
    end else begin
      if (drain_arrive)
        drain_tail <= drain_tail + 2'd1;
      if (drain_release)
        drain_head <= drain_head + 2'd1;
      drain_count    <= drain_count + {2'd0, drain_arrive} - {2'd0, drain_release};
      drain_reserved <= drain_reserved + {2'd0, drain_read} - {2'd0, drain_release};
      if (out_next) begin
        drain_half <= !drain_half;
        if (out_word == LAST_WORD) begin
          out_word <= 10'd0;
          out_row  <= out_row >= last_line ? 12'd0 : out_row + 12'd1;
        end else begin
          out_word <= out_word + 10'd1;
        end
      end
      if (out_load) begin
        lag_out_valid <= out_next;
        lag_out_sof   <= out_next && out_word == 10'd0 && out_row == 12'd0;
      end
    end

  always_ff @(posedge clk)
    if (out_next)
      lag_out_data <= drain_half ? drain_pair[63:32] : drain_pair[31:0];

  // ring pointers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill_ptr    <= 10'd0;
      update_ptr  <= 10'd0;
      consume_ptr <= 10'd0;
      write_ptr   <= 10'd0;
      network_ptr <= 10'd0;
      drain_ptr   <= 10'd0;
    end else if (abort) begin
      fill_ptr    <= 10'd0;
      update_ptr  <= 10'd0;
      consume_ptr <= 10'd0;
      write_ptr   <= 10'd0;
      network_ptr <= 10'd0;
      drain_ptr   <= 10'd0;
    end else begin
      fill_ptr    <= fill_ptr + {9'd0, fill_write};
      update_ptr  <= update_ptr + {9'd0, update_read};
      consume_ptr <= consume_ptr + {9'd0, update_release};
      write_ptr   <= write_ptr + {9'd0, update_write};
      network_ptr <= network_ptr + {9'd0, network_read};
      drain_ptr   <= drain_ptr + {9'd0, drain_read};
    end

  // ring order and port rules
  // verilator lint_off SYNCASYNCNET
  wire [9:0] written_span = fill_ptr - write_ptr;

  beat_kinds: assert property (@(posedge clk) disable iff (!rst_n)
    !(t_valid && t_flush));

  write_after_fill: assert property (@(posedge clk) disable iff (!rst_n)
    update_write |-> written_span != 10'd0 && written_span <= 10'd512);

  no_read_at_write: assert property (@(posedge clk) disable iff (!rst_n)
    (network_read || update_read || drain_read) && (update_write || fill_write)
    |-> read_addr != write_addr);

  ring_span: assert property (@(posedge clk) disable iff (!rst_n)
    !fill_span[9] || fill_span == 10'd512);

  network_ready: assert property (@(posedge clk) disable iff (!rst_n)
    net_pop |-> network_count != 2'd0);

  update_ready_in_pair: assert property (@(posedge clk) disable iff (!rst_n)
    update_need && t_col[1:0] != 2'd0 |-> update_ready);

  network_room: assert property (@(posedge clk) disable iff (!rst_n)
    network_arrive |-> network_count < 2'(NETWORK_DEPTH));

  update_room: assert property (@(posedge clk) disable iff (!rst_n)
    update_arrive |-> update_count < 2'(UPDATE_DEPTH));

  drain_room: assert property (@(posedge clk) disable iff (!rst_n)
    drain_arrive |-> drain_count < 3'(DRAIN_DEPTH));

  fill_room: assert property (@(posedge clk) disable iff (!rst_n)
    in_keep |-> fill_count < 3'(FILL_DEPTH));

  armed_at_start: assert property (@(posedge clk) disable iff (!rst_n)
    frame_start |-> lag_armed);

  first_row_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    update_take && t_row_first && t_col == 11'd0 |-> consume_pair == 9'd0 && consume_row == 12'd0);

  last_row_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    update_take && t_row_last && t_col == 11'd0 |-> consume_pair == 9'd0 && consume_row == last_line);

  port0_no_reads: assert property (@(posedge clk) disable iff (!rst_n)
    !even_p0_rvalid && !odd_p0_rvalid);
  // verilator lint_on SYNCASYNCNET

endmodule
