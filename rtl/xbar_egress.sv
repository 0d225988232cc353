module xbar_egress
  import xbar_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [4*ENTRY_W-1:0] head_code,
  input  logic [3:0]          head_close,
  output logic [3:0]          head_end,
  output logic [3:0]          head_bad,
  input  logic [3:0]          grant,
  input  logic                close_word,
  output logic                room,
  output logic [WORD_W-1:0]   tx_data,
  output logic                tx_valid,
  input  logic                tx_ready,
  output logic                ev_corrected,
  output logic                ev_uncorrectable,
  output logic                busy
);

  localparam logic [WORD_W-1:0] ERROR_END = (WORD_W'(1) << FLAG_END) | (WORD_W'(1) << FLAG_ERROR);
  localparam logic [WORD_W-1:0] DATA_MASK = (WORD_W'(1) << FLAG_END) - 1'b1;

  logic [WORD_W-1:0] head_word [4];
  logic [3:0]        head_corrected;
  logic [WORD_W-1:0] picked;
  logic              picked_bad;
  logic              picked_corrected;
  logic [WORD_W-1:0] next_word;
  logic              load;
  logic              take;
  logic              tx_free;
  logic [1:0]        skid_count;
  logic [WORD_W-1:0] skid_data [2];

  // correction of every head, ahead of the grant
  for (genvar i = 0; i < 4; i++) begin : g_head
    xbar_ecc_decode u_decode (
      .code          (head_code[ENTRY_W*i +: CODE_W]),
      .word          (head_word[i]),
      .corrected     (head_corrected[i]),
      .uncorrectable (head_bad[i])
    );
    assign head_end[i] = end_vote(head_code[ENTRY_W*i +: ENTRY_W]);
  end

  // word to transmit
  always_comb begin
    picked = '0;
    picked_bad = 1'b0;
    picked_corrected = 1'b0;
    for (int i = 0; i < 4; i++) begin
      picked = picked | (grant[i] ? head_word[i] : '0);
      picked_bad = picked_bad | (grant[i] & (head_bad[i] | head_close[i]));
      picked_corrected = picked_corrected | (grant[i] & head_corrected[i]);
    end
  end

  assign load = (|grant) | close_word;

  always_comb begin
    next_word = picked;
    if (close_word) begin
      next_word = ERROR_END;
    end else if (picked_bad) begin
      next_word = (picked & DATA_MASK) | ERROR_END;
    end
  end

  // tx register and skid buffer
  assign take = tx_valid & tx_ready;
  assign tx_free = ~tx_valid | take;
  assign room = ~skid_count[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
      skid_count <= '0;
      skid_data[0] <= '0;
      skid_data[1] <= '0;
    end else if (tx_free) begin
      if (skid_count == 2'd0) begin
        tx_valid <= load;
        if (load) begin
          tx_data <= next_word;
        end
      end else begin
        tx_valid <= 1'b1;
        tx_data <= skid_data[0];
        if (skid_count == 2'd2) begin
          skid_data[0] <= skid_data[1];
        end else if (load) begin
          skid_data[0] <= next_word;
        end
        if (skid_count == 2'd2 && load) begin
          skid_data[1] <= next_word;
        end
        if (!load) begin
          skid_count <= skid_count - 1'b1;
        end
      end
    end else if (load) begin
      skid_count <= skid_count + 1'b1;
      if (skid_count == 2'd0) begin
        skid_data[0] <= next_word;
      end else begin
        skid_data[1] <= next_word;
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
    end else begin
      ev_corrected <= picked_corrected;
      ev_uncorrectable <= |(grant & head_bad);
    end
  end

  assign busy = tx_valid | ev_corrected | ev_uncorrectable;

endmodule
