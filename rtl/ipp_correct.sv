module ipp_correct (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        w_valid,
  input  logic        w_flush,
  input  logic [15:0] w_data,
  input  logic [10:0] w_col,
  input  logic        w_row_first,
  input  logic        w_row_last,
  input  logic [31:0] cal_head,
  output logic        t_valid,
  output logic        t_flush,
  output logic [15:0] t_cf,
  output logic [10:0] t_col,
  output logic        t_row_first,
  output logic        t_row_last
);

  localparam logic [10:0] LAST_COL = 11'd1535;

  // beat kind per stage, index is the cycle
  logic [8:2] valid_stage;
  logic [8:2] flush_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      flush_stage <= '0;
    end else if (abort) begin
      valid_stage <= '0;
      flush_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[7:2], w_valid};
      flush_stage <= {flush_stage[7:2], w_flush};
    end
  end

  assign t_valid = valid_stage[8];
  assign t_flush = flush_stage[8];

  // position per stage
  logic [10:0] col_stage [2:8];
  logic [8:2]  first_stage;
  logic [8:2]  last_stage;
  logic [6:2]  defect_stage;

  always_ff @(posedge clk) begin
    col_stage[2] <= w_col;
    for (int i = 3; i <= 8; i++) begin
      col_stage[i] <= col_stage[i - 1];
    end
    first_stage <= {first_stage[7:2], w_row_first};
    last_stage <= {last_stage[7:2], w_row_last};
    defect_stage <= {defect_stage[5:2], w_valid && cal_head[31]};
  end

  assign t_col = col_stage[8];
  assign t_row_first = first_stage[8];
  assign t_row_last = last_stage[8];

  // offset subtract
  logic [16:0] difference;
  logic [15:0] signal;
  logic [15:0] gain;

  assign difference = {1'b0, w_data} - {2'b00, cal_head[30:16]};

  always_ff @(posedge clk) begin
    signal <= difference[16] ? 16'd0 : difference[15:0];
    gain <= cal_head[15:0];
  end

  // gain multiply
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  ipp_mul16 u_mul (
    .clk (clk),
    .a   ({1'b0, signal}),
    .b   ({1'b0, gain}),
    .p   (product)
  );

  // round and clip
  // both factors are below 2^16, so the product fits in 32 bits.
  logic [18:0] scaled;
  logic [15:0] c5;

  assign scaled = {1'b0, product[31:14]} + {18'd0, product[13]};

  always_ff @(posedge clk) begin
    c5 <= (scaled[18:16] != 3'd0) ? 16'hFFFF : scaled[15:0];
  end

  // neighbour registers
  logic [15:0] c6;
  logic [15:0] c_left;

  always_ff @(posedge clk) begin
    c6 <= c5;
    c_left <= c6;
  end

  // defect replacement
  // column 1535 takes its left neighbour twice and ignores whatever beat
  // stands in stage 5 behind it.
  logic [15:0] left;
  logic [15:0] right;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] pair_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] cf;
  logic [15:0] cf7;

  assign left = (col_stage[6] == 11'd0) ? c5 : c_left;
  assign right = (col_stage[6] == LAST_COL) ? c_left : c5;
  assign pair_sum = {1'b0, left} + {1'b0, right} + 17'd1;
  assign cf = defect_stage[6] ? pair_sum[16:1] : c6;

  always_ff @(posedge clk) begin
    cf7 <= cf;
    t_cf <= cf7;
  end

`ifndef SYNTHESIS
  beat_kinds: assert property (@(posedge clk) disable iff (!rst_n) !(t_valid && t_flush));
`endif

endmodule
