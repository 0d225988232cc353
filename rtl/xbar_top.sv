module xbar_top
  import xbar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [35:0] rx0_data,
  input  logic        rx0_valid,
  output logic        rx0_ready,
  output logic [35:0] tx0_data,
  output logic        tx0_valid,
  input  logic        tx0_ready,

  input  logic [35:0] rx1_data,
  input  logic        rx1_valid,
  output logic        rx1_ready,
  output logic [35:0] tx1_data,
  output logic        tx1_valid,
  input  logic        tx1_ready,

  input  logic [35:0] rx2_data,
  input  logic        rx2_valid,
  output logic        rx2_ready,
  output logic [35:0] tx2_data,
  output logic        tx2_valid,
  input  logic        tx2_ready,

  input  logic [35:0] rx3_data,
  input  logic        rx3_valid,
  output logic        rx3_ready,
  output logic [35:0] tx3_data,
  output logic        tx3_valid,
  input  logic        tx3_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  logic                            rst_sync_n;
  logic [3:0]                      slice_rst_n;

  logic [3:0]                      slice_active;
  logic [3:0]                      qmem_enable;
  logic                            station_enable;
  logic                            regs_enable;
  logic [3:0]                      qmem_clk;
  logic                            station_clk;
  logic                            regs_clk;
  logic                            test_enable;
  logic                            apb_busy;
  logic                            scrub_busy;
  logic                            scrub_soon;

  logic [3:0][WORD_W-1:0]          rx_data;
  logic [3:0]                      rx_valid;
  logic [3:0]                      rx_ready;
  logic [3:0][WORD_W-1:0]          tx_data;
  logic [3:0]                      tx_valid;
  logic [3:0]                      tx_ready;
  logic [3:0][3:0]                 slice_scan_out;

  logic [3:0]                      route_req_valid;
  logic [3:0][7:0]                 route_req_addr;
  logic [3:0]                      route_ans_valid;
  logic [3:0]                      route_ans_miss;
  logic [3:0][1:0]                 route_ans_port;
  logic [3:0]                      lookup_valid;
  logic [3:0][7:0]                 lookup_addr;
  logic [3:0]                      answer_valid;
  logic [3:0]                      answer_miss;
  logic [3:0][1:0]                 answer_port;

  logic [3:0]                      voq_wr_en;
  logic [3:0][VOQ_ADDR_W-1:0]      voq_wr_addr;
  logic [3:0][ENTRY_W-1:0]         voq_wr_data;
  logic [3:0]                      voq_rd_en;
  logic [3:0][VOQ_ADDR_W-1:0]      voq_rd_addr;
  logic [3:0][ENTRY_W-1:0]         voq_rd_data;

  logic [3:0][2:0]                 xo_valid;
  logic [3:0][5:0]                 xo_dest;
  logic [3:0][ENTRY_W-1:0]         xo_code;
  logic [3:0][11:0]                xi_valid;
  logic [4*ENTRY_W-1:0]            xi_code;

  logic [3:0]                      lock_valid;
  logic [3:0][1:0]                 lock_owner;
  logic [3:0][3:0]                 held_elsewhere;
  logic [3:0][3:0]                 own_locks;
  logic [3:0][3:0]                 credit_pulse;
  logic [3:0]                      report_valid;
  logic [3:0][4*COUNT_W-1:0]       report_count;
  logic [3:0][3:0]                 report_parity;
  logic [3:0][3:0]                 credit_in_pulse;
  logic [3:0][3:0]                 report_in_valid;
  logic [3:0][4*COUNT_W-1:0]       report_in_count;
  logic [3:0][3:0]                 report_in_parity;
  logic [3:0][3:0]                 credit_want;
  logic [3:0]                      wake;

  logic [15:0]                     fault_map;
  logic [15:0]                     fault_map_q;
  logic [3:0][3:0]                 fault_row;
  logic [3:0][3:0]                 fault_col;
  logic [15:0]                     scrub_interval;
  logic                            init_done;

  logic                            inject_arm;
  logic [2:0]                      inject_kind;
  logic [1:0]                      inject_source;
  logic [1:0]                      inject_dest;
  logic [1:0]                      inject_copy;
  logic [5:0]                      inject_bit_a;
  logic [5:0]                      inject_bit_b;
  logic                            inject_double;
  logic                            inject_fired;
  logic [1:0]                      inject_peer;
  logic [3:0]                      slice_inject_arm;
  logic [3:0]                      report_inject_arm;
  logic [3:0]                      slice_inject_fired;
  logic                            station_inject_arm;
  logic                            station_inject_fired;

  logic [3:0]                      peak_clear;
  logic [3:0][4:0]                 credit_peak;
  logic [3:0]                      ev_corrected;
  logic [3:0]                      ev_uncorrectable;
  logic [3:0]                      ev_vote;
  logic [3:0]                      ev_route_miss;
  logic [3:0][2:0]                 ev_resync;
  logic [3:0][3:0]                 ev_parity;
  logic [3:0][2:0]                 ev_overflow;
  logic [3:0][7:0]                 ev_discard;
  logic                            ev_scrub_corrected;
  logic                            ev_scrub_uncorrectable;

  logic                            acc_valid;
  logic                            acc_write;
  logic [11:0]                     acc_addr;
  logic [31:0]                     acc_wdata;
  logic                            acc_done;
  logic [31:0]                     acc_rdata;
  logic                            acc_error;
  logic                            rt_wr_en;
  logic [7:0]                      rt_index;
  logic [4:0]                      rt_wr_data;
  logic [4:0]                      rt_rd_data;

  logic [3:0]                      scrub_en;
  logic                            scrub_write;
  logic [VOQ_ADDR_W-1:0]           scrub_addr;
  logic [ENTRY_W-1:0]              scrub_wr_data;
  logic [3:0]                      scrub_grant;
  logic [3:0][CODE_W-1:0]          scrub_rd_data;

  // lanes
  assign rx_data[0] = rx0_data;
  assign rx_valid[0] = rx0_valid;
  assign rx0_ready = rx_ready[0];
  assign tx0_data = tx_data[0];
  assign tx0_valid = tx_valid[0];
  assign tx_ready[0] = tx0_ready;
  assign rx_data[1] = rx1_data;
  assign rx_valid[1] = rx1_valid;
  assign rx1_ready = rx_ready[1];
  assign tx1_data = tx_data[1];
  assign tx1_valid = tx_valid[1];
  assign tx_ready[1] = tx1_ready;
  assign rx_data[2] = rx2_data;
  assign rx_valid[2] = rx2_valid;
  assign rx2_ready = rx_ready[2];
  assign tx2_data = tx_data[2];
  assign tx2_valid = tx_valid[2];
  assign tx_ready[2] = tx2_ready;
  assign rx_data[3] = rx3_data;
  assign rx_valid[3] = rx3_valid;
  assign rx3_ready = rx_ready[3];
  assign tx3_data = tx_data[3];
  assign tx3_valid = tx_valid[3];
  assign tx_ready[3] = tx3_ready;

  // resets
  xbar_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  // One reset stage for each slice, kept apart so that each can stand at its
  // own slice's pin. All four leave reset at the same edge. Scan mode
  // bypasses them too.
  for (genvar s = 0; s < 4; s++) begin : g_slice_reset
    logic stage_q;

    (* keep *)
    always_ff @(posedge clk or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        stage_q <= 1'b0;
      end else begin
        stage_q <= 1'b1;
      end
    end

    assign slice_rst_n[s] = scan_mode ? rst_n : stage_q;
  end

  // clock gates of the top
  assign test_enable = scan_en | scan_mode;

  xbar_top_activity u_top_activity (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .slice_active   (slice_active),
    .scrub_busy     (scrub_busy),
    .scrub_soon     (scrub_soon),
    .apb_busy       (apb_busy),
    .inject_armed   (|report_inject_arm),
    .qmem_enable    (qmem_enable),
    .station_enable (station_enable),
    .regs_enable    (regs_enable)
  );

  xbar_clock_gate u_gate_qmem0 (
    .clk         (clk),
    .enable      (qmem_enable[0]),
    .test_enable (test_enable),
    .gclk        (qmem_clk[0])
  );

  xbar_clock_gate u_gate_qmem1 (
    .clk         (clk),
    .enable      (qmem_enable[1]),
    .test_enable (test_enable),
    .gclk        (qmem_clk[1])
  );

  xbar_clock_gate u_gate_qmem2 (
    .clk         (clk),
    .enable      (qmem_enable[2]),
    .test_enable (test_enable),
    .gclk        (qmem_clk[2])
  );

  xbar_clock_gate u_gate_qmem3 (
    .clk         (clk),
    .enable      (qmem_enable[3]),
    .test_enable (test_enable),
    .gclk        (qmem_clk[3])
  );

  xbar_clock_gate u_gate_station (
    .clk         (clk),
    .enable      (station_enable),
    .test_enable (test_enable),
    .gclk        (station_clk)
  );

  xbar_clock_gate u_gate_regs (
    .clk         (clk),
    .enable      (regs_enable),
    .test_enable (test_enable),
    .gclk        (regs_clk)
  );

  // registers and APB
  xbar_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .clk(clk),
    .core_rst_n(rst_n),
    .core_rst_sync_n(rst_sync_n),
    .scan_mode(scan_mode),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error),
    .core_busy(apb_busy)
  );

  xbar_regs u_regs (
    .clk(regs_clk),
    .rst_n(rst_sync_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error),
    .rt_wr_en(rt_wr_en),
    .rt_index(rt_index),
    .rt_wr_data(rt_wr_data),
    .rt_rd_data(rt_rd_data),
    .fault_map(fault_map),
    .scrub_interval(scrub_interval),
    .init_done(init_done),
    .inject_arm(inject_arm),
    .inject_kind(inject_kind),
    .inject_source(inject_source),
    .inject_dest(inject_dest),
    .inject_copy(inject_copy),
    .inject_bit_a(inject_bit_a),
    .inject_bit_b(inject_bit_b),
    .inject_double(inject_double),
    .inject_fired(inject_fired),
    .ev_corrected(ev_corrected),
    .ev_uncorrectable(ev_uncorrectable),
    .ev_vote(ev_vote),
    .ev_route_miss(ev_route_miss),
    .ev_resync(ev_resync),
    .ev_parity(ev_parity),
    .ev_overflow(ev_overflow),
    .ev_discard(ev_discard),
    .ev_scrub_corrected(ev_scrub_corrected),
    .ev_scrub_uncorrectable(ev_scrub_uncorrectable),
    .credit_peak(credit_peak),
    .peak_clear(peak_clear),
    .test_enable(test_enable)
  );

  // fault map rows and columns
  always_ff @(posedge regs_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      fault_map_q <= '0;
    end else begin
      fault_map_q <= fault_map;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fault_row[s] = fault_map_q[4*s +: 4];
      for (int i = 0; i < 4; i++) begin
        fault_col[s][i] = fault_map_q[4*i+s];
      end
    end
  end

  // fault injection
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_inject_arm[s] = inject_arm & ((((inject_kind == 3'd0) | (inject_kind == 3'd7)) & (inject_source == 2'(s))) | ((inject_kind >= 3'd1) & (inject_kind <= 3'd5) & (inject_dest == 2'(s))));
    end
  end

  assign inject_peer = ((inject_kind == 3'd0) | (inject_kind == 3'd7)) ? inject_dest : inject_source;

  // Only a corrupted report (kind 5) waits for its slice's report timer,
  // which counts activity alone, so only it keeps the target slice and the
  // stations awake. The other kinds fire at the next matching word or at
  // once in the window that the changed setting opens.
  assign report_inject_arm = slice_inject_arm & {4{inject_kind == 3'd5}};
  assign station_inject_arm = inject_arm & (inject_kind == 3'd6);
  assign inject_fired = (|slice_inject_fired) | station_inject_fired;

  // spine stations
  xbar_station u_station (
    .clk(station_clk),
    .rst_n(rst_sync_n),
    .xo_valid(xo_valid),
    .xo_dest(xo_dest),
    .xo_code(xo_code),
    .xi_valid(xi_valid),
    .xi_code(xi_code),
    .lock_valid(lock_valid),
    .lock_owner(lock_owner),
    .held_elsewhere(held_elsewhere),
    .own_locks(own_locks),
    .credit_pulse(credit_pulse),
    .credit_in_pulse(credit_in_pulse),
    .report_valid(report_valid),
    .report_count(report_count),
    .report_parity(report_parity),
    .report_in_valid(report_in_valid),
    .report_in_count(report_in_count),
    .report_in_parity(report_in_parity),
    .credit_want(credit_want),
    .route_req_valid(route_req_valid),
    .route_req_addr(route_req_addr),
    .lookup_valid(lookup_valid),
    .lookup_addr(lookup_addr),
    .answer_valid(answer_valid),
    .answer_miss(answer_miss),
    .answer_port(answer_port),
    .route_ans_valid(route_ans_valid),
    .route_ans_miss(route_ans_miss),
    .route_ans_port(route_ans_port),
    .wake_request(report_inject_arm),
    .wake(wake),
    .inject_arm(station_inject_arm),
    .inject_source(inject_source),
    .inject_dest(inject_dest),
    .inject_copy(inject_copy),
    .inject_fired(station_inject_fired)
  );

  xbar_route_table u_route_table (
    .clk(regs_clk),
    .rst_n(rst_sync_n),
    .wr_en(rt_wr_en),
    .index(rt_index),
    .wr_data(rt_wr_data),
    .rd_data(rt_rd_data),
    .lookup_valid(lookup_valid),
    .lookup_addr(lookup_addr),
    .fault_map(fault_map_q),
    .answer_valid(answer_valid),
    .answer_miss(answer_miss),
    .answer_port(answer_port),
    .test_enable(test_enable)
  );

  // queue memories
  xbar_qmem u_qmem0 (
    .clk(qmem_clk[0]),
    .voq_wr_en(voq_wr_en[0]),
    .voq_wr_addr(voq_wr_addr[0]),
    .voq_wr_data(voq_wr_data[0]),
    .voq_rd_en(voq_rd_en[0]),
    .voq_rd_addr(voq_rd_addr[0]),
    .voq_rd_data(voq_rd_data[0]),
    .scrub_en(scrub_en[0]),
    .scrub_write(scrub_write),
    .scrub_addr(scrub_addr),
    .scrub_wr_data(scrub_wr_data),
    .scrub_grant(scrub_grant[0]),
    .scrub_rd_data(scrub_rd_data[0])
  );

  xbar_qmem u_qmem1 (
    .clk(qmem_clk[1]),
    .voq_wr_en(voq_wr_en[1]),
    .voq_wr_addr(voq_wr_addr[1]),
    .voq_wr_data(voq_wr_data[1]),
    .voq_rd_en(voq_rd_en[1]),
    .voq_rd_addr(voq_rd_addr[1]),
    .voq_rd_data(voq_rd_data[1]),
    .scrub_en(scrub_en[1]),
    .scrub_write(scrub_write),
    .scrub_addr(scrub_addr),
    .scrub_wr_data(scrub_wr_data),
    .scrub_grant(scrub_grant[1]),
    .scrub_rd_data(scrub_rd_data[1])
  );

  xbar_qmem u_qmem2 (
    .clk(qmem_clk[2]),
    .voq_wr_en(voq_wr_en[2]),
    .voq_wr_addr(voq_wr_addr[2]),
    .voq_wr_data(voq_wr_data[2]),
    .voq_rd_en(voq_rd_en[2]),
    .voq_rd_addr(voq_rd_addr[2]),
    .voq_rd_data(voq_rd_data[2]),
    .scrub_en(scrub_en[2]),
    .scrub_write(scrub_write),
    .scrub_addr(scrub_addr),
    .scrub_wr_data(scrub_wr_data),
    .scrub_grant(scrub_grant[2]),
    .scrub_rd_data(scrub_rd_data[2])
  );

  xbar_qmem u_qmem3 (
    .clk(qmem_clk[3]),
    .voq_wr_en(voq_wr_en[3]),
    .voq_wr_addr(voq_wr_addr[3]),
    .voq_wr_data(voq_wr_data[3]),
    .voq_rd_en(voq_rd_en[3]),
    .voq_rd_addr(voq_rd_addr[3]),
    .voq_rd_data(voq_rd_data[3]),
    .scrub_en(scrub_en[3]),
    .scrub_write(scrub_write),
    .scrub_addr(scrub_addr),
    .scrub_wr_data(scrub_wr_data),
    .scrub_grant(scrub_grant[3]),
    .scrub_rd_data(scrub_rd_data[3])
  );

  xbar_scrubber u_scrubber (
    .clk_free(clk),
    .clk(regs_clk),
    .rst_n(rst_sync_n),
    .scrub_interval(scrub_interval),
    .init_done(init_done),
    .scrub_en(scrub_en),
    .scrub_write(scrub_write),
    .scrub_addr(scrub_addr),
    .scrub_wr_data(scrub_wr_data),
    .scrub_grant(scrub_grant),
    .scrub_rd_data(scrub_rd_data),
    .voq_wr_en(voq_wr_en),
    .voq_wr_addr(voq_wr_addr),
    .voq_rd_en(voq_rd_en),
    .voq_rd_addr(voq_rd_addr),
    .ev_corrected(ev_scrub_corrected),
    .ev_uncorrectable(ev_scrub_uncorrectable),
    .busy(scrub_busy),
    .visit_soon(scrub_soon)
  );

  // port slices
  xbar_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(slice_scan_out[0]),
    .rx_data(rx_data[0]),
    .rx_valid(rx_valid[0]),
    .rx_ready(rx_ready[0]),
    .tx_data(tx_data[0]),
    .tx_valid(tx_valid[0]),
    .tx_ready(tx_ready[0]),
    .init_done(init_done),
    .route_req_valid(route_req_valid[0]),
    .route_req_addr(route_req_addr[0]),
    .route_ans_valid(route_ans_valid[0]),
    .route_ans_miss(route_ans_miss[0]),
    .route_ans_port(route_ans_port[0]),
    .voq_wr_en(voq_wr_en[0]),
    .voq_wr_addr(voq_wr_addr[0]),
    .voq_wr_data(voq_wr_data[0]),
    .voq_rd_en(voq_rd_en[0]),
    .voq_rd_addr(voq_rd_addr[0]),
    .voq_rd_data(voq_rd_data[0]),
    .xo_valid(xo_valid[0]),
    .xo_dest(xo_dest[0]),
    .xo_code(xo_code[0]),
    .xi_valid(xi_valid[0]),
    .xi_code(xi_code),
    .lock_valid(lock_valid[0]),
    .lock_owner(lock_owner[0]),
    .held_elsewhere(held_elsewhere[0]),
    .own_locks(own_locks[0]),
    .credit_pulse(credit_pulse[0]),
    .report_valid(report_valid[0]),
    .report_count(report_count[0]),
    .report_parity(report_parity[0]),
    .credit_in_pulse(credit_in_pulse[0]),
    .report_in_valid(report_in_valid[0]),
    .report_in_count(report_in_count[0]),
    .report_in_parity(report_in_parity[0]),
    .credit_want(credit_want[0]),
    .wake(wake[0]),
    .active(slice_active[0]),
    .fault_row(fault_row[0]),
    .fault_col(fault_col[0]),
    .inject_arm(slice_inject_arm[0]),
    .inject_kind(inject_kind),
    .inject_peer(inject_peer),
    .inject_copy(inject_copy),
    .inject_bit_a(inject_bit_a),
    .inject_bit_b(inject_bit_b),
    .inject_double(inject_double),
    .inject_fired(slice_inject_fired[0]),
    .peak_clear(peak_clear[0]),
    .credit_peak(credit_peak[0]),
    .ev_corrected(ev_corrected[0]),
    .ev_uncorrectable(ev_uncorrectable[0]),
    .ev_vote(ev_vote[0]),
    .ev_route_miss(ev_route_miss[0]),
    .ev_resync(ev_resync[0]),
    .ev_parity(ev_parity[0]),
    .ev_overflow(ev_overflow[0]),
    .ev_discard(ev_discard[0])
  );

  xbar_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(slice_scan_out[1]),
    .rx_data(rx_data[1]),
    .rx_valid(rx_valid[1]),
    .rx_ready(rx_ready[1]),
    .tx_data(tx_data[1]),
    .tx_valid(tx_valid[1]),
    .tx_ready(tx_ready[1]),
    .init_done(init_done),
    .route_req_valid(route_req_valid[1]),
    .route_req_addr(route_req_addr[1]),
    .route_ans_valid(route_ans_valid[1]),
    .route_ans_miss(route_ans_miss[1]),
    .route_ans_port(route_ans_port[1]),
    .voq_wr_en(voq_wr_en[1]),
    .voq_wr_addr(voq_wr_addr[1]),
    .voq_wr_data(voq_wr_data[1]),
    .voq_rd_en(voq_rd_en[1]),
    .voq_rd_addr(voq_rd_addr[1]),
    .voq_rd_data(voq_rd_data[1]),
    .xo_valid(xo_valid[1]),
    .xo_dest(xo_dest[1]),
    .xo_code(xo_code[1]),
    .xi_valid(xi_valid[1]),
    .xi_code(xi_code),
    .lock_valid(lock_valid[1]),
    .lock_owner(lock_owner[1]),
    .held_elsewhere(held_elsewhere[1]),
    .own_locks(own_locks[1]),
    .credit_pulse(credit_pulse[1]),
    .report_valid(report_valid[1]),
    .report_count(report_count[1]),
    .report_parity(report_parity[1]),
    .credit_in_pulse(credit_in_pulse[1]),
    .report_in_valid(report_in_valid[1]),
    .report_in_count(report_in_count[1]),
    .report_in_parity(report_in_parity[1]),
    .credit_want(credit_want[1]),
    .wake(wake[1]),
    .active(slice_active[1]),
    .fault_row(fault_row[1]),
    .fault_col(fault_col[1]),
    .inject_arm(slice_inject_arm[1]),
    .inject_kind(inject_kind),
    .inject_peer(inject_peer),
    .inject_copy(inject_copy),
    .inject_bit_a(inject_bit_a),
    .inject_bit_b(inject_bit_b),
    .inject_double(inject_double),
    .inject_fired(slice_inject_fired[1]),
    .peak_clear(peak_clear[1]),
    .credit_peak(credit_peak[1]),
    .ev_corrected(ev_corrected[1]),
    .ev_uncorrectable(ev_uncorrectable[1]),
    .ev_vote(ev_vote[1]),
    .ev_route_miss(ev_route_miss[1]),
    .ev_resync(ev_resync[1]),
    .ev_parity(ev_parity[1]),
    .ev_overflow(ev_overflow[1]),
    .ev_discard(ev_discard[1])
  );

  xbar_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(slice_scan_out[2]),
    .rx_data(rx_data[2]),
    .rx_valid(rx_valid[2]),
    .rx_ready(rx_ready[2]),
    .tx_data(tx_data[2]),
    .tx_valid(tx_valid[2]),
    .tx_ready(tx_ready[2]),
    .init_done(init_done),
    .route_req_valid(route_req_valid[2]),
    .route_req_addr(route_req_addr[2]),
    .route_ans_valid(route_ans_valid[2]),
    .route_ans_miss(route_ans_miss[2]),
    .route_ans_port(route_ans_port[2]),
    .voq_wr_en(voq_wr_en[2]),
    .voq_wr_addr(voq_wr_addr[2]),
    .voq_wr_data(voq_wr_data[2]),
    .voq_rd_en(voq_rd_en[2]),
    .voq_rd_addr(voq_rd_addr[2]),
    .voq_rd_data(voq_rd_data[2]),
    .xo_valid(xo_valid[2]),
    .xo_dest(xo_dest[2]),
    .xo_code(xo_code[2]),
    .xi_valid(xi_valid[2]),
    .xi_code(xi_code),
    .lock_valid(lock_valid[2]),
    .lock_owner(lock_owner[2]),
    .held_elsewhere(held_elsewhere[2]),
    .own_locks(own_locks[2]),
    .credit_pulse(credit_pulse[2]),
    .report_valid(report_valid[2]),
    .report_count(report_count[2]),
    .report_parity(report_parity[2]),
    .credit_in_pulse(credit_in_pulse[2]),
    .report_in_valid(report_in_valid[2]),
    .report_in_count(report_in_count[2]),
    .report_in_parity(report_in_parity[2]),
    .credit_want(credit_want[2]),
    .wake(wake[2]),
    .active(slice_active[2]),
    .fault_row(fault_row[2]),
    .fault_col(fault_col[2]),
    .inject_arm(slice_inject_arm[2]),
    .inject_kind(inject_kind),
    .inject_peer(inject_peer),
    .inject_copy(inject_copy),
    .inject_bit_a(inject_bit_a),
    .inject_bit_b(inject_bit_b),
    .inject_double(inject_double),
    .inject_fired(slice_inject_fired[2]),
    .peak_clear(peak_clear[2]),
    .credit_peak(credit_peak[2]),
    .ev_corrected(ev_corrected[2]),
    .ev_uncorrectable(ev_uncorrectable[2]),
    .ev_vote(ev_vote[2]),
    .ev_route_miss(ev_route_miss[2]),
    .ev_resync(ev_resync[2]),
    .ev_parity(ev_parity[2]),
    .ev_overflow(ev_overflow[2]),
    .ev_discard(ev_discard[2])
  );

  xbar_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(slice_scan_out[3]),
    .rx_data(rx_data[3]),
    .rx_valid(rx_valid[3]),
    .rx_ready(rx_ready[3]),
    .tx_data(tx_data[3]),
    .tx_valid(tx_valid[3]),
    .tx_ready(tx_ready[3]),
    .init_done(init_done),
    .route_req_valid(route_req_valid[3]),
    .route_req_addr(route_req_addr[3]),
    .route_ans_valid(route_ans_valid[3]),
    .route_ans_miss(route_ans_miss[3]),
    .route_ans_port(route_ans_port[3]),
    .voq_wr_en(voq_wr_en[3]),
    .voq_wr_addr(voq_wr_addr[3]),
    .voq_wr_data(voq_wr_data[3]),
    .voq_rd_en(voq_rd_en[3]),
    .voq_rd_addr(voq_rd_addr[3]),
    .voq_rd_data(voq_rd_data[3]),
    .xo_valid(xo_valid[3]),
    .xo_dest(xo_dest[3]),
    .xo_code(xo_code[3]),
    .xi_valid(xi_valid[3]),
    .xi_code(xi_code),
    .lock_valid(lock_valid[3]),
    .lock_owner(lock_owner[3]),
    .held_elsewhere(held_elsewhere[3]),
    .own_locks(own_locks[3]),
    .credit_pulse(credit_pulse[3]),
    .report_valid(report_valid[3]),
    .report_count(report_count[3]),
    .report_parity(report_parity[3]),
    .credit_in_pulse(credit_in_pulse[3]),
    .report_in_valid(report_in_valid[3]),
    .report_in_count(report_in_count[3]),
    .report_in_parity(report_in_parity[3]),
    .credit_want(credit_want[3]),
    .wake(wake[3]),
    .active(slice_active[3]),
    .fault_row(fault_row[3]),
    .fault_col(fault_col[3]),
    .inject_arm(slice_inject_arm[3]),
    .inject_kind(inject_kind),
    .inject_peer(inject_peer),
    .inject_copy(inject_copy),
    .inject_bit_a(inject_bit_a),
    .inject_bit_b(inject_bit_b),
    .inject_double(inject_double),
    .inject_fired(slice_inject_fired[3]),
    .peak_clear(peak_clear[3]),
    .credit_peak(credit_peak[3]),
    .ev_corrected(ev_corrected[3]),
    .ev_uncorrectable(ev_uncorrectable[3]),
    .ev_vote(ev_vote[3]),
    .ev_route_miss(ev_route_miss[3]),
    .ev_resync(ev_resync[3]),
    .ev_parity(ev_parity[3]),
    .ev_overflow(ev_overflow[3]),
    .ev_discard(ev_discard[3])
  );

  // the flow stitches the top chains
  assign scan_out = {3'b000, slice_scan_out};

endmodule
