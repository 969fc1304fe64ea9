module ipp_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stage;

  // broken on purpose: the stages lack their asynchronous clear, so the
  // reset input never reaches the registers behind the synchronizer
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_reset;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_reset = reset_in_n;

  always_ff @(posedge clk)
    stage <= {stage[0], 1'b1};

  assign reset_out_n = stage[1] || test_mode;

endmodule
