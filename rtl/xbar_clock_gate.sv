module xbar_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
