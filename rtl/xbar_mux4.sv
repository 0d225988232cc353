module xbar_mux4 (
  input  logic [3:0] in,
  input  logic [1:0] select,
  output logic       out
);

  // a kit cell, so that the table's select trees keep their mux structure
  sky130_fd_sc_hd__mux4_2 u_mux (
    .A0 (in[0]),
    .A1 (in[1]),
    .A2 (in[2]),
    .A3 (in[3]),
    .S0 (select[0]),
    .S1 (select[1]),
    .X  (out)
  );

endmodule
