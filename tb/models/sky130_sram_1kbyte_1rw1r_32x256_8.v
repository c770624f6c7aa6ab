module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  vccd1,
  vssd1,
`endif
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

`ifdef USE_POWER_PINS
  inout vccd1;
  inout vssd1;
`endif
  input clk0;
  input csb0;
  input web0;
  input [3:0] wmask0;
  input [7:0] addr0;
  input [31:0] din0;
  output reg [31:0] dout0;
  input clk1;
  input csb1;
  input [7:0] addr1;
  output reg [31:0] dout1;

  reg [31:0] mem [0:255];

  reg csb0_q;
  reg web0_q;
  reg [3:0] wmask0_q;
  reg [7:0] addr0_q;
  reg [31:0] din0_q;
  reg csb1_q;
  reg [7:0] addr1_q;

  integer lane;

  // port 0 inputs
  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
    #1 dout0 = {32{1'bx}};
  end

  // port 0 write and read
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (wmask0_q[lane])
          mem[addr0_q][lane * 8 +: 8] = din0_q[lane * 8 +: 8];
      end
    end
    if (!csb0_q && web0_q)
      dout0 <= #3 mem[addr0_q];
  end

  // port 1 inputs
  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
    #1 dout1 = {32{1'bx}};
  end

  // port 1 read
  always @(negedge clk1) begin
    if (!csb1_q)
      dout1 <= #3 mem[addr1_q];
  end

endmodule
