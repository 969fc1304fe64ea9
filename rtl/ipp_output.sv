module ipp_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        enable,
  input  logic        bypass,
  // the east stream follows d_valid, which arrives with the residual of the same pixel
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        r_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] rn,
  input  logic [31:0] rl,
  input  logic [15:0] cfg_sn,
  input  logic [15:0] cfg_sl,
  input  logic        d_valid,
  input  logic [15:0] d_cf,
  input  logic        d_sof,
  input  logic        d_eof,
  input  logic        d_sol,
  input  logic        d_eol,
  output logic [15:0] pix_out_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eof,
  output logic        pix_out_sol,
  output logic        pix_out_eol,
  output logic        out_eof
);

  logic signed [16:0] rn_sat;
  logic signed [16:0] rl_sat;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] scaled_n;
  logic signed [33:0] scaled_l;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [22:0] difference;
  logic        [15:0] result;
  logic               valid_result;
  logic        [15:0] result_data;
  logic        [3:0]  result_flags;
  logic               east_next;

  // saturate to 16 bits
  function automatic logic signed [16:0] sat_s16(logic [31:0] value);
    if (!value[31] && value[30:15] != 16'h0000)
      return 17'sd32767;
    else if (value[31] && value[30:15] != 16'hffff)
      return -17'sd32768;
    else
      return 17'(signed'(value[15:0]));
  endfunction

  assign rn_sat = sat_s16(rn);
  assign rl_sat = sat_s16(rl);

  // rescale
  ipp_mul16 u_mul_n (
    .clk (clk),
    .a   (rn_sat),
    .b   ($signed({1'b0, cfg_sn})),
    .p   (scaled_n)
  );

  ipp_mul16 u_mul_l (
    .clk (clk),
    .a   (rl_sat),
    .b   ($signed({1'b0, cfg_sl})),
    .p   (scaled_l)
  );

  // subtract and clip
  assign difference = $signed({7'd0, d_cf}) - 23'($signed(scaled_n[33:12])) - 23'($signed(scaled_l[33:12]));

  always_comb
    if (bypass)
      result = d_cf;
    else if (difference < 0)
      result = 16'd0;
    else if (difference > 23'sd65535)
      result = 16'hffff;
    else
      result = difference[15:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_result <= 1'b0;
    else
      valid_result <= d_valid && !abort;

  always_ff @(posedge clk)
    if (d_valid)
      result_data <= result;

  always_ff @(posedge clk)
    result_flags <= {d_sof, d_eof, d_sol, d_eol};

  // east output register
  assign east_next = valid_result && enable && !abort;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pix_out_valid <= 1'b0;
      pix_out_sof   <= 1'b0;
      pix_out_eof   <= 1'b0;
      pix_out_sol   <= 1'b0;
      pix_out_eol   <= 1'b0;
    end else begin
      pix_out_valid <= east_next;
      pix_out_sof   <= east_next && result_flags[3];
      pix_out_eof   <= east_next && result_flags[2];
      pix_out_sol   <= east_next && result_flags[1];
      pix_out_eol   <= east_next && result_flags[0];
    end

  always_ff @(posedge clk)
    if (valid_result)
      pix_out_data <= result_data;

  assign out_eof = pix_out_eof;

endmodule
