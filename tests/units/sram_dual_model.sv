// Dual-port SRAM model for unit tests
module sram_dual_model #(
  parameter int DEPTH = 512,
  parameter int ADDR_WIDTH = 9
) (
  input  logic clk0,
  input  logic en0,
  input  logic we0,
  input  logic [ADDR_WIDTH-1:0] addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic clk1,
  input  logic en1,
  input  logic [ADDR_WIDTH-1:0] addr1,
  output logic [31:0] rdata1
);

  logic [31:0] memory [DEPTH];

  logic en0_q;
  logic we0_q;
  logic [ADDR_WIDTH-1:0] addr0_q;
  logic [31:0] wdata0_q;
  logic en1_q;
  logic [ADDR_WIDTH-1:0] addr1_q;

  // register inputs on the rising edge; read data turn unknown until the falling edge
  always @(posedge clk0) begin
    en0_q <= en0;
    we0_q <= we0;
    addr0_q <= addr0;
    wdata0_q <= wdata0;
    if (en0 && !we0) begin
      rdata0 <= 'x;
    end
  end

  always @(posedge clk1) begin
    en1_q <= en1;
    addr1_q <= addr1;
    if (en1) begin
      rdata1 <= 'x;
    end
  end

  // write and read at the falling edge
  always @(negedge clk0) begin
    if (en0_q && we0_q) begin
      memory[addr0_q] <= wdata0_q;
    end
    if (en0_q && !we0_q) begin
      rdata0 <= memory[addr0_q];
    end
  end

  always @(negedge clk1) begin
    if (en1_q) begin
      rdata1 <= memory[addr1_q];
    end
  end

  // backdoor access for the testbench
  function automatic void load(input int address, input logic [31:0] value);
    memory[address] = value;
  endfunction

  function automatic logic [31:0] peek(input int address);
    return memory[address];
  endfunction

endmodule
