module xbar_slice
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  input  logic [WORD_W-1:0]      rx_data,
  input  logic                   rx_valid,
  output logic                   rx_ready,

  output logic [WORD_W-1:0]      tx_data,
  output logic                   tx_valid,
  input  logic                   tx_ready,

  input  logic                   init_done,

  output logic                   route_req_valid,
  output logic [7:0]             route_req_addr,
  input  logic                   route_ans_valid,
  input  logic                   route_ans_miss,
  input  logic [1:0]             route_ans_port,

  output logic                   voq_wr_en,
  output logic [VOQ_ADDR_W-1:0]  voq_wr_addr,
  output logic [ENTRY_W-1:0]     voq_wr_data,
  output logic                   voq_rd_en,
  output logic [VOQ_ADDR_W-1:0]  voq_rd_addr,
  input  logic [ENTRY_W-1:0]     voq_rd_data,

  output logic [2:0]             xo_valid,
  output logic [5:0]             xo_dest,
  output logic [ENTRY_W-1:0]     xo_code,
  input  logic [11:0]            xi_valid,
  input  logic [4*ENTRY_W-1:0]   xi_code,

  output logic                   lock_valid,
  output logic [1:0]             lock_owner,
  input  logic [3:0]             held_elsewhere,
  input  logic [3:0]             own_locks,

  output logic [3:0]             credit_pulse,
  output logic                   report_valid,
  output logic [4*COUNT_W-1:0]  report_count,
  output logic [3:0]             report_parity,
  input  logic [3:0]             credit_in_pulse,
  input  logic [3:0]             report_in_valid,
  input  logic [4*COUNT_W-1:0]  report_in_count,
  input  logic [3:0]             report_in_parity,
  output logic [3:0]             credit_want,

  input  logic                   wake,
  output logic                   active,

  input  logic [3:0]             fault_row,
  input  logic [3:0]             fault_col,

  input  logic                   inject_arm,
  input  logic [2:0]             inject_kind,
  input  logic [1:0]             inject_peer,
  input  logic [1:0]             inject_copy,
  input  logic [5:0]             inject_bit_a,
  input  logic [5:0]             inject_bit_b,
  input  logic                   inject_double,
  output logic                   inject_fired,

  input  logic                   peak_clear,
  output logic [4:0]             credit_peak,

  output logic                   ev_corrected,
  output logic                   ev_uncorrectable,
  output logic                   ev_vote,
  output logic                   ev_route_miss,
  output logic [2:0]             ev_resync,
  output logic [3:0]             ev_parity,
  output logic [2:0]             ev_overflow,
  output logic [7:0]             ev_discard
);

  logic gclk;
  logic gate_enable;
  logic report_tick;

  logic rx_held;
  logic ingress_busy;
  logic scheduler_busy;
  logic output_busy;

  logic [3:0][VOQ_PTR_W-1:0] voq_wr_ptr;
  logic [3:0]                voq_full;
  logic [3:0]                voq_push;

  logic [3:0] fault_row_q;
  logic [3:0] fault_col_q;
  logic       peak_clear_q;
  logic       inject_arm_q;
  logic [2:0] inject_kind_q;
  logic [1:0] inject_peer_q;
  logic [1:0] inject_copy_q;
  logic [5:0] inject_bit_a_q;
  logic [5:0] inject_bit_b_q;
  logic       inject_double_q;
  logic       inject_done;
  logic       scheduler_arm;
  logic       scheduler_fired;
  logic       inject_open;
  logic       ingress_arm;
  logic       output_arm;
  logic       ingress_fired;
  logic       output_fired;

  logic       ingress_discard;
  logic [7:0] flush_count;
  logic [7:0] output_discard;
  logic [2:0] report_drops;
  logic [2:0] station_votes;


  assign scan_out = '0;

  // root gate, with the rx register and the detector left on clk
  xbar_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en | scan_mode),
    .gclk        (gclk)
  );

  xbar_activity u_activity (
    .clk        (clk),
    .rst_n      (rst_n),
    .wake       (wake),
    .rx_held    (rx_held),
    .busy       ({output_busy, scheduler_busy, ingress_busy}),
    .peak_clear (peak_clear_q),
    .control    ({inject_arm_q, fault_col_q, fault_row_q}),
    .enable     (gate_enable),
    .own_activity (report_tick)
  );

  // the top's clock gates open on the same enable
  assign active = gate_enable;

  // Settings from the top's registers are registered on the free-running
  // clock as they enter, ahead of the gate enable and every other use, since
  // their wires cross the die. A setting rewritten while the gate is closed
  // is still taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_row_q <= '0;
      fault_col_q <= '0;
      peak_clear_q <= 1'b0;
      inject_arm_q <= 1'b0;
      inject_kind_q <= '0;
      inject_peer_q <= '0;
      inject_copy_q <= '0;
      inject_bit_a_q <= '0;
      inject_bit_b_q <= '0;
      inject_double_q <= 1'b0;
    end else begin
      fault_row_q <= fault_row;
      fault_col_q <= fault_col;
      peak_clear_q <= peak_clear;
      inject_arm_q <= inject_arm;
      inject_kind_q <= inject_kind;
      inject_peer_q <= inject_peer;
      inject_copy_q <= inject_copy;
      inject_bit_a_q <= inject_bit_a;
      inject_bit_b_q <= inject_bit_b;
      inject_double_q <= inject_double;
    end
  end

  // one fault per arming
  assign inject_open = inject_arm_q & ~inject_done & ~inject_fired;
  assign ingress_arm = inject_open & (inject_kind_q == 3'd0);
  assign scheduler_arm = inject_open & (inject_kind_q == 3'd7);
  assign output_arm = inject_open & (inject_kind_q != 3'd0) & (inject_kind_q != 3'd7);
  assign inject_fired = ingress_fired | scheduler_fired | output_fired;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_arm_q & (inject_done | inject_fired);
    end
  end

  xbar_ingress u_ingress (
    .clk_free        (clk),
    .clk             (gclk),
    .rst_n           (rst_n),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_held         (rx_held),
    .init_done       (init_done),
    .route_req_valid (route_req_valid),
    .route_req_addr  (route_req_addr),
    .route_ans_valid (route_ans_valid),
    .route_ans_miss  (route_ans_miss),
    .route_ans_port  (route_ans_port),
    .voq_wr_ptr      (voq_wr_ptr),
    .voq_full        (voq_full),
    .voq_push        (voq_push),
    .voq_wr_en       (voq_wr_en),
    .voq_wr_addr     (voq_wr_addr),
    .voq_wr_data     (voq_wr_data),
    .fault_row       (fault_row_q),
    .inject_arm      (ingress_arm),
    .inject_peer     (inject_peer_q),
    .inject_bit_a    (inject_bit_a_q),
    .inject_bit_b    (inject_bit_b_q),
    .inject_double   (inject_double_q),
    .inject_fired    (ingress_fired),
    .ev_route_miss   (ev_route_miss),
    .ev_discard      (ingress_discard),
    .busy            (ingress_busy)
  );

  xbar_scheduler u_scheduler (
    .clk              (gclk),
    .rst_n            (rst_n),
    .voq_push         (voq_push),
    .voq_wr_ptr       (voq_wr_ptr),
    .voq_full         (voq_full),
    .voq_rd_en        (voq_rd_en),
    .voq_rd_addr      (voq_rd_addr),
    .voq_rd_data      (voq_rd_data),
    .xo_valid         (xo_valid),
    .xo_dest          (xo_dest),
    .xo_code          (xo_code),
    .credit_in_pulse  (credit_in_pulse),
    .report_in_valid  (report_in_valid),
    .report_in_count  (report_in_count),
    .report_in_parity (report_in_parity),
    .credit_want      (credit_want),
    .fault_row        (fault_row_q),
    .own_locks        (own_locks),
    .peak_clear       (peak_clear_q),
    .credit_peak      (credit_peak),
    .inject_arm       (scheduler_arm),
    .inject_peer      (inject_peer_q),
    .inject_bit_a     (inject_bit_a_q),
    .inject_fired     (scheduler_fired),
    .ev_resync        (ev_resync),
    .ev_parity        (report_drops),
    .ev_flush         (flush_count),
    .busy             (scheduler_busy)
  );

  xbar_output u_output (
    .clk              (gclk),
    .rst_n            (rst_n),
    .xi_valid         (xi_valid),
    .xi_code          (xi_code),
    .report_tick      (report_tick),
    .held_elsewhere   (held_elsewhere),
    .fault_col        (fault_col_q),
    .inject_arm       (output_arm),
    .inject_kind      (inject_kind_q),
    .inject_peer      (inject_peer_q),
    .inject_copy      (inject_copy_q),
    .inject_bit_a     (inject_bit_a_q),
    .inject_bit_b     (inject_bit_b_q),
    .inject_double    (inject_double_q),
    .inject_fired     (output_fired),
    .tx_data          (tx_data),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .lock_valid       (lock_valid),
    .lock_owner       (lock_owner),
    .credit_pulse     (credit_pulse),
    .report_valid     (report_valid),
    .report_count     (report_count),
    .report_parity    (report_parity),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_vote          (ev_vote),
    .ev_station       (station_votes),
    .ev_overflow      (ev_overflow),
    .ev_discard       (output_discard),
    .busy             (output_busy),
    .test_enable      (scan_en | scan_mode)
  );

  // events of both sides
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ev_parity <= '0;
      ev_discard <= '0;
    end else begin
      ev_parity <= 4'(report_drops) + 4'(station_votes);
      ev_discard <= 8'(ingress_discard) + flush_count + output_discard;
    end
  end

endmodule
