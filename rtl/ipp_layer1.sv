module ipp_layer1 #(
  parameter int C1 = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             abort,
  input  logic             win_valid,
  input  logic [71:0]      win_pix,
  input  logic [7:0]       win_lag,
  input  logic [72*C1-1:0] cfg_w1,
  input  logic [8*C1-1:0]  cfg_wl,
  input  logic [32*C1-1:0] cfg_b1,
  input  logic [4:0]       cfg_rq,
  output logic             h_valid,
  output logic [8*C1-1:0]  h
);

  logic valid_products;
  logic valid_sum;

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_products <= 1'b0;
      valid_sum      <= 1'b0;
      h_valid        <= 1'b0;
    end else begin
      valid_products <= win_valid && !abort;
      valid_sum      <= valid_products && !abort;
      h_valid        <= valid_sum && !abort;
    end

  for (genvar c = 0; c < C1; c++) begin : g_channel
    logic signed [7:0]  pix    [10];
    logic signed [7:0]  weight [10];
    logic signed [15:0] product [10];
    logic signed [16:0] pair_sum [5];
    logic signed [31:0] acc;
    logic        [31:0] shifted;
    logic        [6:0]  level;

    // taps 0 to 8 and the lag tap as tap 9
    for (genvar t = 0; t < 9; t++) begin : g_tap
      assign pix[t]    = win_pix[8*t +: 8];
      assign weight[t] = cfg_w1[72*c + 8*t +: 8];
    end
    assign pix[9]    = win_lag;
    assign weight[9] = cfg_wl[8*c +: 8];

    // products summed in pairs
    for (genvar t = 0; t < 10; t++) begin : g_product
      assign product[t] = pix[t] * weight[t];
    end

    always_ff @(posedge clk)
      if (win_valid)
        for (int k = 0; k < 5; k++)
          pair_sum[k] <= 17'(product[2*k]) + 17'(product[2*k+1]);

    // rest of the sum and bias, wrapping at 32 bits
    always_ff @(posedge clk)
      if (valid_products)
        acc <= $signed(cfg_b1[32*c +: 32]) + 32'(pair_sum[0]) + 32'(pair_sum[1]) + 32'(pair_sum[2])
               + 32'(pair_sum[3]) + 32'(pair_sum[4]);

    // relu, requantize and clip
    assign shifted = acc[31] ? 32'd0 : 32'(acc) >> cfg_rq;
    assign level   = (shifted > 32'd127) ? 7'd127 : shifted[6:0];

    always_ff @(posedge clk)
      if (valid_sum)
        h[8*c +: 7] <= level;

    assign h[8*c + 7] = 1'b0;
  end

endmodule
