`timescale 1ns / 1ps

module reset_x_tb;

  localparam int CHECK_CYCLES = 200;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eof;
  logic        pix_out_sol;
  logic        pix_out_eol;
  logic        cal_in_ready;
  logic        lag_in_ready;
  logic        lag_out_sof;
  logic        lag_out_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [7:0]  scan_out;
  logic        rst_released = 1'b0;
  logic        aresetn_released = 1'b0;

  // func periods, aclk rising with every second clk edge
  always #6.25 clk = ~clk;

  initial begin
    #6.25;
    forever begin
      aclk = ~aclk;
      #12.5;
    end
  end

  // data and flags are unknown while their valid is low
  ipp dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .pix_in_data   ('x),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'bx),
    .pix_in_eof    (1'bx),
    .pix_in_sol    (1'bx),
    .pix_in_eol    (1'bx),
    .pix_out_data  (),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eof   (pix_out_eof),
    .pix_out_sol   (pix_out_sol),
    .pix_out_eol   (pix_out_eol),
    .cal_in_data   ('x),
    .cal_in_sof    (1'bx),
    .cal_in_valid  (1'b0),
    .cal_in_ready  (cal_in_ready),
    .lag_in_data   ('x),
    .lag_in_sof    (1'bx),
    .lag_in_valid  (1'b0),
    .lag_in_ready  (lag_in_ready),
    .lag_out_data  (),
    .lag_out_sof   (lag_out_sof),
    .lag_out_valid (lag_out_valid),
    .lag_out_ready (1'b0),
    .s_axi_awaddr  ('x),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('x),
    .s_axi_wstrb   ('x),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('x),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  // each reset held for its minimum length from time 0
  initial begin
    repeat (4) @(posedge clk);
    #3 rst_n = 1'b1;
    rst_released = 1'b1;
  end

  initial begin
    repeat (4) @(posedge aclk);
    #3 aresetn = 1'b1;
    aresetn_released = 1'b1;
  end

  typedef struct {
    string name;
    int    unknown;
    realtime first;
  } watch_t;

  watch_t watched [17];

  task automatic sample(int slot, string name, logic [7:0] value);
    watched[slot].name = name;
    if ($isunknown(value)) begin
      if (watched[slot].unknown == 0)
        watched[slot].first = $realtime;
      watched[slot].unknown++;
    end
  endtask

  // sampled mid-cycle of clk from the release of both resets
  initial begin
    wait (rst_released && aresetn_released);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample(0, "pix_out_valid", {7'd0, pix_out_valid});
      sample(1, "pix_out_sof", {7'd0, pix_out_sof});
      sample(2, "pix_out_eof", {7'd0, pix_out_eof});
      sample(3, "pix_out_sol", {7'd0, pix_out_sol});
      sample(4, "pix_out_eol", {7'd0, pix_out_eol});
      sample(5, "cal_in_ready", {7'd0, cal_in_ready});
      sample(6, "lag_in_ready", {7'd0, lag_in_ready});
      sample(7, "lag_out_valid", {7'd0, lag_out_valid});
      sample(8, "lag_out_sof", {7'd0, lag_out_sof});
      sample(9, "s_axi_awready", {7'd0, s_axi_awready});
      sample(10, "s_axi_wready", {7'd0, s_axi_wready});
      sample(11, "s_axi_bvalid", {7'd0, s_axi_bvalid});
      sample(12, "s_axi_bresp", {6'd0, s_axi_bresp});
      sample(13, "s_axi_arready", {7'd0, s_axi_arready});
      sample(14, "s_axi_rvalid", {7'd0, s_axi_rvalid});
      sample(15, "s_axi_rresp", {6'd0, s_axi_rresp});
      sample(16, "scan_out", scan_out);
    end
    foreach (watched[slot])
      $display("reset_x: %s samples %0d unknown %0d first %0.3f",
               watched[slot].name, CHECK_CYCLES, watched[slot].unknown,
               watched[slot].unknown ? watched[slot].first : -1.0);
    $display("reset_x: done");
    $finish;
  end

endmodule
