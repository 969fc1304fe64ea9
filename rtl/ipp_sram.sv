module ipp_sram #(
  parameter bit USE_PORT1 = 1
) (
  input  logic        clk,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  // port 1 inputs are left open when USE_PORT1 is 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        p1_enable,
  input  logic [8:0]  p1_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] p0_rdata,
  output logic        p0_rvalid,
  output logic [31:0] p1_rdata,
  output logic        p1_rvalid
);

  logic        csb0;
  logic        web0;
  logic [8:0]  addr0;
  logic [31:0] din0;
  logic [31:0] dout0;
  logic        csb1;
  logic [8:0]  addr1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] dout1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  read0_pipe;

  // port 0 request register
  always_ff @(posedge clk) begin
    csb0  <= !p0_enable;
    web0  <= !p0_write;
    addr0 <= p0_addr;
    din0  <= p0_wdata;
  end

  // port 0 read tracking and capture
  always_ff @(posedge clk) begin
    read0_pipe <= {read0_pipe[0], p0_enable && !p0_write};
    p0_rvalid  <= read0_pipe[1];
    p0_rdata   <= dout0;
  end

  // port 1
  if (USE_PORT1) begin : g_port1
    logic [1:0] read1_pipe;

    always_ff @(posedge clk) begin
      csb1  <= !p1_enable;
      addr1 <= p1_addr;
    end

    always_ff @(posedge clk) begin
      read1_pipe <= {read1_pipe[0], p1_enable};
      p1_rvalid  <= read1_pipe[1];
      p1_rdata   <= dout1;
    end
  end else begin : g_no_port1
    assign csb1      = 1'b1;
    assign addr1     = '0;
    assign p1_rdata  = '0;
    assign p1_rvalid = 1'b0;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
