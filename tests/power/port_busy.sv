// Busy share of each SRAM port: bound into every ipp_sram instance, it counts
// the clk cycles of the run and the cycles in which the macro samples a
// selected request on each port (csb low at the rising edge), and prints them
// when the run ends. It reads the wrapper's own request registers, so it
// measures the RTL that it is bound into, gated or not.
module port_busy (
  input logic clk,
  input logic csb0,
  input logic csb1
);
  longint cycles = 0;
  longint busy0 = 0;
  longint busy1 = 0;
  longint ends0 = 0;
  longint ends1 = 0;
  logic   last0 = 1'b1;
  logic   last1 = 1'b1;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (csb0 === 1'b0) busy0 <= busy0 + 1;
    if (csb1 === 1'b0) busy1 <= busy1 + 1;
    if (last0 === 1'b0 && csb0 === 1'b1) ends0 <= ends0 + 1;
    if (last1 === 1'b0 && csb1 === 1'b1) ends1 <= ends1 + 1;
    last0 <= csb0;
    last1 <= csb1;
  end

  final
    $display("PORT_BUSY %m cycles %0d port0 %0d port1 %0d bursts0 %0d bursts1 %0d", cycles, busy0, busy1, ends0, ends1);
endmodule

bind ipp_sram port_busy u_port_busy (.clk(clk), .csb0(csb0), .csb1(csb1));

// Share of the clk cycles in which each clock gate of the low-power sources
// is open (enable high at the rising edge), bound into every ipp_clock_gate;
// the register file's gates count aclk cycles.
module gate_duty (
  input logic clk,
  input logic enable
);
  longint cycles = 0;
  longint open_cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) open_cycles <= open_cycles + 1;
  end

  final
    $display("GATE_DUTY %m cycles %0d open %0d", cycles, open_cycles);
endmodule

bind ipp_clock_gate gate_duty u_gate_duty (.clk(clk), .enable(enable));
