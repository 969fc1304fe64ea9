module ipp_regs #(
  parameter int C1 = 5
) (
  input  logic                aclk,
  input  logic                rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  output logic [1:0]          s_axi_bresp,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic                cfg_enable,
  output logic                cfg_bypass,
  output logic [11:0]         cfg_frame_lines,
  output logic [15:0]         cfg_lag_alpha,
  output logic [3:0]          cfg_norm_pix,
  output logic [3:0]          cfg_norm_lag,
  output logic [4:0]          cfg_rq,
  output logic [15:0]         cfg_sn,
  output logic [15:0]         cfg_sl,
  output logic [31:0]         cfg_b2n,
  output logic [31:0]         cfg_b2l,
  output logic [72*C1-1:0]    cfg_w1,
  output logic [8*C1-1:0]     cfg_wl,
  output logic [8*C1-1:0]     cfg_w2n,
  output logic [8*C1-1:0]     cfg_w2l,
  output logic [32*C1-1:0]    cfg_b1,
  output logic [17:0]         status_clear,
  input  logic [17:0]         status,
  input  logic [31:0]         frame_count,
  input  logic                idle,
  input  logic                test_enable
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] FRAME_COUNT = 10'h003;
  localparam logic [9:0] PARAM = 10'h004;
  localparam logic [9:0] RQ = 10'h008;

  localparam logic [31:0] ID_VALUE = 32'h49505001;

  // protected words that are wide enough to be loaded through a clock gate.
  // channel c word k sits at byte address 0x100 + 16c + 4k.
  localparam int WORDS = 7 + 4 * C1;

  function automatic logic [9:0] word_address(input int slot);
    case (slot)
      0: return 10'h005;
      1: return 10'h006;
      2: return 10'h007;
      3: return 10'h009;
      4: return 10'h00A;
      5: return 10'h00C;
      6: return 10'h00D;
      default: return 10'h040 + 10'(slot - 7);
    endcase
  endfunction

  function automatic logic [31:0] word_mask(input int slot);
    case (slot)
      0: return 32'h0000_0FFF;
      1: return 32'h0000_FFFF;
      2: return 32'h0000_0F0F;
      3: return 32'h0000_FFFF;
      4: return 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] word_reset(input int slot);
    case (slot)
      0: return 32'd3072;
      1: return 32'h0000_1000;
      2: return 32'h0000_0808;
      default: return 32'd0;
    endcase
  endfunction

  // request capture
  logic [9:0]  read_word;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  always_ff @(posedge aclk) begin
    read_word <= s_axi_araddr[11:2];
    write_word <= s_axi_awaddr[11:2];
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  // write decode
  logic [31:0] strobe_mask;
  logic        unlocked;
  logic        writing;
  logic [WORDS-1:0] word_hit;
  logic        protected_hit;
  logic        value_legal;
  logic        write_allowed;
  logic [11:0] merged_lines;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign unlocked = !cfg_enable && idle;

  always_comb begin
    for (int slot = 0; slot < WORDS; slot++) begin
      word_hit[slot] = (write_word == word_address(slot));
    end
  end

  assign protected_hit = (word_hit != '0) || (write_word == RQ);

  // FRAME_LINES below 2 is refused like a locked write
  assign merged_lines = (write_data[11:0] & strobe_mask[11:0]) | (cfg_frame_lines & ~strobe_mask[11:0]);
  assign value_legal = !word_hit[0] || (merged_lines > 12'd1);
  assign write_allowed = (write_word == CTRL) || (write_word == STATUS) || (protected_hit && unlocked && value_legal);

  // channel handshakes
  typedef enum logic [2:0] {
    IDLE,
    READ,
    READ_RESPONSE,
    WRITE,
    WRITE_RESPONSE
  } state_t;

  state_t      state;
  logic [31:0] read_value;
  logic        read_mapped;

  assign writing = (state == WRITE);

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ;
          end else if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE;
          end
        end
        READ: begin
          s_axi_arready <= 1'b0;
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= read_mapped ? OKAY : SLVERR;
          state <= READ_RESPONSE;
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
        WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= write_allowed ? OKAY : SLVERR;
          state <= WRITE_RESPONSE;
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge aclk) begin
    if (state == READ) begin
      s_axi_rdata <= read_value;
    end
  end

  // gated words
  logic [31:0] word [WORDS];

  for (genvar slot = 0; slot < WORDS; slot++) begin : g_word
    logic        load;
    logic        word_clk;
    logic [31:0] value;

    // the gate also opens in reset, so that a simulator that sees no edge
    // on rst_n still clocks the reset value in.
    assign load = (writing && unlocked && value_legal && word_hit[slot]) || !rst_n;

    ipp_clock_gate u_gate (
      .clk         (aclk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= word_reset(slot);
      end else begin
        value <= ((write_data & strobe_mask) | (value & ~strobe_mask)) & word_mask(slot);
      end
    end

    assign word[slot] = value;
  end

  assign cfg_frame_lines = word[0][11:0];
  assign cfg_lag_alpha = word[1][15:0];
  assign cfg_norm_pix = word[2][3:0];
  assign cfg_norm_lag = word[2][11:8];
  assign cfg_sn = word[3][15:0];
  assign cfg_sl = word[4][15:0];
  assign cfg_b2n = word[5];
  assign cfg_b2l = word[6];

  for (genvar c = 0; c < C1; c++) begin : g_channel
    assign cfg_w1[72*c +: 32] = word[7 + 4*c];
    assign cfg_w1[72*c + 32 +: 32] = word[8 + 4*c];
    assign cfg_w1[72*c + 64 +: 8] = word[9 + 4*c][7:0];
    assign cfg_wl[8*c +: 8] = word[9 + 4*c][15:8];
    assign cfg_w2n[8*c +: 8] = word[9 + 4*c][23:16];
    assign cfg_w2l[8*c +: 8] = word[9 + 4*c][31:24];
    assign cfg_b1[32*c +: 32] = word[10 + 4*c];
  end

  // narrow registers and clear pulses
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_bypass <= 1'b0;
      cfg_rq <= 5'd8;
      status_clear <= '0;
    end else begin
      if (writing && write_word == CTRL && write_strobe[0]) begin
        cfg_enable <= write_data[0];
        cfg_bypass <= write_data[1];
      end
      if (writing && write_word == RQ && unlocked && write_strobe[0]) begin
        cfg_rq <= write_data[4:0];
      end
      if (writing && write_word == STATUS) begin
        status_clear <= write_data[17:0] & strobe_mask[17:0] & 18'h3FF00;
      end else begin
        status_clear <= '0;
      end
    end
  end

  // read decode
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (read_word)
      ID: read_value = ID_VALUE;
      CTRL: read_value = {30'd0, cfg_bypass, cfg_enable};
      STATUS: read_value = {14'd0, status};
      FRAME_COUNT: read_value = frame_count;
      PARAM: read_value = 32'(C1);
      RQ: read_value = {27'd0, cfg_rq};
      default: begin
        read_mapped = 1'b0;
        for (int slot = 0; slot < WORDS; slot++) begin
          if (read_word == word_address(slot)) begin
            read_value = word[slot];
            read_mapped = 1'b1;
          end
        end
      end
    endcase
  end

`ifndef SYNTHESIS
  one_request: assert property (@(posedge aclk) disable iff (!rst_n)
    !(s_axi_arready && (s_axi_awready || s_axi_wready)));
  single_ready: assert property (@(posedge aclk) disable iff (!rst_n)
    s_axi_arready |=> !s_axi_arready);
`endif

endmodule
