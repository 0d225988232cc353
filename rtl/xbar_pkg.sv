package xbar_pkg;

  // sizes
  localparam int XP_DEPTH = 12;
  localparam int VOQ_DEPTH = 128;
  localparam int REPORT_PERIOD = 64;
  localparam int ROUTE_LATENCY = 3;
  localparam int SCRUB_INTERVAL_RESET = 256;
  localparam int PASS_LIMIT = 8;

  // widths
  localparam int WORD_W = 36;
  localparam int CHECK_W = 7;
  localparam int CODE_W = WORD_W + CHECK_W;
  localparam int ENTRY_W = CODE_W + 2;
  localparam int COUNT_W = $clog2(XP_DEPTH + 1);
  localparam int VOQ_PTR_W = $clog2(VOQ_DEPTH);
  localparam int VOQ_ADDR_W = VOQ_PTR_W + 2;
  localparam int PASS_W = $clog2(PASS_LIMIT + 1);

  // word flags
  localparam int FLAG_END = 32;
  localparam int FLAG_ERROR = 33;

  // A queue entry carries two copies of the end flag beside the codeword.
  // Packet boundaries take the vote of the three, which no error confined
  // to the codeword can change, since the codeword holds one of them.
  localparam int END_MARK = CODE_W;

  function automatic logic end_vote(input logic [ENTRY_W-1:0] entry);
    return (entry[FLAG_END] & entry[END_MARK]) | (entry[FLAG_END] & entry[END_MARK + 1])
         | (entry[END_MARK] & entry[END_MARK + 1]);
  endfunction

  // hsiao (43,36): check bit r covers the word bits set in ROW_MASK[36r +: 36]
  // 35 data columns of weight three and one of weight five, rows of 15 or 16
  localparam logic [CHECK_W*WORD_W-1:0] ROW_MASK = {
    36'h769a46910,
    36'h6d5525488,
    36'hdb2c93244,
    36'hb8e388e22,
    36'h87e0781e1,
    36'h801ff801f,
    36'h800007fff
  };

endpackage
