module ipp_layer2 #(
  parameter int C1 = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            abort,
  input  logic            h_valid,
  input  logic [8*C1-1:0] h,
  input  logic [8*C1-1:0] cfg_w2n,
  input  logic [8*C1-1:0] cfg_w2l,
  input  logic [31:0]     cfg_b2n,
  input  logic [31:0]     cfg_b2l,
  output logic            r_valid,
  output logic [31:0]     rn,
  output logic [31:0]     rl
);

  logic               valid_products;
  logic               valid_sum;
  logic signed [14:0] product_n [C1];
  logic signed [14:0] product_l [C1];
  logic signed [31:0] sum_n;
  logic signed [31:0] sum_l;
  logic        [31:0] residual_n;
  logic        [31:0] residual_l;

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_products <= 1'b0;
      valid_sum      <= 1'b0;
      r_valid        <= 1'b0;
    end else begin
      valid_products <= h_valid && !abort;
      valid_sum      <= valid_products && !abort;
      r_valid        <= valid_sum && !abort;
    end

  // products, h is 0 to 127
  always_ff @(posedge clk)
    if (h_valid)
      for (int c = 0; c < C1; c++) begin
        product_n[c] <= $signed(cfg_w2n[8*c +: 8]) * $signed({1'b0, h[8*c +: 7]});
        product_l[c] <= $signed(cfg_w2l[8*c +: 8]) * $signed({1'b0, h[8*c +: 7]});
      end

  // sums with bias, wrapping at 32 bits
  always_comb begin
    sum_n = $signed(cfg_b2n);
    sum_l = $signed(cfg_b2l);
    for (int c = 0; c < C1; c++) begin
      sum_n = sum_n + 32'(product_n[c]);
      sum_l = sum_l + 32'(product_l[c]);
    end
  end

  always_ff @(posedge clk)
    if (valid_products) begin
      residual_n <= sum_n;
      residual_l <= sum_l;
    end

  // transport register
  always_ff @(posedge clk)
    if (valid_sum) begin
      rn <= residual_n;
      rl <= residual_l;
    end

endmodule
