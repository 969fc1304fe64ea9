module ipp_mul16 (
  input  logic               clk,
  input  logic signed [16:0] a,
  input  logic signed [16:0] b,
  output logic signed [33:0] p
);

  logic signed [25:0] low_product;
  logic signed [24:0] high_product;

  // partial products on the two halves of b
  always_ff @(posedge clk) begin
    low_product  <= a * $signed({1'b0, b[8:0]});
    high_product <= a * $signed(b[16:9]);
  end

  // final addition
  always_ff @(posedge clk)
    p <= $signed({high_product, 9'd0}) + 34'(low_product);

endmodule
