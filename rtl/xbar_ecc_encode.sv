module xbar_ecc_encode
  import xbar_pkg::*;
(
  input  logic [WORD_W-1:0] word,
  output logic [CODE_W-1:0] code
);

  logic [CHECK_W-1:0] check;

  always_comb begin
    for (int r = 0; r < CHECK_W; r++) begin
      check[r] = ^(word & ROW_MASK[r*WORD_W +: WORD_W]);
    end
  end

  assign code = {check, word};

endmodule
