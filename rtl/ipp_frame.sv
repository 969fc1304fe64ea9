module ipp_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [11:0] cfg_frame_lines,
  input  logic        cfg_bypass,
  input  logic [15:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eof,
  input  logic        pix_in_sol,
  input  logic        pix_in_eol,
  output logic        w_valid,
  output logic        w_flush,
  output logic [15:0] w_data,
  output logic [10:0] w_col,
  output logic        w_row_first,
  output logic        w_row_last,
  input  logic        cal_armed,
  input  logic        lag_armed,
  input  logic        cal_underrun,
  input  logic        cal_align_err,
  input  logic        lag_underrun,
  input  logic        drain_overrun,
  input  logic        lag_align_err,
  input  logic        out_eof,
  output logic        abort,
  output logic        frame_start,
  output logic        bypass,
  output logic [17:0] status,
  output logic [31:0] frame_count,
  output logic        idle,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] status_clear
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [10:0] LAST_COL = 11'd1535;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    GAP,
    FLUSH,
    GUARD,
    DRAIN,
    RECOVER
  } state_t;

  // west input register
  logic        in_valid;
  logic        in_sof;
  logic        in_eof;
  logic        in_sol;
  logic        in_eol;
  logic [15:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eof <= 1'b0;
      in_sol <= 1'b0;
      in_eol <= 1'b0;
    end else begin
      in_valid <= pix_in_valid;
      in_sof <= pix_in_sof;
      in_eof <= pix_in_eof;
      in_sol <= pix_in_sol;
      in_eol <= pix_in_eol;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_in_data;
  end

  // frame position
  // the last column and row are kept as flags next to their counters to
  // keep the compares off the west beat path. row 0 is never the last row,
  // because FRAME_LINES is at least 2.
  state_t      state;
  logic [10:0] col;
  logic [11:0] row;
  logic        col_last;
  logic        row_last;
  logic        in_line;
  logic [15:0] gap_count;
  logic [15:0] gap_length;
  logic [15:0] flush_delay;
  logic [2:0]  wait_count;
  logic [11:0] last_row;

  logic running;
  logic open;
  logic flush_pending;
  logic in_flight;

  assign running = (state == RUN);
  assign open = (state == IDLE) || (state == DRAIN);
  assign flush_pending = (state == GAP) || (state == FLUSH) || (state == GUARD);
  assign in_flight = running || flush_pending || (state == DRAIN);

  // protocol checks
  // outside a running frame the position is held at row 0, column 0, so the
  // same checks also judge the first beat of a frame.
  logic line_check;
  logic frame_check;
  logic sof_beat;
  logic would_start;
  logic start;
  logic gap_changed;
  logic gap_error;
  logic dropped;
  logic abort_request;

  assign line_check = in_valid ? ((in_sol == in_line) || (in_eol != col_last)) : in_line;
  assign frame_check = in_valid && ((in_sof && running) || (in_eof != (row_last && col_last)));
  assign sof_beat = in_valid && in_sof;
  assign would_start = sof_beat && open && enable && cal_armed && lag_armed;
  assign start = would_start && !line_check && !frame_check;
  assign gap_changed = running && in_valid && in_sol && !in_line && (row > 12'd1) && (gap_count != gap_length);
  assign gap_error = sof_beat && flush_pending;
  assign dropped = sof_beat && (open || (state == RECOVER)) && enable && !would_start;

  // A sof that starts no frame also aborts, so that the north streams drop
  // that frame's words. From idle nothing is in flight, so the core stays idle.
  logic drop_abort;
  logic error_abort;

  assign drop_abort = sof_beat && !start && !running && !flush_pending;
  assign abort_request = drop_abort || error_abort;
  assign error_abort = (running && (line_check || frame_check))
                      || gap_error
                      || (in_flight && !enable)
                      || cal_underrun
                      || lag_underrun
                      || drain_overrun
                      || cal_align_err
                      || lag_align_err;

  // west beat
  assign w_valid = in_valid && (running || start);
  assign w_flush = (state == FLUSH);
  assign w_data = in_data;
  assign w_col = col;
  assign w_row_first = (row == 12'd0) && !w_flush;
  assign w_row_last = row_last && !w_flush;

  // frame state
  logic [15:0] gap_count_next;

  assign gap_count_next = (gap_count == 16'hFFFF) ? gap_count : gap_count + 16'd1;

  always_ff @(posedge clk) begin
    last_row <= cfg_frame_lines - 12'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      col <= '0;
      col_last <= 1'b0;
      row <= '0;
      row_last <= 1'b0;
      in_line <= 1'b0;
      gap_count <= '0;
      gap_length <= '0;
      flush_delay <= '0;
      wait_count <= '0;
    end else if (abort_request) begin
      state <= (error_abort || state != IDLE) ? RECOVER : IDLE;
      col <= '0;
      col_last <= 1'b0;
      row <= '0;
      row_last <= 1'b0;
      in_line <= 1'b0;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE, DRAIN, RUN: begin
          if (running || start) begin
            state <= RUN;
            if (in_valid) begin
              if (in_eol) begin
                col <= '0;
                col_last <= 1'b0;
                in_line <= 1'b0;
                gap_count <= '0;
                if (row_last) begin
                  row <= '0;
                  row_last <= 1'b0;
                  state <= (gap_length == 16'd0) ? FLUSH : GAP;
                end else begin
                  row <= row + 12'd1;
                  row_last <= (row + 12'd1 == last_row);
                end
              end else begin
                col <= col + 11'd1;
                col_last <= (col == LAST_COL - 11'd1);
                in_line <= 1'b1;
              end
              if (in_sol && row == 12'd1) begin
                gap_length <= gap_count;
                flush_delay <= gap_count - 16'd1;
              end
            end else if (!in_line) begin
              gap_count <= gap_count_next;
            end
          end else if (state == DRAIN && out_eof) begin
            state <= IDLE;
          end
        end
        GAP: begin
          gap_count <= gap_count_next;
          if (gap_count == flush_delay) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (col_last) begin
            col <= '0;
            col_last <= 1'b0;
            wait_count <= '0;
            state <= GUARD;
          end else begin
            col <= col + 11'd1;
            col_last <= (col == LAST_COL - 11'd1);
          end
        end
        GUARD: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd2) begin
            state <= DRAIN;
          end
        end
        RECOVER: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd7) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign idle = (state == IDLE);

  // pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      abort <= abort_request;
      frame_start <= start && !abort_request;
    end
  end

  // bypass per frame
  // a frame may start while the last pixels of the one before are still in
  // the pipe, so the new setting waits for that frame's out_eof.
  logic frame_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bypass <= 1'b0;
      bypass <= 1'b0;
    end else begin
      if (start) begin
        frame_bypass <= cfg_bypass;
      end
      if (start && (state == IDLE || out_eof)) begin
        bypass <= cfg_bypass;
      end else if (out_eof) begin
        bypass <= frame_bypass;
      end
    end
  end

  // sticky status
  // status_clear is high for two clk cycles, so only its first cycle clears
  // to keep an event of the first cycle.
  logic [17:8] events;
  logic [17:8] sticky;
  logic [17:8] clear_seen;
  logic [17:8] clear_now;

  assign events = {
    dropped,
    gap_changed,
    lag_align_err,
    cal_align_err,
    gap_error,
    (running || would_start) && frame_check,
    (running || would_start) && line_check,
    drain_overrun,
    lag_underrun,
    cal_underrun
  };
  assign clear_now = status_clear[17:8] & ~clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
      clear_seen <= '0;
    end else begin
      sticky <= events | (sticky & ~clear_now);
      clear_seen <= status_clear[17:8];
    end
  end

  assign status = {sticky, 7'd0, idle};

  // frame counter
  // the upper half steps on a registered carry flag, so neither half needs
  // a 32-bit carry chain in one cycle.
  logic out_eof_seen;
  logic low_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_eof_seen <= 1'b0;
      low_full <= 1'b0;
      frame_count <= '0;
    end else begin
      out_eof_seen <= out_eof;
      if (out_eof_seen) begin
        frame_count[15:0] <= frame_count[15:0] + 16'd1;
        low_full <= (frame_count[15:0] == 16'hFFFE);
        if (low_full) begin
          frame_count[31:16] <= frame_count[31:16] + 16'd1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  beat_kinds: assert property (@(posedge clk) disable iff (!rst_n) !(w_valid && w_flush));
  start_or_abort: assert property (@(posedge clk) disable iff (!rst_n) !(frame_start && abort));
  flush_continuous: assert property (@(posedge clk) disable iff (!rst_n)
    (w_flush && !col_last && !abort_request) |=> w_flush);
  abort_recovers: assert property (@(posedge clk) disable iff (!rst_n) abort |-> (state == RECOVER || state == IDLE));
`endif

endmodule
