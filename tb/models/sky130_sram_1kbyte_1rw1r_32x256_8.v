// 256x32 SRAM simulation model

`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  // output hold after the rising edge and read access after the falling edge, in ns
  localparam HOLD = 1;
  localparam ACCESS = 3;

  reg [31:0] memory [0:255];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [7:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [7:0]  address1;

  // register port 0 and drop its read data
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
    dout0 <= #HOLD 32'bx;
  end

  // write the enabled bytes
  always @(negedge clk0) begin
    if (select0 && write0 && mask0[0])
      memory[address0][7:0] <= data0[7:0];
    if (select0 && write0 && mask0[1])
      memory[address0][15:8] <= data0[15:8];
    if (select0 && write0 && mask0[2])
      memory[address0][23:16] <= data0[23:16];
    if (select0 && write0 && mask0[3])
      memory[address0][31:24] <= data0[31:24];
  end

  // read port 0
  always @(negedge clk0)
    if (select0 && !write0)
      dout0 <= #ACCESS memory[address0];

  // register port 1 and drop its read data
  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
    dout1 <= #HOLD 32'bx;
  end

  // Read port 1, unknown when port 0 writes the same word in this cycle.
  always @(negedge clk1)
    if (select1 && select0 && write0 && address1 == address0)
      dout1 <= #ACCESS 32'bx;
    else if (select1)
      dout1 <= #ACCESS memory[address1];

endmodule
