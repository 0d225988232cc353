module xbar_station
  import xbar_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // crossbar words
  input  logic [11:0]   xo_valid,
  input  logic [23:0]   xo_dest,
  input  logic [4*ENTRY_W-1:0] xo_code,
  output logic [47:0]   xi_valid,
  output logic [4*ENTRY_W-1:0] xi_code,

  // lock broadcast
  input  logic [3:0]    lock_valid,
  input  logic [7:0]    lock_owner,
  output logic [15:0]   held_elsewhere,
  output logic [15:0]   own_locks,

  // credit path
  input  logic [15:0]   credit_pulse,
  output logic [15:0]   credit_in_pulse,
  input  logic [3:0]    report_valid,
  input  logic [16*COUNT_W-1:0] report_count,
  input  logic [15:0]   report_parity,
  output logic [15:0]   report_in_valid,
  output logic [16*COUNT_W-1:0] report_in_count,
  output logic [15:0]   report_in_parity,
  input  logic [15:0]   credit_want,

  // route request and answer
  input  logic [3:0]    route_req_valid,
  input  logic [31:0]   route_req_addr,
  output logic [3:0]    lookup_valid,
  output logic [31:0]   lookup_addr,
  input  logic [3:0]    answer_valid,
  input  logic [3:0]    answer_miss,
  input  logic [7:0]    answer_port,
  output logic [3:0]    route_ans_valid,
  output logic [3:0]    route_ans_miss,
  output logic [7:0]    route_ans_port,

  input  logic [3:0]    wake_request,
  output logic [3:0]    wake,

  // copy inversion, ERR_INJECT kind 6
  input  logic          inject_arm,
  input  logic [1:0]    inject_source,
  input  logic [1:0]    inject_dest,
  input  logic [1:0]    inject_copy,
  output logic          inject_fired
);

  logic [11:0]          word_valid_q;
  logic [23:0]          word_dest_q;
  logic [4*ENTRY_W-1:0] word_code_q;
  logic [11:0]          flip;
  logic [11:0]          next_valid;
  logic [23:0]          next_dest;
  logic [3:0]           inject_hit;
  logic [3:0]           lock_valid_q;
  logic [7:0]           lock_owner_q;
  logic [15:0]          pulse_q;
  logic [3:0]           report_valid_q;
  logic [16*COUNT_W-1:0] report_count_q;
  logic [15:0]          report_parity_q;
  logic [3:0]           word_in_for;
  logic [3:0]           word_out_for;
  logic [3:0]           pulse_in_for;
  logic [3:0]           pulse_out_for;
  logic [3:0]           want_for;
  logic [3:0]           next_wake;

  // copy inversion on the voted word from SOURCE to DEST
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic       voted_valid;
      logic [1:0] voted_dest;
      logic [1:0] dest0;
      logic [1:0] dest1;
      logic [1:0] dest2;
      dest0 = xo_dest[6*s +: 2];
      dest1 = xo_dest[6*s+2 +: 2];
      dest2 = xo_dest[6*s+4 +: 2];
      voted_valid = (xo_valid[3*s] & xo_valid[3*s+1]) | (xo_valid[3*s] & xo_valid[3*s+2]) | (xo_valid[3*s+1] & xo_valid[3*s+2]);
      voted_dest = (dest0 & dest1) | (dest0 & dest2) | (dest1 & dest2);
      inject_hit[s] = inject_arm & (inject_source == 2'(s)) & voted_valid & (voted_dest == inject_dest);
      for (int k = 0; k < 3; k++) begin
        flip[3*s+k] = inject_hit[s] & (inject_copy == 2'(k));
      end
    end
  end

  assign inject_fired = |inject_hit;

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      next_valid[c] = xo_valid[c] ^ flip[c];
      next_dest[2*c +: 2] = xo_dest[2*c +: 2] ^ {2{flip[c]}};
    end
  end

  // word stations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= '0;
      word_dest_q <= '0;
      word_code_q <= '0;
    end else begin
      word_valid_q <= next_valid;
      word_dest_q <= next_dest;
      word_code_q <= xo_code;
    end
  end

  // each copy decoded into a valid per output
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 12; c++) begin
        xi_valid[12*j+c] = word_valid_q[c] & (word_dest_q[2*c +: 2] == 2'(j));
      end
    end
  end

  assign xi_code = word_code_q;

  // lock broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid_q <= '0;
      lock_owner_q <= '0;
    end else begin
      lock_valid_q <= lock_valid;
      lock_owner_q <= lock_owner;
    end
  end

  // The arbiters register held_elsewhere at their own input, so it is
  // decoded here from the slices' lock registers directly, and an arbiter
  // sees another output's lock two edges after it changes, as the
  // schedulers see their own locks.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        own_locks[4*i+j] = lock_valid_q[j] & (lock_owner_q[2*j +: 2] == 2'(i));
        held_elsewhere[4*j+i] = 1'b0;
        for (int m = 0; m < 4; m++) begin
          if (m != j && lock_valid[m] && lock_owner[2*m +: 2] == 2'(i)) begin
            held_elsewhere[4*j+i] = 1'b1;
          end
        end
      end
    end
  end

  // credit pulses and free-count reports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_q <= '0;
      report_valid_q <= '0;
      report_count_q <= '0;
      report_parity_q <= '0;
    end else begin
      pulse_q <= credit_pulse;
      report_valid_q <= report_valid;
      report_count_q <= report_count;
      report_parity_q <= report_parity;
    end
  end

  // output j's field i goes to scheduler i as its field j
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        credit_in_pulse[4*i+j] = pulse_q[4*j+i];
        report_in_valid[4*i+j] = report_valid_q[j];
        report_in_count[COUNT_W*(4*i+j) +: COUNT_W] = report_count_q[COUNT_W*(4*j+i) +: COUNT_W];
        report_in_parity[4*i+j] = report_parity_q[4*j+i];
      end
    end
  end

  // route request and answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      lookup_addr <= '0;
      route_ans_valid <= '0;
      route_ans_miss <= '0;
      route_ans_port <= '0;
    end else begin
      lookup_valid <= route_req_valid;
      lookup_addr <= route_req_addr;
      route_ans_valid <= answer_valid;
      route_ans_miss <= answer_miss;
      route_ans_port <= answer_port;
    end
  end

  // anything for the slice at a station input or output
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_in_for[j] = 1'b0;
      pulse_in_for[j] = 1'b0;
      want_for[j] = 1'b0;
      for (int c = 0; c < 12; c++) begin
        if (xo_valid[c] && xo_dest[2*c +: 2] == 2'(j)) begin
          word_in_for[j] = 1'b1;
        end
      end
      for (int m = 0; m < 4; m++) begin
        pulse_in_for[j] = pulse_in_for[j] | credit_pulse[4*m+j];
        want_for[j] = want_for[j] | credit_want[4*m+j];
      end
      word_out_for[j] = |xi_valid[12*j +: 12];
      pulse_out_for[j] = |credit_in_pulse[4*j +: 4];
      next_wake[j] = word_in_for[j] | word_out_for[j] | pulse_in_for[j] | pulse_out_for[j] | (|report_valid) | (|report_valid_q) | answer_valid[j] | route_ans_valid[j] | want_for[j] | wake_request[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= '0;
    end else begin
      wake <= next_wake;
    end
  end

endmodule
