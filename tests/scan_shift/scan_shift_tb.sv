`timescale 1ns / 1ps

module scan_shift_tb;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [30:0] lfsr [8];
  int          cycles;
  int          config_file;

  // shift mode, both clocks at 50 ns in phase
  always #25 begin
    clk = ~clk;
    aclk = ~aclk;
  end

  ipp dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .pix_in_data   (16'd0),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_eof    (1'b0),
    .pix_in_sol    (1'b0),
    .pix_in_eol    (1'b0),
    .pix_out_data  (),
    .pix_out_valid (),
    .pix_out_sof   (),
    .pix_out_eof   (),
    .pix_out_sol   (),
    .pix_out_eol   (),
    .cal_in_data   (32'd0),
    .cal_in_sof    (1'b0),
    .cal_in_valid  (1'b0),
    .cal_in_ready  (),
    .lag_in_data   (32'd0),
    .lag_in_sof    (1'b0),
    .lag_in_valid  (1'b0),
    .lag_in_ready  (),
    .lag_out_data  (),
    .lag_out_sof   (),
    .lag_out_valid (),
    .lag_out_ready (1'b0),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  function automatic logic [30:0] step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  function automatic logic [7:0] head();
    logic [7:0] bits;
    for (int chain = 0; chain < 8; chain++)
      bits[chain] = lfsr[chain][30];
    return bits;
  endfunction

  // the cycle count is written by the check next to the run
  initial begin
    config_file = $fopen("scan_shift.cfg", "r");
    if (config_file == 0 || $fscanf(config_file, "%d", cycles) != 1) begin
      $display("scan_shift: no cycle count");
      $finish;
    end
    $fclose(config_file);

    for (int chain = 0; chain < 8; chain++)
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h0badf00d;
    scan_in = head();
    $display("in 0 %b", scan_in);

    // sample after each rising edge, then present the next bit
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      $display("out %0d %b", edge_count, scan_out);
      for (int chain = 0; chain < 8; chain++)
        lfsr[chain] = step(lfsr[chain]);
      scan_in = head();
      $display("in %0d %b", edge_count, scan_in);
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
