module ipp_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_in_n)
    if (!reset_in_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};

  // test mode holds the reset released for scan shift
  assign reset_out_n = stage[1] || test_mode;

endmodule
