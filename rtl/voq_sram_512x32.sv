// 512x32 dual-port memory

module voq_sram_512x32 (
  input  logic        clk,
  input  logic        w_en,
  input  logic        r0_en,
  input  logic [3:0]  w_mask,
  input  logic [8:0]  addr0,
  input  logic [31:0] w_data,
  output logic [31:0] r0_data,
  input  logic        r1_en,
  input  logic [8:0]  addr1,
  output logic [31:0] r1_data
);

  logic select0_n;
  logic write0_n;
  logic select1_n;

  // convert to the macro's active-low controls
  assign select0_n = !(w_en || r0_en);
  assign write0_n = !w_en;
  assign select1_n = !r1_en;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (w_mask),
    .addr0  (addr0),
    .din0   (w_data),
    .dout0  (r0_data),
    .clk1   (clk),
    .csb1   (select1_n),
    .addr1  (addr1),
    .dout1  (r1_data)
  );

  // The macro gives no defined data when one word is written and read in one cycle.
  always_ff @(posedge clk)
    if (w_en && r1_en)
      assert (addr0 != addr1);

endmodule
