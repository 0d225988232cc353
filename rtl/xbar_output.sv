module xbar_output
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [11:0]          xi_valid,
  input  logic [4*ENTRY_W-1:0] xi_code,
  input  logic                 report_tick,
  input  logic [3:0]           held_elsewhere,
  input  logic [3:0]           fault_col,
  input  logic                 inject_arm,
  input  logic [2:0]           inject_kind,
  input  logic [1:0]           inject_peer,
  input  logic [1:0]           inject_copy,
  input  logic [5:0]           inject_bit_a,
  input  logic [5:0]           inject_bit_b,
  input  logic                 inject_double,
  output logic                 inject_fired,
  output logic [WORD_W-1:0]    tx_data,
  output logic                 tx_valid,
  input  logic                 tx_ready,
  output logic                 lock_valid,
  output logic [1:0]           lock_owner,
  output logic [3:0]           credit_pulse,
  output logic                 report_valid,
  output logic [4*COUNT_W-1:0] report_count,
  output logic [3:0]           report_parity,
  output logic                 ev_corrected,
  output logic                 ev_uncorrectable,
  output logic                 ev_vote,
  output logic [2:0]           ev_station,
  output logic [2:0]           ev_overflow,
  output logic [7:0]           ev_discard,
  output logic                 busy,
  input  logic                 test_enable
);

  localparam int TIMER_W = $clog2(REPORT_PERIOD);
  localparam int PARITY_BIT = 5;

  logic [3:0]           head_ready;
  logic [4*ENTRY_W-1:0] head_code;
  logic [3:0]           head_close;
  logic [3:0]           head_end;
  logic [3:0]           head_bad;
  logic [3:0]           pop;
  logic [COUNT_W-1:0]   free_count [4];
  logic [3:0]           left;
  logic [3:0]           copy_mismatch;
  logic [3:0]           overflow;
  logic [COUNT_W:0]     discard_count [4];
  logic [3:0]           crosspoint_busy;
  logic [3:0]           close_hold;
  logic [3:0]           fault;
  logic [3:0]           shared;
  logic [3:0]           abort;
  logic [3:0]           request;
  logic [3:0]           closing;
  logic [3:0]           grant;
  logic [3:0]           owner_next;
  logic                 close_word;
  logic                 locked_next;
  logic                 room;
  logic                 egress_busy;
  logic                 close_pending;
  logic [TIMER_W-1:0]   timer;
  logic                 report_due;

  // fault injection
  logic                 inject_done;
  logic                 armed;
  logic [3:0]           peer;
  logic [3:0]           flip_arm;
  logic [3:0]           flip_done;
  logic [CODE_W-1:0]    flip_mask;
  logic [2:0]           upset;
  logic [3:0]           drop_arm;
  logic [3:0]           add_arm;
  logic [PARITY_BIT:0]  report_flip;
  logic                 applied;

  // crosspoints XP[i][this]
  for (genvar i = 0; i < 4; i++) begin : g_crosspoint
    xbar_crosspoint u_crosspoint (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_valid      (xi_valid[3*i +: 3]),
      .in_code       (xi_code[ENTRY_W*i +: ENTRY_W]),
      .fault         (fault[i]),
      .grant_pop     (grant[i]),
      .head_end      (head_end[i]),
      .head_bad      (head_bad[i]),
      .flip_arm      (flip_arm[i]),
      .flip_mask     (flip_mask),
      .flip_done     (flip_done[i]),
      .head_ready    (head_ready[i]),
      .head_code     (head_code[ENTRY_W*i +: ENTRY_W]),
      .head_close    (head_close[i]),
      .pop           (pop[i]),
      .free_count    (free_count[i]),
      .copy_mismatch (copy_mismatch[i]),
      .overflow      (overflow[i]),
      .discard_count (discard_count[i]),
      .busy          (crosspoint_busy[i]),
      .test_enable   (test_enable)
    );
  end

  // fault map and lock summaries, registered here to keep them off the arbitration path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault <= '0;
      shared <= '0;
    end else begin
      fault <= fault_col;
      shared <= held_elsewhere;
    end
  end

  // a failed crosspoint that owns the lock is closed with an error end before the lock moves
  assign abort = fault | close_hold;
  assign request = head_ready & ~abort;
  assign closing = head_end | head_bad | head_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_hold <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        close_hold[i] <= abort[i] & locked_next & owner_next[i];
      end
    end
  end

  xbar_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .request        (request),
    .closing        (closing),
    .abort          (abort),
    .held_elsewhere (shared),
    .room           (room),
    .upset          (upset),
    .grant          (grant),
    .close_word     (close_word),
    .locked_next    (locked_next),
    .owner_next     (owner_next),
    .lock_valid     (lock_valid),
    .lock_owner     (lock_owner),
    .ev_vote        (ev_vote)
  );

  xbar_egress u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_code        (head_code),
    .head_close       (head_close),
    .head_end         (head_end),
    .head_bad         (head_bad),
    .grant            (grant),
    .close_word       (close_word),
    .room             (room),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .busy             (egress_busy)
  );

  // injection select
  assign armed = inject_arm & ~inject_done;
  assign peer = 4'b0001 << inject_peer;
  assign flip_arm = (armed && inject_kind == 3'd1) ? peer : 4'b0000;
  assign drop_arm = (armed && inject_kind == 3'd3) ? peer : 4'b0000;
  assign add_arm = (armed && inject_kind == 3'd4) ? peer & ~left : 4'b0000;

  always_comb begin
    for (int b = 0; b < CODE_W; b++) begin
      flip_mask[b] = (inject_bit_a == 6'(b)) | (inject_double & (inject_bit_b == 6'(b)));
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      upset[k] = armed && inject_kind == 3'd2 && inject_copy == 2'(k);
    end
  end

  // report fields are five bits wide at the slice ports, so parity is bit 5 at every depth
  always_comb begin
    for (int b = 0; b <= PARITY_BIT; b++) begin
      report_flip[b] = armed && inject_kind == 3'd5 && report_due && inject_bit_a == 6'(b);
    end
  end

  // copy 3 does not exist, so kind 2 with it fires without effect
  assign applied = (|flip_done)
                 | (armed && inject_kind == 3'd2)
                 | (|(drop_arm & left))
                 | (|add_arm)
                 | (armed && inject_kind == 3'd5 && report_due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
      inject_fired <= 1'b0;
    end else begin
      inject_done <= inject_arm & (inject_done | applied);
      inject_fired <= applied;
    end
  end

  // credit pulses one edge after the word leaves, so that a report and a pulse of one edge agree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= '0;
      credit_pulse <= '0;
    end else begin
      left <= pop;
      credit_pulse <= (left & ~drop_arm) | add_arm;
    end
  end

  // free-count reports, every REPORT_PERIOD cycles of the slice's own activity
  assign report_due = report_tick & (timer == TIMER_W'(REPORT_PERIOD - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
      report_valid <= 1'b0;
    end else begin
      if (report_due) begin
        timer <= '0;
      end else if (report_tick) begin
        timer <= timer + 1'b1;
      end
      report_valid <= report_due;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_count <= '0;
      report_parity <= '0;
    end else if (report_due) begin
      for (int i = 0; i < 4; i++) begin
        report_count[COUNT_W*i +: COUNT_W] <= free_count[i] ^ ((inject_peer == 2'(i)) ? report_flip[COUNT_W-1:0] : '0);
        report_parity[i] <= (^free_count[i]) ^ ((inject_peer == 2'(i)) & report_flip[PARITY_BIT]);
      end
    end
  end

  // event counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_station <= '0;
      ev_overflow <= '0;
      ev_discard <= '0;
    end else begin
      ev_station <= 3'(copy_mismatch[0]) + 3'(copy_mismatch[1]) + 3'(copy_mismatch[2]) + 3'(copy_mismatch[3]);
      ev_overflow <= 3'(overflow[0]) + 3'(overflow[1]) + 3'(overflow[2]) + 3'(overflow[3]);
      ev_discard <= 8'(discard_count[0]) + 8'(discard_count[1]) + 8'(discard_count[2]) + 8'(discard_count[3]);
    end
  end

  // activity for the root clock gate
  assign close_pending = lock_valid & abort[lock_owner];

  assign busy = (|crosspoint_busy)
              | close_pending
              | (fault != fault_col)
              | egress_busy
              | (|left)
              | (|credit_pulse)
              | report_valid
              | ev_vote
              | (ev_station != '0)
              | (ev_overflow != '0)
              | (ev_discard != '0)
              | inject_fired
              | (armed && (inject_kind == 3'd2 || inject_kind == 3'd4));

endmodule
