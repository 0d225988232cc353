(* keep_hierarchy *)
module xbar_arbiter_copy
  import xbar_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic [3:0] closing,
  input  logic [3:0] abort,
  input  logic [3:0] held_elsewhere,
  input  logic       room,
  input  logic       upset,
  input  logic       locked_voted,
  input  logic [1:0] owner_voted,
  input  logic [4*PASS_W-1:0] passes_voted,
  output logic [3:0] grant,
  output logic       close_word,
  output logic       locked_next,
  output logic [3:0] owner_next,
  output logic [4*PASS_W-1:0] passes_next
);

  (* keep *) logic       locked;
  (* keep *) logic [1:0] owner;
  (* keep *) logic [4*PASS_W-1:0] passes;

  logic [3:0] starved;
  logic [3:0] favoured;
  logic [3:0] unshared;
  logic [3:0] candidates;
  logic [3:0] current;
  logic [3:0] pick;
  logic [3:0] chosen;
  logic       granting;

  // state, rewritten from the vote every cycle
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      owner <= '0;
      passes <= '0;
    end else begin
      locked <= locked_voted;
      owner <= owner_voted;
      passes <= passes_voted;
    end
  end

  // candidate classes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      starved[i] = passes[PASS_W*i +: PASS_W] == PASS_W'(PASS_LIMIT);
    end
  end

  assign favoured = request & starved;
  assign unshared = request & ~held_elsewhere;

  always_comb begin
    if (|favoured) begin
      candidates = favoured;
    end else if (|unshared) begin
      candidates = unshared;
    end else begin
      candidates = request;
    end
  end

  // round robin, starting after the last owner
  assign current = 4'b0001 << owner;

  always_comb begin
    pick = current;
    for (int step = 4; step >= 1; step--) begin
      if (candidates[2'(owner + 2'(step))]) begin
        pick = 4'b0001 << 2'(owner + 2'(step));
      end
    end
  end

  // next state
  always_comb begin
    granting = 1'b0;
    close_word = 1'b0;
    locked_next = locked;
    chosen = current;
    passes_next = passes;
    if (locked) begin
      if (abort[owner]) begin
        if (room) begin
          close_word = 1'b1;
          locked_next = 1'b0;
        end
      end else if (request[owner] & room) begin
        granting = 1'b1;
        locked_next = ~closing[owner];
      end
    end else if ((|request) & room) begin
      granting = 1'b1;
      chosen = pick;
      locked_next = ~|(closing & pick);
      for (int i = 0; i < 4; i++) begin
        if (pick[i] || !request[i]) begin
          passes_next[PASS_W*i +: PASS_W] = '0;
        end else if (!starved[i]) begin
          passes_next[PASS_W*i +: PASS_W] = passes[PASS_W*i +: PASS_W] + 1'b1;
        end
      end
    end
  end

  // an injected upset moves this copy's choice to the next input
  assign owner_next = upset ? {chosen[2:0], chosen[3]} : chosen;
  assign grant = granting ? owner_next : 4'b0000;

endmodule
