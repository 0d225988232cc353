module xbar_scheduler
  import xbar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0]                    voq_push,
  output logic [3:0][VOQ_PTR_W-1:0]     voq_wr_ptr,
  output logic [3:0]                    voq_full,

  output logic                          voq_rd_en,
  output logic [VOQ_ADDR_W-1:0]         voq_rd_addr,
  input  logic [ENTRY_W-1:0]            voq_rd_data,

  output logic [2:0]                    xo_valid,
  output logic [5:0]                    xo_dest,
  output logic [ENTRY_W-1:0]            xo_code,

  input  logic [3:0]                    credit_in_pulse,
  input  logic [3:0]                    report_in_valid,
  input  logic [4*COUNT_W-1:0]          report_in_count,
  input  logic [3:0]                    report_in_parity,
  output logic [3:0]                    credit_want,

  input  logic [3:0]                    fault_row,
  input  logic [3:0]                    own_locks,

  input  logic                          peak_clear,
  output logic [4:0]                    credit_peak,

  input  logic                          inject_arm,
  input  logic [1:0]                    inject_peer,
  input  logic [5:0]                    inject_bit_a,
  output logic                          inject_fired,

  output logic [2:0]                    ev_resync,
  output logic [2:0]                    ev_parity,
  output logic [7:0]                    ev_flush,
  output logic                          busy
);

  localparam int POINTER_W = VOQ_PTR_W + 1;

  // loop depths in clock edges, counted from the grant
  localparam int READ_EDGES = 2;
  localparam int STATION_EDGES = 1;
  localparam int WORD_EDGES = READ_EDGES + STATION_EDGES + 1;

  // the output side registers a credit pulse one edge after its word
  // leaves, and a report carries the free count held before its edge, so
  // the pulse that travels with a report is already counted in it
  localparam int PULSE_EDGES = 2 + STATION_EDGES + 1;
  localparam int LOOP_EDGES = WORD_EDGES + PULSE_EDGES;
  localparam int REPORT_EDGES = 1 + STATION_EDGES + 1;

  // a loaded report misses the grants of the last WINDOW edges, the
  // loading edge included
  localparam int WINDOW = WORD_EDGES + REPORT_EDGES;
  localparam int HISTORY = WINDOW - 1;

  localparam int SUM_W = COUNT_W + 3;
  localparam int TIMER_W = $clog2(LOOP_EDGES + 1);

  // signed, down to -WINDOW after a spurious pulse
  localparam int CREDIT_W = COUNT_W + 1;

  typedef logic signed [CREDIT_W-1:0] credit_t;
  typedef logic signed [SUM_W-1:0]    sum_t;

  localparam credit_t CREDIT_FULL = credit_t'(XP_DEPTH);
  localparam sum_t    SUM_FULL = sum_t'(XP_DEPTH);

  logic [3:0][POINTER_W-1:0] write_pointer;
  logic [3:0][POINTER_W-1:0] read_pointer;
  logic [3:0][POINTER_W-1:0] fill;
  logic [3:0]                nonempty;

  credit_t [3:0]           credit;
  credit_t [3:0]           credit_next;
  logic [CREDIT_W-1:0]     upset_mask;
  logic [3:0]              positive;
  logic [3:0]              eligible;
  logic [3:0]              preferred;
  logic                    grant_any;
  logic [1:0]              grant_dest;
  logic [VOQ_PTR_W-1:0]    grant_pointer;
  logic [1:0]              last_dest;
  logic [3:0]              last_onehot;
  logic [3:0]              take;

  logic [HISTORY-1:0]      history_valid;
  logic [HISTORY-1:0][1:0] history_dest;

  logic [3:0]              report_good;
  logic [3:0]              report_bad;
  logic [3:0]              resync;
  logic [2:0]              resync_count;
  logic [2:0]              bad_count;

  logic                    flush_any;
  logic [1:0]              flush_queue;

  logic                    read_valid;
  logic [1:0]              read_dest;
  logic [TIMER_W-1:0]      loop_timer;

  credit_t                 credit_low;
  credit_t                 credit_low_next;
  sum_t                    outstanding;
  logic [4:0]              outstanding_field;

  // one-hot round robin: a request wins when no other lies between last and it
  function automatic logic [3:0] round_robin(input logic [3:0] last, input logic [3:0] request);
    logic [3:0] winner;
    for (int j = 0; j < 4; j++) begin
      winner[j] = request[j];
      for (int l = 0; l < 4; l++) begin
        int distance;
        distance = (j - l + 3) % 4 + 1;
        for (int d = 1; d < 4; d++) begin
          if (d < distance) begin
            winner[j] = winner[j] & ~(last[l] & request[(l + d) % 4]);
          end
        end
      end
    end
    return winner;
  endfunction

  // voq state
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [POINTER_W-1:0] writes;
      logic [POINTER_W-1:0] reads;
      writes = write_pointer[j];
      reads = read_pointer[j];
      fill[j] = writes - reads;
      nonempty[j] = writes != reads;
      voq_full[j] = (writes[VOQ_PTR_W] != reads[VOQ_PTR_W])
                  & (writes[VOQ_PTR_W-1:0] == reads[VOQ_PTR_W-1:0]);
      voq_wr_ptr[j] = writes[VOQ_PTR_W-1:0];
    end
  end

  // outputs locked on this input first, then any
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      positive[j] = ~credit[j][CREDIT_W-1] & (credit[j] != '0);
      eligible[j] = nonempty[j] & positive[j] & ~fault_row[j];
    end
    last_onehot = 4'b0001 << last_dest;
    preferred = eligible & own_locks;
    grant_any = eligible != '0;
    if (preferred != '0) begin
      take = round_robin(last_onehot, preferred);
    end else begin
      take = round_robin(last_onehot, eligible);
    end

    // kept one-hot up to the pointers, which are on the longest path
    grant_dest = {take[3] | take[2], take[3] | take[1]};
    grant_pointer = '0;
    for (int j = 0; j < 4; j++) begin
      grant_pointer = grant_pointer | ({VOQ_PTR_W{take[j]}} & read_pointer[j][VOQ_PTR_W-1:0]);
    end
  end

  // one marked queue emptied per cycle, to bound the event count
  always_comb begin
    flush_any = 1'b0;
    flush_queue = '0;
    for (int j = 3; j >= 0; j--) begin
      if (fault_row[j] & nonempty[j]) begin
        flush_any = 1'b1;
        flush_queue = 2'(j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      last_dest <= '0;
      ev_flush <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        write_pointer[j] <= write_pointer[j] + POINTER_W'(voq_push[j]);
        if (flush_any && flush_queue == 2'(j)) begin
          read_pointer[j] <= write_pointer[j];
        end else begin
          read_pointer[j] <= read_pointer[j] + POINTER_W'(take[j]);
        end
      end
      if (grant_any) begin
        last_dest <= grant_dest;
      end
      ev_flush <= flush_any ? 8'(fill[flush_queue]) : '0;
    end
  end

  // read and slice output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voq_rd_en <= 1'b0;
      voq_rd_addr <= '0;
      read_valid <= 1'b0;
      read_dest <= '0;
      xo_code <= '0;
    end else begin
      voq_rd_en <= grant_any;
      if (grant_any) begin
        voq_rd_addr <= {grant_dest, grant_pointer};
      end
      read_valid <= voq_rd_en;
      read_dest <= voq_rd_addr[VOQ_ADDR_W-1 -: 2];
      if (read_valid) begin
        xo_code <= voq_rd_data;
      end
    end
  end

  // kept apart through synthesis, voted at the receiving output
  for (genvar c = 0; c < 3; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        xo_valid[c] <= 1'b0;
        xo_dest[2*c +: 2] <= '0;
      end else begin
        xo_valid[c] <= read_valid;
        xo_dest[2*c +: 2] <= read_dest;
      end
    end
  end

  // grants not yet seen by a report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      history_dest <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], grant_any};
      history_dest <= {history_dest[HISTORY-2:0], grant_dest};
    end
  end

  // credit counters, with both outcomes of the grant formed ahead of it
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sum_t       in_flight;
      sum_t       free;
      sum_t       running;
      credit_t    loaded_capped [2];
      credit_t    running_capped [2];
      credit_t    next [2];
      logic [1:0] changed;

      report_good[j] = report_in_valid[j] & ~^{report_in_count[COUNT_W*j +: COUNT_W], report_in_parity[j]};
      report_bad[j] = report_in_valid[j] & ^{report_in_count[COUNT_W*j +: COUNT_W], report_in_parity[j]};

      // free count less the grants in flight
      in_flight = '0;
      for (int k = 0; k < HISTORY; k++) begin
        in_flight = in_flight + sum_t'(history_valid[k] && history_dest[k] == 2'(j));
      end
      free = sum_t'(report_in_count[COUNT_W*j +: COUNT_W]) - in_flight;
      running = sum_t'(credit[j]) + sum_t'(credit_in_pulse[j]);

      // a negative load is kept, so that the report also removes a spurious credit
      for (int t = 0; t < 2; t++) begin
        sum_t loaded;
        sum_t counted;
        loaded = free - sum_t'(t);
        counted = running - sum_t'(t);
        loaded_capped[t] = loaded > SUM_FULL ? CREDIT_FULL : credit_t'(loaded);
        running_capped[t] = counted > SUM_FULL ? CREDIT_FULL : credit_t'(counted);
        changed[t] = loaded_capped[t] != running_capped[t];
        if (fault_row[j]) begin
          next[t] = CREDIT_FULL;
        end else if (report_good[j]) begin
          next[t] = loaded_capped[t];
        end else begin
          next[t] = running_capped[t];
        end
      end

      resync[j] = report_good[j] & ~fault_row[j] & changed[take[j]];
      credit_next[j] = next[take[j]];
    end
  end

  always_comb begin
    resync_count = '0;
    bad_count = '0;
    for (int j = 0; j < 4; j++) begin
      resync_count = resync_count + 3'(resync[j]);
      bad_count = bad_count + 3'(report_bad[j]);
    end
  end

  // lowest credit, a cycle behind, for the peak
  always_comb begin
    credit_t low01;
    credit_t low23;
    low01 = credit[1] < credit[0] ? credit[1] : credit[0];
    low23 = credit[3] < credit[2] ? credit[3] : credit[2];
    credit_low_next = low23 < low01 ? low23 : low01;
  end

  // counter upset for test, one bit of the count
  assign upset_mask = CREDIT_W'(1) << inject_bit_a[2:0];

  assign outstanding = SUM_FULL - sum_t'(credit_low);
  // five-bit field, saturated
  assign outstanding_field = 5'(outstanding) | {5{outstanding[SUM_W-1:5] != '0}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        credit[j] <= CREDIT_FULL;
      end
      credit_want <= '0;
      inject_fired <= 1'b0;
      credit_low <= CREDIT_FULL;
      credit_peak <= '0;
      ev_resync <= '0;
      ev_parity <= '0;
    end else begin
      credit <= credit_next;
      if (inject_arm) begin
        credit[inject_peer] <= credit_next[inject_peer] ^ credit_t'(upset_mask);
      end
      credit_want <= nonempty & ~positive & ~fault_row;
      inject_fired <= inject_arm;
      credit_low <= credit_low_next;
      if (peak_clear) begin
        credit_peak <= '0;
      end else if (outstanding_field > credit_peak) begin
        credit_peak <= outstanding_field;
      end
      ev_resync <= resync_count;
      ev_parity <= bad_count;
    end
  end

  // grant within the last credit round trip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_timer <= '0;
    end else if (grant_any) begin
      loop_timer <= TIMER_W'(LOOP_EDGES);
    end else if (loop_timer != '0) begin
      loop_timer <= loop_timer - 1'b1;
    end
  end

  assign busy = (|nonempty) | (loop_timer != '0);

endmodule
