module xbar_arbiter
  import xbar_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic [3:0] closing,
  input  logic [3:0] abort,
  input  logic [3:0] held_elsewhere,
  input  logic       room,
  input  logic [2:0] upset,
  output logic [3:0] grant,
  output logic       close_word,
  output logic       locked_next,
  output logic [3:0] owner_next,
  output logic       lock_valid,
  output logic [1:0] lock_owner,
  output logic       ev_vote
);

  localparam int PROPOSAL_W = 10 + 4*PASS_W;
  localparam int GRANT_AT = PROPOSAL_W - 4;
  localparam int CLOSE_AT = PROPOSAL_W - 5;
  localparam int LOCKED_AT = PROPOSAL_W - 6;
  localparam int OWNER_AT = 4*PASS_W;

  logic [PROPOSAL_W-1:0] proposal [3];
  logic [PROPOSAL_W-1:0] voted;
  logic [1:0]            owner_code;
  logic [4*PASS_W-1:0]   passes_next;
  logic                  disagree;

  for (genvar k = 0; k < 3; k++) begin : g_copy
    xbar_arbiter_copy u_copy (
      .clk            (clk),
      .rst_n          (rst_n),
      .request        (request),
      .closing        (closing),
      .abort          (abort),
      .held_elsewhere (held_elsewhere),
      .room           (room),
      .upset          (upset[k]),
      .locked_voted   (locked_next),
      .owner_voted    (owner_code),
      .passes_voted   (passes_next),
      .grant          (proposal[k][GRANT_AT +: 4]),
      .close_word     (proposal[k][CLOSE_AT]),
      .locked_next    (proposal[k][LOCKED_AT]),
      .owner_next     (proposal[k][OWNER_AT +: 4]),
      .passes_next    (proposal[k][4*PASS_W-1:0])
    );
  end

  // majority vote
  assign voted = (proposal[0] & proposal[1]) | (proposal[0] & proposal[2]) | (proposal[1] & proposal[2]);
  assign disagree = (|(proposal[0] ^ proposal[1])) | (|(proposal[0] ^ proposal[2]));

  assign grant = voted[GRANT_AT +: 4];
  assign close_word = voted[CLOSE_AT];
  assign locked_next = voted[LOCKED_AT];
  assign owner_next = voted[OWNER_AT +: 4];
  assign passes_next = voted[4*PASS_W-1:0];

  // the choice is one-hot on the fast path and coded for the state
  assign owner_code = {owner_next[3] | owner_next[2], owner_next[3] | owner_next[1]};

  // lock broadcast and vote event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_owner <= '0;
      ev_vote <= 1'b0;
    end else begin
      lock_valid <= locked_next;
      lock_owner <= owner_code;
      ev_vote <= disagree;
    end
  end

endmodule
