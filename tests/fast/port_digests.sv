// A digest per port, cycle by cycle, and one of the transfers that the
// port's handshake carries, so that a handshake that only moved in time is
// told apart from one that carries other data.
module port_digest #(
  parameter string NAME = "",
  parameter int    WIDTH = 1,
  parameter int    DATA = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] pins,
  input logic             transfer,
  input logic [DATA-1:0]  data
);
  logic [31:0] cycle_digest = 32'hffff_ffff;
  logic [31:0] transfer_digest = 32'hffff_ffff;
  longint      transfers = 0;

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [WIDTH+DATA-1:0] value, int bits);
    for (int bit_index = 0; bit_index < bits; bit_index++)
      crc = (crc >> 1) ^ ((crc[0] ^ value[bit_index]) ? 32'hedb8_8320 : 32'd0);
    return crc;
  endfunction

  always @(posedge clk) begin
    cycle_digest <= crc_step(cycle_digest, {{DATA{1'b0}}, pins}, WIDTH);
    if (transfer) begin
      transfer_digest <= crc_step(transfer_digest, {{WIDTH{1'b0}}, data}, DATA);
      transfers <= transfers + 1;
    end
  end

  final
    $display("PORT_DIGEST %s cycles %08x transfers %0d %08x", NAME, cycle_digest, transfers, transfer_digest);
endmodule

module port_digests (
  input logic        clk,
  input logic        aclk,
  input logic [15:0] pix_out_data,
  input logic        pix_out_valid,
  input logic        pix_out_sof,
  input logic        pix_out_eof,
  input logic        pix_out_sol,
  input logic        pix_out_eol,
  input logic [31:0] cal_in_data,
  input logic        cal_in_sof,
  input logic        cal_in_valid,
  input logic        cal_in_ready,
  input logic [31:0] lag_in_data,
  input logic        lag_in_sof,
  input logic        lag_in_valid,
  input logic        lag_in_ready,
  input logic [31:0] lag_out_data,
  input logic        lag_out_sof,
  input logic        lag_out_valid,
  input logic        lag_out_ready,
  input logic [11:0] s_axi_awaddr,
  input logic        s_axi_awvalid,
  input logic        s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0]  s_axi_wstrb,
  input logic        s_axi_wvalid,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_bready,
  input logic [11:0] s_axi_araddr,
  input logic        s_axi_arvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic        s_axi_rready,
  input logic [7:0]  scan_out
);
  port_digest #(.NAME("pix_out"), .WIDTH(21), .DATA(20)) u_pix_out (
    .clk(clk), .pins({pix_out_data, pix_out_valid, pix_out_sof, pix_out_eof, pix_out_sol, pix_out_eol}),
    .transfer(pix_out_valid), .data({pix_out_data, pix_out_sof, pix_out_eof, pix_out_sol, pix_out_eol}));

  port_digest #(.NAME("cal_in"), .WIDTH(1), .DATA(33)) u_cal_in (
    .clk(clk), .pins(cal_in_ready), .transfer(cal_in_valid && cal_in_ready), .data({cal_in_sof, cal_in_data}));

  port_digest #(.NAME("lag_in"), .WIDTH(1), .DATA(33)) u_lag_in (
    .clk(clk), .pins(lag_in_ready), .transfer(lag_in_valid && lag_in_ready), .data({lag_in_sof, lag_in_data}));

  port_digest #(.NAME("lag_out"), .WIDTH(34), .DATA(33)) u_lag_out (
    .clk(clk), .pins({lag_out_valid, lag_out_sof, lag_out_data}), .transfer(lag_out_valid && lag_out_ready),
    .data({lag_out_sof, lag_out_data}));

  port_digest #(.NAME("s_axi_aw"), .WIDTH(1), .DATA(12)) u_axi_aw (
    .clk(aclk), .pins(s_axi_awready), .transfer(s_axi_awvalid && s_axi_awready), .data(s_axi_awaddr));

  port_digest #(.NAME("s_axi_w"), .WIDTH(1), .DATA(36)) u_axi_w (
    .clk(aclk), .pins(s_axi_wready), .transfer(s_axi_wvalid && s_axi_wready), .data({s_axi_wstrb, s_axi_wdata}));

  port_digest #(.NAME("s_axi_b"), .WIDTH(3), .DATA(2)) u_axi_b (
    .clk(aclk), .pins({s_axi_bvalid, s_axi_bresp}), .transfer(s_axi_bvalid && s_axi_bready), .data(s_axi_bresp));

  port_digest #(.NAME("s_axi_ar"), .WIDTH(1), .DATA(12)) u_axi_ar (
    .clk(aclk), .pins(s_axi_arready), .transfer(s_axi_arvalid && s_axi_arready), .data(s_axi_araddr));

  port_digest #(.NAME("s_axi_r"), .WIDTH(35), .DATA(34)) u_axi_r (
    .clk(aclk), .pins({s_axi_rvalid, s_axi_rresp, s_axi_rdata}), .transfer(s_axi_rvalid && s_axi_rready),
    .data({s_axi_rresp, s_axi_rdata}));

  port_digest #(.NAME("scan_out"), .WIDTH(8), .DATA(1)) u_scan_out (
    .clk(clk), .pins(scan_out), .transfer(1'b0), .data(1'b0));
endmodule

bind ipp port_digests u_port_digests (.*);
