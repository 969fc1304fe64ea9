module ipp_row_delay (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off SYMRSVDWORD
  input  logic        abort,
  // verilator lint_on SYMRSVDWORD
  input  logic        t_valid,
  input  logic [15:0] t_cf,
  input  logic        e_valid,
  input  logic        e_sof,
  input  logic        e_eof,
  input  logic        e_sol,
  input  logic        e_eol,
  output logic        d_valid,
  output logic [15:0] d_cf,
  output logic        d_sof,
  output logic        d_eof,
  output logic        d_sol,
  output logic        d_eol
);

  // Pixels 4m to 4m+3 form word 2m in u_dly0 and word 2m+1 in u_dly1, both
  // at address m, and are written and read together.
  localparam int QUEUE_DEPTH = 3;
  localparam int FLAG_STAGES = 7;

  // pair assembly and fixed write
  logic [1:0]  write_lane;
  logic [63:0] write_pair;
  logic        write;
  logic [9:0]  write_ptr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_lane <= 2'd0;
      write      <= 1'b0;
    end else if (abort) begin
      write_lane <= 2'd0;
      write      <= 1'b0;
    end else begin
      if (t_valid)
        write_lane <= write_lane + 2'd1;
      write <= t_valid && write_lane == 2'd3;
    end

  always_ff @(posedge clk)
    if (t_valid) begin
      case (write_lane)
        2'd0: write_pair[15:0] <= t_cf;
        2'd1: write_pair[31:16] <= t_cf;
        2'd2: write_pair[47:32] <= t_cf;
        default: write_pair[63:48] <= t_cf;
      endcase
    end

  // prefetch in the other cycles
  logic [9:0]  read_ptr;
  logic [1:0]  reserved;
  logic [2:0]  pending;
  logic [63:0] queue [QUEUE_DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [1:0]  count;
  logic [31:0] even_rdata;
  logic [31:0] odd_rdata;
  logic        even_rvalid;
  logic        odd_rvalid;
  logic        release_pair;

  wire read   = !write && read_ptr != write_ptr && reserved < 2'(QUEUE_DEPTH);
  wire arrive = pending[2] && even_rvalid && odd_rvalid;

  wire [8:0] addr = write ? write_ptr[8:0] : read_ptr[8:0];

  ipp_sram #(.USE_PORT1(1'b0)) u_dly0 (
    .clk       (clk),
    .p0_enable (write || read),
    .p0_write  (write),
    .p0_addr   (addr),
    .p0_wdata  (write_pair[31:0]),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p0_rdata  (even_rdata),
    .p0_rvalid (even_rvalid),
    // verilator lint_off PINCONNECTEMPTY
    .p1_rdata  (),
    .p1_rvalid ()
    // verilator lint_on PINCONNECTEMPTY
  );

  ipp_sram #(.USE_PORT1(1'b0)) u_dly1 (
    .clk       (clk),
    .p0_enable (write || read),
    .p0_write  (write),
    .p0_addr   (addr),
    .p0_wdata  (write_pair[63:32]),
    .p1_enable (1'b0),
    .p1_addr   (9'd0),
    .p0_rdata  (odd_rdata),
    .p0_rvalid (odd_rvalid),
    // verilator lint_off PINCONNECTEMPTY
    .p1_rdata  (),
    .p1_rvalid ()
    // verilator lint_on PINCONNECTEMPTY
  );

  always_ff @(posedge clk)
    if (arrive)
      queue[tail] <= {odd_rdata, even_rdata};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr <= 10'd0;
      read_ptr  <= 10'd0;
      reserved  <= 2'd0;
      pending   <= 3'd0;
      head      <= 2'd0;
      tail      <= 2'd0;
      count     <= 2'd0;
    end else if (abort) begin
      write_ptr <= 10'd0;
      read_ptr  <= 10'd0;
      reserved  <= 2'd0;
      pending   <= 3'd0;
      head      <= 2'd0;
      tail      <= 2'd0;
      count     <= 2'd0;
    end else begin
      write_ptr <= write_ptr + {9'd0, write};
      read_ptr  <= read_ptr + {9'd0, read};
      reserved  <= reserved + {1'b0, read} - {1'b0, release_pair};
      pending   <= {pending[1:0], read};
      if (arrive)
        tail <= tail == 2'(QUEUE_DEPTH - 1) ? 2'd0 : tail + 2'd1;
      if (release_pair)
        head <= head == 2'(QUEUE_DEPTH - 1) ? 2'd0 : head + 2'd1;
      count <= count + {1'b0, arrive} - {1'b0, release_pair};
    end

  // emission flags from cycle 10 to cycle 17
  logic [FLAG_STAGES-1:0] stage_valid;
  logic [3:0]             stage_flags [FLAG_STAGES];
  logic [1:0]             read_lane;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage_valid <= '0;
    else if (abort)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[FLAG_STAGES-2:0], e_valid};

  always_ff @(posedge clk) begin
    stage_flags[0] <= {e_sof, e_eof, e_sol, e_eol};
    for (int stage = 1; stage < FLAG_STAGES; stage++)
      stage_flags[stage] <= stage_flags[stage - 1];
  end

  wire       take  = stage_valid[FLAG_STAGES-1];
  wire [3:0] flags = stage_flags[FLAG_STAGES-1];

  assign release_pair = take && read_lane == 2'd3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_lane <= 2'd0;
      d_valid   <= 1'b0;
      d_sof     <= 1'b0;
      d_eof     <= 1'b0;
      d_sol     <= 1'b0;
      d_eol     <= 1'b0;
    end else if (abort) begin
      read_lane <= 2'd0;
      d_valid   <= 1'b0;
      d_sof     <= 1'b0;
      d_eof     <= 1'b0;
      d_sol     <= 1'b0;
      d_eol     <= 1'b0;
    end else begin
      if (take)
        read_lane <= read_lane + 2'd1;
      d_valid <= take;
      d_sof   <= take && flags[3];
      d_eof   <= take && flags[2];
      d_sol   <= take && flags[1];
      d_eol   <= take && flags[0];
    end

  always_ff @(posedge clk)
    if (take)
      d_cf <= queue[head][16 * read_lane +: 16];

  // ring order
  // verilator lint_off SYNCASYNCNET
  write_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> write_ptr - read_ptr < 10'd512);

  pixel_ready: assert property (@(posedge clk) disable iff (!rst_n)
    take |-> count != 2'd0);

  queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    arrive |-> count < 2'(QUEUE_DEPTH));

  line_start_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    take && flags[1] |-> read_lane == 2'd0);
  // verilator lint_on SYNCASYNCNET

endmodule
