module ipp(clk, aclk, aresetn, pix_out_data, pix_out_valid);
  input clk;
  input aclk;
  input aresetn;
  output [1:0] pix_out_data;
  output pix_out_valid;
  wire word_q;
  wire word_n;
  wire early_q;
  wire rq_q;
  wire rq_d1;
  wire rq_d2;
  wire rq_d3;
  wire valid_d;
  sky130_fd_sc_hd__dfrtp_1 \u_regs.g_word[7].value[0]$_DFF_PP0_  (
    .CLK(aclk),
    .D(word_q),
    .Q(word_q),
    .RESET_B(aresetn)
  );
  sky130_fd_sc_hd__inv_1 _1_ (
    .A(word_q),
    .Y(word_n)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_layer1.early$_DFF_P_  (
    .CLK(clk),
    .D(word_n),
    .Q(early_q)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_output.pix_out_data[0]$_DFFE_PP_  (
    .CLK(clk),
    .D(early_q),
    .Q(pix_out_data[0])
  );
  sky130_fd_sc_hd__dfrtp_1 \u_regs.cfg_rq[0]$_DFFE_PP0P_  (
    .CLK(aclk),
    .D(rq_q),
    .Q(rq_q),
    .RESET_B(aresetn)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_layer1.rq_1$_DFF_P_  (
    .CLK(clk),
    .D(rq_q),
    .Q(rq_d1)
  );
  sky130_fd_sc_hd__dlygate4sd3_1 _2_ (
    .A(rq_d1),
    .X(rq_d2)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_layer2.rq_2$_DFF_P_  (
    .CLK(clk),
    .D(rq_d2),
    .Q(rq_d3)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_output.valid_result$_DFF_P_  (
    .CLK(clk),
    .D(rq_d3),
    .Q(valid_d)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_output.pix_out_valid$_DFF_PP0_  (
    .CLK(clk),
    .D(valid_d),
    .Q(pix_out_valid),
    .RESET_B(aresetn)
  );
  sky130_fd_sc_hd__dfxtp_1 \u_output.pix_out_data[1]$_DFFE_PP_  (
    .CLK(clk),
    .D(valid_d),
    .Q(pix_out_data[1])
  );
endmodule
