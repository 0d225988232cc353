module xbar_store_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // size 2, because 43 clock pins and their wire exceed the load limit of size 1
  sky130_fd_sc_hd__sdlclkp_2 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
