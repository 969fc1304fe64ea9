// The rule of tests/power/port_clocks.sv at the pins of the SRAM macros of
// the flat netlist, which keeps no ipp_sram wrapper to bind into. Errors name
// port_clocks, as in the RTL runs.
module port_clocks_netlist #(
  parameter bit USE_PORT1 = 1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       test_mode,
  input logic       clk0,
  input logic       clk1,
  input logic       csb0,
  input logic       csb1,
  input logic       web0,
  input logic [8:0] addr0,
  input logic [8:0] addr1
);
  logic [1:0] stage;
  logic       unit_rst_n;
  logic       test_enable;

  // the core reset synchronizer, released by test_mode
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};

  assign unit_rst_n = stage[1] || test_mode;
  assign test_enable = scan_en || test_mode;

  logic   expect0 = 1'b0;
  logic   expect1 = 1'b0;
  longint expected0 = 0;
  longint expected1 = 0;
  longint edges0 = 0;
  longint edges1 = 0;
  longint unknown0 = 0;
  longint unknown1 = 0;
  longint unknown_edges0 = 0;
  longint unknown_edges1 = 0;

  // The gate's latch, open while the clock is low. Unlike the RTL check the
  // enables are taken in four states: a register without reset (addr1 before
  // port 1's first read) leaves the gate's enable unknown, and the cell
  // model then gives an x pulse on the macro clock. Such cycles and pulses
  // are counted apart, and only definite requests and edges are compared.
  always @*
    if (clk === 1'b0) begin
      expect0 = !csb0 || !unit_rst_n || test_enable;
      expect1 = USE_PORT1 ? (!csb1 || !unit_rst_n || test_enable
                             || (!csb0 && !web0 && addr0[8:2] == addr1[8:2])) : 1'b0;
    end

  always @(posedge clk) begin
    if (expect0 === 1'b1) expected0 <= expected0 + 1;
    else if (expect0 !== 1'b0) unknown0 <= unknown0 + 1;
    if (expect1 === 1'b1) expected1 <= expected1 + 1;
    else if (expect1 !== 1'b0) unknown1 <= unknown1 + 1;
  end

  // Nets settle from x at time 0, and a tied pin rises there without a
  // clock, so edges count only after time 0.
  always @(posedge clk0)
    if ($realtime > 0) begin
      if (expect0 === 1'b1) edges0 <= edges0 + 1;
      else if (expect0 !== 1'b0) unknown_edges0 <= unknown_edges0 + 1;
      if (expect0 === 1'b0)
        $error("port_clocks: %m clk0 edge without a request (csb0 %b, rst_n %b)", csb0, unit_rst_n);
      else if (expect0 === 1'b1 && clk0 !== 1'b1)
        $error("port_clocks: %m clk0 %b at a request (csb0 %b, rst_n %b)", clk0, csb0, unit_rst_n);
    end

  always @(posedge clk1)
    if ($realtime > 0) begin
      if (expect1 === 1'b1) edges1 <= edges1 + 1;
      else if (expect1 !== 1'b0) unknown_edges1 <= unknown_edges1 + 1;
      if (expect1 === 1'b0)
        $error("port_clocks: %m clk1 edge without a request (csb1 %b, rst_n %b)", csb1, unit_rst_n);
      else if (expect1 === 1'b1 && clk1 !== 1'b1)
        $error("port_clocks: %m clk1 %b at a request (csb1 %b, rst_n %b)", clk1, csb1, unit_rst_n);
    end

  final begin
    if (edges0 != expected0) $error("port_clocks: %m %0d clk0 edges for %0d requests", edges0, expected0);
    if (edges1 != expected1) $error("port_clocks: %m %0d clk1 edges for %0d requests", edges1, expected1);
    $display("PORT_CLOCKS %m clk0 %0d edges for %0d requests, clk1 %0d edges for %0d requests, unknown enable clk0 %0d edges in %0d cycles, clk1 %0d edges in %0d cycles",
             edges0, expected0, edges1, expected1, unknown_edges0, unknown0, unknown_edges1, unknown1);
  end
endmodule

// Each macro's own pins stand for the wrapper's signals of the same names.
// The other signals come from the testbench. Its clk reaches the CLK pin of
// every gate cell through clock buffers and pairs of inverters, so with the
// delay-free cell models its phases are the gate's. The test enable is
// scan_en or test_mode, as the RTL gives every wrapper, and the unit reset
// is core_rst_n rebuilt from rst_n and test_mode by the synchronizer above.

// the calibration FIFO and the lag memory read on port 1
bind sky130_sram_2kbyte_1rw1r_32x512_8 : ipp_tb.dut.\u_cal_fifo.u_cal0.u_macro , ipp_tb.dut.\u_cal_fifo.u_cal1.u_macro ,
    ipp_tb.dut.\u_lag.u_lag0.u_macro , ipp_tb.dut.\u_lag.u_lag1.u_macro
  port_clocks_netlist #(.USE_PORT1(1'b1)) u_port_clocks (
    .clk       (ipp_tb.clk),
    .rst_n     (ipp_tb.rst_n),
    .scan_en   (ipp_tb.scan_en),
    .test_mode (ipp_tb.test_mode),
    .clk0      (clk0),
    .clk1      (clk1),
    .csb0      (csb0),
    .csb1      (csb1),
    .web0      (web0),
    .addr0     (addr0),
    .addr1     (addr1)
  );

// the row delay and the line buffer leave port 1 unused
bind sky130_sram_2kbyte_1rw1r_32x512_8 : ipp_tb.dut.\u_row_delay.u_dly0.u_macro , ipp_tb.dut.\u_row_delay.u_dly1.u_macro ,
    ipp_tb.dut.\u_window.u_act0.u_macro , ipp_tb.dut.\u_window.u_act1.u_macro
  port_clocks_netlist #(.USE_PORT1(1'b0)) u_port_clocks (
    .clk       (ipp_tb.clk),
    .rst_n     (ipp_tb.rst_n),
    .scan_en   (ipp_tb.scan_en),
    .test_mode (ipp_tb.test_mode),
    .clk0      (clk0),
    .clk1      (clk1),
    .csb0      (csb0),
    .csb1      (csb1),
    .web0      (web0),
    .addr0     (addr0),
    .addr1     (addr1)
  );
