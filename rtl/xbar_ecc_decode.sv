module xbar_ecc_decode
  import xbar_pkg::*;
(
  input  logic [CODE_W-1:0] code,
  output logic [WORD_W-1:0] word,
  output logic              corrected,
  output logic              uncorrectable
);

  logic [CHECK_W-1:0] syndrome;
  logic [WORD_W-1:0]  flip;
  logic               check_bit_error;

  // syndrome
  always_comb begin
    for (int r = 0; r < CHECK_W; r++) begin
      syndrome[r] = code[WORD_W + r] ^ ^(code[WORD_W-1:0] & ROW_MASK[r*WORD_W +: WORD_W]);
    end
  end

  // data column match
  always_comb begin
    for (int b = 0; b < WORD_W; b++) begin
      logic [CHECK_W-1:0] column;
      for (int r = 0; r < CHECK_W; r++) begin
        column[r] = ROW_MASK[r*WORD_W + b];
      end
      flip[b] = (syndrome == column);
    end
  end

  assign check_bit_error = (syndrome != '0) & ((syndrome & (syndrome - 1'b1)) == '0);
  assign word = code[WORD_W-1:0] ^ flip;
  assign corrected = (|flip) | check_bit_error;
  assign uncorrectable = (syndrome != '0) & ~corrected;

endmodule
