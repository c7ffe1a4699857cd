// Averaging memory, 256 x 32, read-write port only
module sram_256x32 (
  input  logic clk0,
  input  logic en0,
  input  logic we0,
  input  logic [7:0] addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0
);

  logic [31:0] unused_rdata1;

  // tie the read port inactive
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk0),
    .csb0(~en0),
    .web0(~we0),
    .wmask0(4'hf),
    .addr0(addr0),
    .din0(wdata0),
    .dout0(rdata0),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(8'd0),
    .dout1(unused_rdata1)
  );

endmodule
