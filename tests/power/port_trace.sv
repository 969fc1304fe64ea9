// Digest of every output port of the block, cycle by cycle: a CRC-32 over
// the outputs at each rising clk edge, printed when
// the run ends, so that two sources can be compared on the same bench run.
module port_trace (
  input logic clk,
  input logic aclk,
  input logic [105:0] outputs
);
  logic [31:0] digest = 32'hffff_ffff;
  longint      cycles = 0;

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [105:0] value);
    for (int bit_index = 0; bit_index < 106; bit_index++)
      crc = (crc >> 1) ^ ((crc[0] ^ value[bit_index]) ? 32'hedb8_8320 : 32'd0);
    return crc;
  endfunction

  always @(posedge clk) begin
    digest <= crc_step(digest, outputs);
    cycles <= cycles + 1;
  end

  final
    $display("PORT_TRACE cycles %0d digest %08x", cycles, digest);
endmodule

bind ipp port_trace u_port_trace (
  .clk     (clk),
  .aclk    (aclk),
  .outputs ({pix_out_data, pix_out_valid, pix_out_sof, pix_out_eof, pix_out_sol, pix_out_eol,
             cal_in_ready, lag_in_ready, lag_out_data, lag_out_sof, lag_out_valid,
             s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
             s_axi_rdata, s_axi_rresp, s_axi_rvalid, scan_out})
);
