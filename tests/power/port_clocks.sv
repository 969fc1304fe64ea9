// Edges at the macro clock pins of the gated wrappers. A gate passes the
// rising edge that follows a low phase in which its enable (csb low, the
// unit in reset, the test enable, or for port 1 a port 0 write into the row
// of port 1's last address) was high; the check models that, flags any other edge and
// compares the counts. An unused port must see no edge. Bound into ipp_sram
// of the low-power sources; errors name port_clocks.
module port_clocks #(
  parameter bit USE_PORT1 = 1
) (
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic clk0,
  input logic clk1,
  input logic csb0,
  input logic csb1,
  input logic web0,
  input logic [8:0] addr0,
  input logic [8:0] addr1
);
  logic   expect0 = 1'b0;
  logic   expect1 = 1'b0;
  longint expected0 = 0;
  longint expected1 = 0;
  longint edges0 = 0;
  longint edges1 = 0;

  // the gate's latch, open while the clock is low
  always @*
    if (clk === 1'b0) begin
      expect0 = csb0 === 1'b0 || rst_n === 1'b0 || test_enable === 1'b1;
      expect1 = USE_PORT1 && (csb1 === 1'b0 || rst_n === 1'b0 || test_enable === 1'b1
                              || (csb0 === 1'b0 && web0 === 1'b0 && addr0[8:2] === addr1[8:2]));
    end

  always @(posedge clk) begin
    if (expect0) expected0 <= expected0 + 1;
    if (expect1) expected1 <= expected1 + 1;
  end

  always @(posedge clk0) begin
    edges0 <= edges0 + 1;
    if (!expect0) $error("port_clocks: %m clk0 edge without a request (csb0 %b, rst_n %b)", csb0, rst_n);
  end

  always @(posedge clk1) begin
    edges1 <= edges1 + 1;
    if (!expect1) $error("port_clocks: %m clk1 edge without a request (csb1 %b, rst_n %b)", csb1, rst_n);
  end

  final begin
    if (edges0 != expected0) $error("port_clocks: %m %0d clk0 edges for %0d requests", edges0, expected0);
    if (edges1 != expected1) $error("port_clocks: %m %0d clk1 edges for %0d requests", edges1, expected1);
    $display("PORT_CLOCKS %m clk0 %0d edges for %0d requests, clk1 %0d edges for %0d requests",
             edges0, expected0, edges1, expected1);
  end
endmodule

bind ipp_sram port_clocks #(.USE_PORT1(USE_PORT1)) u_port_clocks (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_enable (test_enable),
  .clk0        (clk0),
  .clk1        (clk1),
  .csb0        (csb0),
  .csb1        (csb1),
  .web0        (web0),
  .addr0       (addr0),
  .addr1       (addr1)
);
