module ipp #(
  parameter int C1 = 5
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic [15:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eof,
  input  logic        pix_in_sol,
  input  logic        pix_in_eol,
  output logic [15:0] pix_out_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eof,
  output logic        pix_out_sol,
  output logic        pix_out_eol,
  input  logic [31:0] cal_in_data,
  input  logic        cal_in_sof,
  input  logic        cal_in_valid,
  output logic        cal_in_ready,
  input  logic [31:0] lag_in_data,
  input  logic        lag_in_sof,
  input  logic        lag_in_valid,
  output logic        lag_in_ready,
  output logic [31:0] lag_out_data,
  output logic        lag_out_sof,
  output logic        lag_out_valid,
  input  logic        lag_out_ready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // resets and enable
  logic core_rst_n;
  logic axi_rst_n;
  logic cfg_enable;
  logic enable;

  ipp_reset_sync u_rst_core (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  ipp_reset_sync u_rst_axi (
    .clk         (aclk),
    .reset_in_n  (aresetn),
    .test_mode   (test_mode),
    .reset_out_n (axi_rst_n)
  );

  // aresetn clears ENABLE in aclk, and the plain synchronizer carries the fall
  ipp_sync2 u_enable_sync (
    .clk     (clk),
    .reset_n (core_rst_n),
    .d       (cfg_enable),
    .q       (enable)
  );

  // register file
  logic                cfg_bypass;
  logic [11:0]         cfg_frame_lines;
  logic [15:0]         cfg_lag_alpha;
  logic [3:0]          cfg_norm_pix;
  logic [3:0]          cfg_norm_lag;
  logic [4:0]          cfg_rq;
  logic [15:0]         cfg_sn;
  logic [15:0]         cfg_sl;
  logic [31:0]         cfg_b2n;
  logic [31:0]         cfg_b2l;
  logic [72*C1-1:0]    cfg_w1;
  logic [8*C1-1:0]     cfg_wl;
  logic [8*C1-1:0]     cfg_w2n;
  logic [8*C1-1:0]     cfg_w2l;
  logic [32*C1-1:0]    cfg_b1;
  logic [17:0]         status_clear;
  logic [17:0]         status;
  logic [31:0]         frame_count;
  logic                idle;

  ipp_regs #(.C1(C1)) u_regs (
    .aclk            (aclk),
    .rst_n           (axi_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .cfg_enable      (cfg_enable),
    .cfg_bypass      (cfg_bypass),
    .cfg_frame_lines (cfg_frame_lines),
    .cfg_lag_alpha   (cfg_lag_alpha),
    .cfg_norm_pix    (cfg_norm_pix),
    .cfg_norm_lag    (cfg_norm_lag),
    .cfg_rq          (cfg_rq),
    .cfg_sn          (cfg_sn),
    .cfg_sl          (cfg_sl),
    .cfg_b2n         (cfg_b2n),
    .cfg_b2l         (cfg_b2l),
    .cfg_w1          (cfg_w1),
    .cfg_wl          (cfg_wl),
    .cfg_w2n         (cfg_w2n),
    .cfg_w2l         (cfg_w2l),
    .cfg_b1          (cfg_b1),
    .status_clear    (status_clear),
    .status          (status),
    .frame_count     (frame_count),
    .idle            (idle),
    .test_enable     (scan_en | test_mode)
  );

  // west stream and frame control
  logic        w_valid;
  logic        w_flush;
  logic [15:0] w_data;
  logic [10:0] w_col;
  logic        w_row_first;
  logic        w_row_last;
  logic        cal_armed;
  logic        lag_armed;
  logic        cal_underrun;
  logic        cal_align_err;
  logic        lag_underrun;
  logic        drain_overrun;
  logic        lag_align_err;
  logic        out_eof;
  logic        abort;
  logic        frame_start;
  logic        bypass;

  ipp_frame u_frame (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (enable),
    .cfg_frame_lines (cfg_frame_lines),
    .cfg_bypass      (cfg_bypass),
    .pix_in_data     (pix_in_data),
    .pix_in_valid    (pix_in_valid),
    .pix_in_sof      (pix_in_sof),
    .pix_in_eof      (pix_in_eof),
    .pix_in_sol      (pix_in_sol),
    .pix_in_eol      (pix_in_eol),
    .w_valid         (w_valid),
    .w_flush         (w_flush),
    .w_data          (w_data),
    .w_col           (w_col),
    .w_row_first     (w_row_first),
    .w_row_last      (w_row_last),
    .cal_armed       (cal_armed),
    .lag_armed       (lag_armed),
    .cal_underrun    (cal_underrun),
    .cal_align_err   (cal_align_err),
    .lag_underrun    (lag_underrun),
    .drain_overrun   (drain_overrun),
    .lag_align_err   (lag_align_err),
    .out_eof         (out_eof),
    .abort           (abort),
    .frame_start     (frame_start),
    .bypass          (bypass),
    .status          (status),
    .frame_count     (frame_count),
    .idle            (idle),
    .status_clear    (status_clear)
  );

  // calibration
  logic [31:0] cal_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        cal_head_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  ipp_cal_fifo u_cal_fifo (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .abort           (abort),
    .frame_start     (frame_start),
    .cfg_frame_lines (cfg_frame_lines),
    .cal_in_data     (cal_in_data),
    .cal_in_sof      (cal_in_sof),
    .cal_in_valid    (cal_in_valid),
    .cal_in_ready    (cal_in_ready),
    .pop             (w_valid),
    .cal_head        (cal_head),
    .cal_head_valid  (cal_head_valid),
    .cal_armed       (cal_armed),
    .cal_underrun    (cal_underrun),
    .cal_align_err   (cal_align_err)
  );

  // correction
  logic        t_valid;
  logic        t_flush;
  logic [15:0] t_cf;
  logic [10:0] t_col;
  logic        t_row_first;
  logic        t_row_last;

  ipp_correct u_correct (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .abort       (abort),
    .w_valid     (w_valid),
    .w_flush     (w_flush),
    .w_data      (w_data),
    .w_col       (w_col),
    .w_row_first (w_row_first),
    .w_row_last  (w_row_last),
    .cal_head    (cal_head),
    .t_valid     (t_valid),
    .t_flush     (t_flush),
    .t_cf        (t_cf),
    .t_col       (t_col),
    .t_row_first (t_row_first),
    .t_row_last  (t_row_last)
  );

  // lag ring
  logic        net_pop;
  logic [10:0] net_col;
  logic [15:0] net_state;

  ipp_lag u_lag (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .abort           (abort),
    .frame_start     (frame_start),
    .cfg_frame_lines (cfg_frame_lines),
    .cfg_lag_alpha   (cfg_lag_alpha),
    .lag_in_data     (lag_in_data),
    .lag_in_sof      (lag_in_sof),
    .lag_in_valid    (lag_in_valid),
    .lag_in_ready    (lag_in_ready),
    .lag_out_data    (lag_out_data),
    .lag_out_sof     (lag_out_sof),
    .lag_out_valid   (lag_out_valid),
    .lag_out_ready   (lag_out_ready),
    .t_valid         (t_valid),
    .t_flush         (t_flush),
    .t_cf            (t_cf),
    .t_col           (t_col),
    .t_row_first     (t_row_first),
    .t_row_last      (t_row_last),
    .net_pop         (net_pop),
    .net_col         (net_col),
    .net_state       (net_state),
    .lag_armed       (lag_armed),
    .lag_underrun    (lag_underrun),
    .drain_overrun   (drain_overrun),
    .lag_align_err   (lag_align_err)
  );

  // window
  logic        win_valid;
  logic [71:0] win_pix;
  logic [7:0]  win_lag;
  logic        e_valid;
  logic        e_sof;
  logic        e_eof;
  logic        e_sol;
  logic        e_eol;

  ipp_window u_window (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .abort        (abort),
    .cfg_norm_pix (cfg_norm_pix),
    .cfg_norm_lag (cfg_norm_lag),
    .t_valid      (t_valid),
    .t_flush      (t_flush),
    .t_cf         (t_cf),
    .t_col        (t_col),
    .t_row_first  (t_row_first),
    .t_row_last   (t_row_last),
    .net_pop      (net_pop),
    .net_col      (net_col),
    .net_state    (net_state),
    .win_valid    (win_valid),
    .win_pix      (win_pix),
    .win_lag      (win_lag),
    .e_valid      (e_valid),
    .e_sof        (e_sof),
    .e_eof        (e_eof),
    .e_sol        (e_sol),
    .e_eol        (e_eol)
  );

  // row delay
  logic        d_valid;
  logic [15:0] d_cf;
  logic        d_sof;
  logic        d_eof;
  logic        d_sol;
  logic        d_eol;

  ipp_row_delay u_row_delay (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .abort   (abort),
    .t_valid (t_valid),
    .t_cf    (t_cf),
    .e_valid (e_valid),
    .e_sof   (e_sof),
    .e_eof   (e_eof),
    .e_sol   (e_sol),
    .e_eol   (e_eol),
    .d_valid (d_valid),
    .d_cf    (d_cf),
    .d_sof   (d_sof),
    .d_eof   (d_eof),
    .d_sol   (d_sol),
    .d_eol   (d_eol)
  );

  // network
  logic            h_valid;
  logic [8*C1-1:0] h;
  logic            r_valid;
  logic [31:0]     rn;
  logic [31:0]     rl;

  ipp_layer1 #(.C1(C1)) u_layer1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .abort     (abort),
    .win_valid (win_valid),
    .win_pix   (win_pix),
    .win_lag   (win_lag),
    .cfg_w1    (cfg_w1),
    .cfg_wl    (cfg_wl),
    .cfg_b1    (cfg_b1),
    .cfg_rq    (cfg_rq),
    .h_valid   (h_valid),
    .h         (h)
  );

  ipp_layer2 #(.C1(C1)) u_layer2 (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .abort   (abort),
    .h_valid (h_valid),
    .h       (h),
    .cfg_w2n (cfg_w2n),
    .cfg_w2l (cfg_w2l),
    .cfg_b2n (cfg_b2n),
    .cfg_b2l (cfg_b2l),
    .r_valid (r_valid),
    .rn      (rn),
    .rl      (rl)
  );

  // east output
  ipp_output u_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .abort         (abort),
    .enable        (enable),
    .bypass        (bypass),
    .r_valid       (r_valid),
    .rn            (rn),
    .rl            (rl),
    .cfg_sn        (cfg_sn),
    .cfg_sl        (cfg_sl),
    .d_valid       (d_valid),
    .d_cf          (d_cf),
    .d_sof         (d_sof),
    .d_eof         (d_eof),
    .d_sol         (d_sol),
    .d_eol         (d_eol),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eof   (pix_out_eof),
    .pix_out_sol   (pix_out_sol),
    .pix_out_eol   (pix_out_eol),
    .out_eof       (out_eof)
  );

endmodule
