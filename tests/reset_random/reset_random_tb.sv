`timescale 1ns / 1ps

module reset_random_tb;

  localparam int QUIET_CYCLES = 64;
  localparam int READ_STEPS = 50;
  localparam int CHANNELS = 5;
  localparam int REGISTERS = 13 + 4 * CHANNELS;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        aresetn = 1'b1;
  logic [15:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eof;
  logic        pix_out_sol;
  logic        pix_out_eol;
  logic        cal_in_ready;
  logic        lag_in_ready;
  logic [31:0] lag_out_data;
  logic        lag_out_sof;
  logic        lag_out_valid;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic [7:0]  scan_out;

  // func periods, aclk rising with every second clk edge
  always #6.25 clk = ~clk;

  initial begin
    #6.25;
    forever begin
      aclk = ~aclk;
      #12.5;
    end
  end

  int cycle = 0;
  int acycle = 0;

  always @(posedge clk) cycle++;
  always @(posedge aclk) acycle++;

  ipp dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .pix_in_data   (16'd0),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_eof    (1'b0),
    .pix_in_sol    (1'b0),
    .pix_in_eol    (1'b0),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eof   (pix_out_eof),
    .pix_out_sol   (pix_out_sol),
    .pix_out_eol   (pix_out_eol),
    .cal_in_data   (32'd0),
    .cal_in_sof    (1'b0),
    .cal_in_valid  (1'b0),
    .cal_in_ready  (cal_in_ready),
    .lag_in_data   (32'd0),
    .lag_in_sof    (1'b0),
    .lag_in_valid  (1'b0),
    .lag_in_ready  (lag_in_ready),
    .lag_out_data  (lag_out_data),
    .lag_out_sof   (lag_out_sof),
    .lag_out_valid (lag_out_valid),
    .lag_out_ready (1'b1),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // output rules
  typedef struct {
    string name;
    int    samples;
    int    wrong;
    realtime first;
  } rule_t;

  rule_t rules [13];
  bit    judging = 1'b0;
  bit    requests = 1'b0;
  int    core_release = 1 << 30;
  bit    ready_rose [2];
  int    core_from = 0;
  int    axi_from = 0;

  function automatic void judge(int slot, string name, logic value, logic expected);
    rules[slot].name = name;
    rules[slot].samples++;
    if (value !== expected) begin
      if (rules[slot].wrong == 0) rules[slot].first = $realtime;
      rules[slot].wrong++;
    end
  endfunction

  // a stream ready is low until two cycles after release, then high while the
  // stream waits for its first word
  function automatic void judge_ready(int slot, string name, logic value, int index);
    if (!rst_n || cycle <= core_release + 2) begin
      judge(slot, name, value, 1'b0);
    end else begin
      if (value === 1'b1) ready_rose[index] = 1'b1;
      judge(slot, name, value, ready_rose[index] ? 1'b1 : value);
    end
  endfunction

  function automatic void sample();
    if (cycle >= core_from) begin
      judge(0, "pix_out_valid", pix_out_valid, 1'b0);
      judge(1, "pix_out_sof", pix_out_sof, 1'b0);
      judge(2, "pix_out_eof", pix_out_eof, 1'b0);
      judge(3, "pix_out_sol", pix_out_sol, 1'b0);
      judge(4, "pix_out_eol", pix_out_eol, 1'b0);
      judge(5, "lag_out_valid", lag_out_valid, 1'b0);
      judge_ready(6, "cal_in_ready", cal_in_ready, 0);
      judge_ready(7, "lag_in_ready", lag_in_ready, 1);
    end
    if (!requests && acycle >= axi_from) begin
      judge(8, "s_axi_awready", s_axi_awready, 1'b0);
      judge(9, "s_axi_wready", s_axi_wready, 1'b0);
      judge(10, "s_axi_bvalid", s_axi_bvalid, 1'b0);
      judge(11, "s_axi_arready", s_axi_arready, 1'b0);
      judge(12, "s_axi_rvalid", s_axi_rvalid, 1'b0);
    end
  endfunction

  always @(negedge clk)
    if (judging) sample();

  // register reads
  task automatic astep();
    @(negedge clk);
    while (!aclk) @(negedge clk);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done;
    bit ar_taken;
    data = 'x;
    resp = 'x;
    ar_done = 1'b0;
    ar_taken = 1'b0;
    astep();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    for (int step = 0; step < READ_STEPS; step++) begin
      astep();
      if (ar_taken) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (s_axi_rready) begin
        s_axi_rready = 1'b0;
        break;
      end
      ar_taken = !ar_done && s_axi_arready === 1'b1;
      if (ar_done && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        s_axi_rready = 1'b1;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  function automatic logic [11:0] register_address(int index);
    logic [11:0] fixed [13] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
                                12'h01C, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034};
    if (index < 13) return fixed[index];
    return 12'h100 + 12'(4 * (index - 13));
  endfunction

  // a few registers and memory words before reset show the drawn start
  task automatic show_start();
    $display("reset_random: start frame_count %h", dut.u_frame.frame_count);
    $display("reset_random: start frame_state %h", dut.u_frame.state);
    $display("reset_random: start lag_alpha_word %h", dut.u_regs.g_word[1].value);
    $display("reset_random: start axi_state %h", dut.u_regs.state);
    $display("reset_random: start pix_out_valid %b", pix_out_valid);
    $display("reset_random: start s_axi_rvalid %b", s_axi_rvalid);
    $display("reset_random: start cal0_word0 %h", dut.u_cal_fifo.u_cal0.u_macro.mem[0]);
    $display("reset_random: start lag1_word511 %h", dut.u_lag.u_lag1.u_macro.mem[511]);
    $display("reset_random: start act0_word100 %h", dut.u_window.u_act0.u_macro.mem[100]);
    $display("reset_random: start dly1_word7 %h", dut.u_row_delay.u_dly1.u_macro.mem[7]);
  endtask

  initial begin
    int seed;
    int rst_cycles;
    int aresetn_cycles;
    realtime phase;
    logic [31:0] data;
    logic [1:0] resp;

    seed = 1;
    rst_cycles = 4;
    aresetn_cycles = 4;
    void'($value$plusargs("sram_seed=%d", seed));
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("aresetn_cycles=%d", aresetn_cycles));
    $display("reset_random: seed %0d, rst_n %0d clk cycles, aresetn %0d aclk cycles", seed, rst_cycles, aresetn_cycles);

    // both resets assert together before the first clock edge, at a phase
    // drawn from the seed, so that no edge moves the drawn state first
    phase = 0.5 + 0.25 * (seed % 21);
    #(phase - 0.1);
    show_start();

    // A synchronized reset that is already low in the drawn state gives the
    // simulator no edge, so its flops keep their drawn values until the first
    // clock edge, where hardware would hold them in reset from power-up. Their
    // outputs are judged from that edge.
    if (dut.core_rst_n !== 1'b1) begin
      core_from = 1;
      $display("reset_random: core reset net low in the drawn state, judged from the first clk edge");
    end
    if (dut.axi_rst_n !== 1'b1) begin
      axi_from = 1;
      $display("reset_random: register reset net low in the drawn state, judged from the first aclk edge");
    end
    #0.1;
    rst_n = 1'b0;
    aresetn = 1'b0;
    #0.01;
    judging = 1'b1;
    sample();

    fork
      begin
        #(12.5 * rst_cycles - 0.01);
        rst_n = 1'b1;
        core_release = cycle;
      end
      begin
        #(25.0 * aresetn_cycles - 0.01);
        aresetn = 1'b1;
      end
    join

    repeat (QUIET_CYCLES) @(posedge clk);
    foreach (ready_rose[index])
      if (!ready_rose[index]) rules[6 + index].wrong++;
    requests = 1'b1;
    for (int index = 0; index < REGISTERS; index++) begin
      axi_read(register_address(index), data, resp);
      $display("reset_random: register %03h %h %b", register_address(index), data, resp);
    end
    repeat (8) @(posedge clk);
    judging = 1'b0;

    foreach (rules[slot])
      if (rules[slot].name != "")
        $display("reset_random: output %s samples %0d wrong %0d first %0.3f", rules[slot].name,
                 rules[slot].samples, rules[slot].wrong, rules[slot].wrong ? rules[slot].first : -1.0);
    $display("reset_random: done");
    $finish;
  end

endmodule
