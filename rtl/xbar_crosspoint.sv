module xbar_crosspoint
  import xbar_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2:0]         in_valid,
  input  logic [ENTRY_W-1:0] in_code,
  input  logic               fault,
  input  logic               grant_pop,
  input  logic               head_end,
  input  logic               head_bad,
  input  logic               flip_arm,
  input  logic [CODE_W-1:0]  flip_mask,
  output logic               flip_done,
  output logic               head_ready,
  output logic [ENTRY_W-1:0] head_code,
  output logic               head_close,
  output logic               pop,
  output logic [COUNT_W-1:0] free_count,
  output logic               copy_mismatch,
  output logic               overflow,
  output logic [COUNT_W:0]   discard_count,
  output logic               busy,
  input  logic               test_enable
);

  localparam int BODY_DEPTH = XP_DEPTH - 1;
  localparam int PTR_W = $clog2(BODY_DEPTH);
  localparam logic [PTR_W-1:0] LAST_SLOT = PTR_W'(BODY_DEPTH - 1);

  logic               valid;
  logic               full;
  logic               store;
  logic               store_head;
  logic               store_body;
  logic               close_tail;
  logic               body_empty;
  logic               head_load;
  logic               discard_pop;
  logic               head_take;
  logic [ENTRY_W-1:0] head_source;
  logic               head_valid;
  logic               in_end;
  logic               in_packet;
  logic               dropping;
  logic               discarding;
  logic [COUNT_W-1:0] used;
  logic [COUNT_W-1:0] used_next;
  logic [PTR_W-1:0]   read_ptr;
  logic [PTR_W-1:0]   read_ptr_step;
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   write_ptr_step;
  logic [PTR_W-1:0]   tail_ptr;
  logic [ENTRY_W-1:0] write_code;
  logic [ENTRY_W-1:0] body_code [BODY_DEPTH];
  logic [BODY_DEPTH-1:0] body_close;
  logic               head_clk;

  // valid vote
  assign valid = (in_valid[0] & in_valid[1]) | (in_valid[0] & in_valid[2]) | (in_valid[1] & in_valid[2]);
  assign copy_mismatch = (|in_valid) & ~(&in_valid);

  // arrival
  assign full = used == COUNT_W'(XP_DEPTH);
  assign store = valid & ~fault & ~dropping & ~full;
  assign overflow = valid & ~fault & (dropping | full);
  assign close_tail = valid & ~fault & ~dropping & full & in_packet;
  assign write_code = flip_arm ? in_code ^ ENTRY_W'(flip_mask) : in_code;
  assign flip_done = flip_arm & store;

  // departure
  assign discard_pop = ~fault & head_valid & discarding;
  assign pop = (~fault & head_valid & grant_pop) | discard_pop;
  assign body_empty = used < COUNT_W'(2);
  assign head_load = pop | ~head_valid;
  assign store_head = store & head_load & body_empty;
  assign store_body = store & ~store_head;

  // occupancy
  always_comb begin
    used_next = used;
    if (fault) begin
      used_next = '0;
    end else if (store & ~pop) begin
      used_next = used + 1'b1;
    end else if (pop & ~store) begin
      used_next = used - 1'b1;
    end
  end

  assign free_count = COUNT_W'(XP_DEPTH) - used;
  assign discard_count = fault ? {1'b0, used} + (COUNT_W + 1)'(valid) : (COUNT_W + 1)'(discard_pop);

  // body pointers
  assign read_ptr_step = read_ptr == LAST_SLOT ? '0 : read_ptr + 1'b1;
  assign write_ptr_step = write_ptr == LAST_SLOT ? '0 : write_ptr + 1'b1;
  assign tail_ptr = write_ptr == '0 ? LAST_SLOT : write_ptr - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      head_valid <= 1'b0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      used <= used_next;
      if (fault) begin
        head_valid <= 1'b0;
        read_ptr <= write_ptr;
      end else begin
        if (head_load) begin
          head_valid <= ~body_empty | store;
        end
        if (head_load & ~body_empty) begin
          read_ptr <= read_ptr_step;
        end
        if (store_body) begin
          write_ptr <= write_ptr_step;
        end
      end
    end
  end

  // storage, one clock gate per entry
  // a word that goes straight to the head is also written into the free entry
  // at write_ptr, so that the arbiter stays off the entry enables
  for (genvar slot = 0; slot < BODY_DEPTH; slot++) begin : g_entry
    logic              entry_clk;
    logic [ENTRY_W-1:0] entry_code;

    xbar_store_gate u_gate (
      .clk         (clk),
      .enable      (store & (write_ptr == PTR_W'(slot))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_code <= write_code;
    end

    assign body_code[slot] = entry_code;
  end

  // the close mark turns the last stored word of an overflowed packet into its error end
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BODY_DEPTH; slot++) begin
      if (store && write_ptr == PTR_W'(slot)) begin
        body_close[slot] <= 1'b0;
      end else if (close_tail && tail_ptr == PTR_W'(slot)) begin
        body_close[slot] <= 1'b1;
      end
    end
  end

  // head register, its source chosen ahead of the grant
  assign head_take = ~fault & head_load & (~body_empty | store);
  assign head_source = body_empty ? write_code : body_code[read_ptr];

  xbar_store_gate u_head_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (test_enable),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_code <= head_source;
    head_close <= ~body_empty & body_close[read_ptr];
  end

  // packet tracking at the input
  assign in_end = end_vote(in_code);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
    end else if (fault) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
    end else if (valid) begin
      if (dropping | full) begin
        in_packet <= 1'b0;
        dropping <= ~in_end;
      end else begin
        in_packet <= ~in_end;
      end
    end
  end

  // discard after a double error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b0;
    end else if (fault) begin
      discarding <= 1'b0;
    end else if (discarding) begin
      if (head_valid & (head_end | head_close)) begin
        discarding <= 1'b0;
      end
    end else if (pop & head_bad & ~head_end & ~head_close) begin
      discarding <= 1'b1;
    end
  end

  assign head_ready = head_valid & ~discarding;
  assign busy = head_valid;

endmodule
