module ipp_cal_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        frame_start,
  input  logic [11:0] cfg_frame_lines,
  input  logic [31:0] cal_in_data,
  input  logic        cal_in_sof,
  input  logic        cal_in_valid,
  output logic        cal_in_ready,
  input  logic        pop,
  output logic [31:0] cal_head,
  output logic        cal_head_valid,
  output logic        cal_armed,
  output logic        cal_underrun,
  output logic        cal_align_err
);

  localparam logic [10:0] LAST_COL = 11'd1535;
  localparam int QUEUE_DEPTH = 4;

  function automatic logic [22:0] next_position(input logic [22:0] position, input logic [11:0] last_row);
    logic [11:0] row;
    logic [10:0] col;
    {row, col} = position;
    if (col != LAST_COL) begin
      col = col + 11'd1;
    end else begin
      col = '0;
      row = (row == last_row) ? 12'd0 : row + 12'd1;
    end
    return {row, col};
  endfunction

  logic [11:0] last_row;

  always_ff @(posedge clk) begin
    last_row <= cfg_frame_lines - 12'd1;
  end

  // input capture
  logic [31:0] in_data;
  logic        in_sof;
  logic        in_valid;
  logic        in_ready;

  always_ff @(posedge clk) begin
    in_data <= cal_in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sof <= 1'b0;
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_sof <= cal_in_sof;
      in_valid <= cal_in_valid;
      in_ready <= cal_in_ready;
    end
  end

  // alignment
  // the first index of a frame is kept as a flag beside each position to
  // keep the 23-bit compare off the fill and pop paths.
  // in the abort cycle the captured word is judged as if the stream were
  // already unaligned, so a sof word that meets the abort is kept.
  logic        aligned;
  logic [22:0] fill_position;
  logic [22:0] fill_next;
  logic        fill_first;
  logic        taken;
  logic        checked;
  logic        keep;

  assign taken = in_valid && in_ready;
  assign checked = aligned && !abort;
  assign cal_align_err = taken && checked && (in_sof != fill_first);
  assign fill_next = next_position(checked ? fill_position : '0, last_row);
  assign keep = taken && (checked ? !cal_align_err : in_sof);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      fill_position <= '0;
      fill_first <= 1'b1;
    end else if (cal_align_err) begin
      aligned <= 1'b0;
      fill_position <= '0;
      fill_first <= 1'b1;
    end else if (keep) begin
      aligned <= 1'b1;
      fill_position <= fill_next;
      fill_first <= (fill_next == '0);
    end else if (abort) begin
      aligned <= 1'b0;
      fill_position <= '0;
      fill_first <= 1'b1;
    end
  end

  // fill and read requests
  logic [10:0] write_index;
  logic [10:0] read_index;
  logic [10:0] unread;
  logic [2:0]  pending;
  logic [2:0]  queue_count;
  logic        take;
  logic        issue;
  logic [2:0]  queue_claim;

  assign unread = write_index - read_index;
  assign take = pop && cal_head_valid;
  assign queue_claim = queue_count + {2'd0, pending[0]} + {2'd0, pending[1]} + {2'd0, pending[2]};
  assign issue = (unread != 11'd0) && !abort && ((queue_claim < 3'(QUEUE_DEPTH)) || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      pending <= '0;
    end else begin
      write_index <= write_index + {10'd0, keep};
      if (abort) begin
        read_index <= write_index;
        pending <= '0;
      end else begin
        read_index <= read_index + {10'd0, issue};
        pending <= {pending[1:0], issue};
      end
    end
  end

  // macros
  logic [1:0]  write_enable;
  logic [1:0]  read_enable;
  logic [31:0] read_data [2];
  logic [1:0]  read_valid;

  assign write_enable = keep ? (write_index[0] ? 2'b10 : 2'b01) : 2'b00;
  assign read_enable = issue ? (read_index[0] ? 2'b10 : 2'b01) : 2'b00;

  /* verilator lint_off PINCONNECTEMPTY */
  ipp_sram #(.USE_PORT1(1'b1)) u_cal0 (
    .clk       (clk),
    .p0_enable (write_enable[0]),
    .p0_write  (1'b1),
    .p0_addr   (write_index[9:1]),
    .p0_wdata  (in_data),
    .p1_enable (read_enable[0]),
    .p1_addr   (read_index[9:1]),
    .p0_rdata  (),
    .p0_rvalid (),
    .p1_rdata  (read_data[0]),
    .p1_rvalid (read_valid[0])
  );

  ipp_sram #(.USE_PORT1(1'b1)) u_cal1 (
    .clk       (clk),
    .p0_enable (write_enable[1]),
    .p0_write  (1'b1),
    .p0_addr   (write_index[9:1]),
    .p0_wdata  (in_data),
    .p1_enable (read_enable[1]),
    .p1_addr   (read_index[9:1]),
    .p0_rdata  (),
    .p0_rvalid (),
    .p1_rdata  (read_data[1]),
    .p1_rvalid (read_valid[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // prefetch queue
  logic [31:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        arrive;

  assign arrive = pending[2] && !abort;

  always_ff @(posedge clk) begin
    if (arrive) begin
      queue[queue_tail] <= read_valid[1] ? read_data[1] : read_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else if (abort) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + {1'b0, take};
      queue_tail <= queue_tail + {1'b0, arrive};
      queue_count <= queue_count + {2'd0, arrive} - {2'd0, take};
    end
  end

  assign cal_head = queue[queue_head];
  assign cal_head_valid = (queue_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_underrun <= 1'b0;
    end else begin
      cal_underrun <= pop && !cal_head_valid && !abort && !cal_underrun;
    end
  end

  // frame position of the head
  logic [22:0] pop_position;
  logic [22:0] pop_next;
  logic        pop_first;

  assign pop_next = next_position(pop_position, last_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_position <= '0;
      pop_first <= 1'b1;
    end else if (abort) begin
      pop_position <= '0;
      pop_first <= 1'b1;
    end else if (take) begin
      pop_position <= pop_next;
      pop_first <= (pop_next == '0);
    end
  end

  // arm only on a nearly full fifo, so that the stall budget holds from the first beat
  assign cal_armed = cal_head_valid && pop_first && (used >= 11'd1016);

  // ready
  // ready for the next cycle leaves room for a word already at the pins in
  // this cycle and one more in the next, because the port's valid may not
  // steer it. pops are left out of the sum to keep it off the pop path.
  // sums are formed ahead and picked by keep and take, which come late.
  logic [10:0] used;
  logic [10:0] used_up;
  logic [10:0] used_down;
  logic [1:0]  room;

  assign used_up = used + 11'd1;
  assign used_down = used - 11'd1;
  assign room = {1'b0, keep} + {1'b0, cal_in_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      cal_in_ready <= 1'b0;
    end else if (abort) begin
      used <= {10'd0, keep};
      cal_in_ready <= 1'b1;
    end else begin
      if (keep && !take) begin
        used <= used_up;
      end else if (take && !keep) begin
        used <= used_down;
      end
      case (room)
        2'd0: cal_in_ready <= (used <= 11'd1023);
        2'd1: cal_in_ready <= (used <= 11'd1022);
        default: cal_in_ready <= (used <= 11'd1021);
      endcase
    end
  end

`ifndef SYNTHESIS
  logic [10:0] in_flight;

  assign in_flight = {10'd0, pending[0]} + {10'd0, pending[1]} + {10'd0, pending[2]};

  word_count: assert property (@(posedge clk) disable iff (!rst_n)
    used == unread + in_flight + {8'd0, queue_count});
  capacity: assert property (@(posedge clk) disable iff (!rst_n) used <= 11'd1024);
  read_after_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_enable[0] && read_enable[0] && write_index[9:1] == read_index[9:1])
    && !(write_enable[1] && read_enable[1] && write_index[9:1] == read_index[9:1]));
  read_returns: assert property (@(posedge clk) disable iff (!rst_n)
    arrive |-> (read_valid != 2'b00));
  underrun_aborts: assert property (@(posedge clk) disable iff (!rst_n) cal_underrun |=> abort);
  start_on_first_word: assert property (@(posedge clk) disable iff (!rst_n)
    frame_start |-> (pop_position == 23'd1));
`endif

endmodule
