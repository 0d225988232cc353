module xbar_sram (
  input  logic        clk,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // the kit model prints every access unless VERBOSE is 0. synthesis
  // through slang keeps the macro name and drops the override.
  sky130_sram_2kbyte_1rw1r_32x512_8 #(
    .VERBOSE(0)
  ) u_macro (
    .clk0(clk),
    .csb0(csb0),
    .web0(web0),
    .wmask0(wmask0),
    .addr0(addr0),
    .din0(din0),
    .dout0(dout0),
    .clk1(clk),
    .csb1(csb1),
    .addr1(addr1),
    .dout1(dout1)
  );

endmodule
