module sky130_sram_2kbyte_1rw1r_32x512_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  input             clk0;
  input             csb0;
  input             web0;
  input      [3:0]  wmask0;
  input      [8:0]  addr0;
  input      [31:0] din0;
  output reg [31:0] dout0;
  input             clk1;
  input             csb1;
  input      [8:0]  addr1;
  output reg [31:0] dout1;

  reg [31:0] mem [0:511];
  reg        read0;
  reg [8:0]  read0_addr;
  reg        read1;
  reg [8:0]  read1_addr;
  reg        checking;
  integer    lane;

  // seeded fill for runs that start from a random state, drawn apart for
  // each instance from its path
  integer      fill_seed;
  integer      word;
  reg [8*96:1] path;

  initial
    if ($value$plusargs("sram_seed=%d", fill_seed)) begin
      $sformat(path, "%m");
      for (word = 1; word <= 96; word = word + 1)
        fill_seed = fill_seed * 31 + path[8*word -: 8];
      for (word = 0; word < 512; word = word + 1)
        mem[word] = $random(fill_seed);
    end

  // port 0 write and read request
  always @(posedge clk0) begin
    read0      <= (csb0 === 1'b0) && (web0 === 1'b1);
    read0_addr <= addr0;
    if (csb0 === 1'b0 && web0 === 1'b0)
      for (lane = 0; lane < 4; lane = lane + 1)
        if (wmask0[lane])
          mem[addr0][8*lane +: 8] <= din0[8*lane +: 8];
  end

  // port 1 read request
  always @(posedge clk1) begin
    read1      <= (csb1 === 1'b0);
    read1_addr <= addr1;
  end

  // the macro gives read data after the falling edge
  always @(negedge clk0)
    if (read0)
      dout0 <= mem[read0_addr];

  always @(negedge clk1)
    if (read1)
      dout1 <= mem[read1_addr];

  // write and read of one address in one cycle
  // the request registers power up with any value, so the check starts once both ports were deselected
  initial checking = 1'b0;

  always @(posedge clk0) begin
    if (csb0 === 1'b1 && csb1 === 1'b1)
      checking <= 1'b1;
    if (checking)
      assert (!(csb0 === 1'b0 && web0 === 1'b0 && csb1 === 1'b0 && addr0 === addr1))
        else $error("write on port 0 and read on port 1 of address %0d in one cycle", addr0);
  end

endmodule
