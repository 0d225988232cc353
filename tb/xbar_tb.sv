`timescale 1ns/1ps

module xbar_tb;
  import xbar_pkg::*;
  import xbar_tb_pkg::*;

  // the longer of 8 pclk periods and 16 clk cycles
  localparam real RESET_NS = 320.0;
  localparam int INIT_CYCLES = 512;
  localparam int IDLE_LATENCY_LIMIT = 15;
  localparam int QUIET_CYCLES = 200;
  // the specification's latency table, which no clock gate lengthens
  localparam int IDLE_LATENCY = 12;
  // a slice holds its gate for 16 cycles after its last activity, and the top's gates four edges after their terms
  localparam int GATE_SETTLE = 40;
  localparam logic [5:0] GATES_ALL = 6'b11_1111;
  localparam int SCRUB_IDLE_INTERVAL = 16;
  localparam int SCRUB_GATE_VISITS = 128;
  // counter saturation: four packets whose discarded words just pass 65,535
  localparam int SATURATION_LENGTH = 16_500;
  // review case G1: lanes and lengths of its packets, then the sparse random traffic
  localparam int SPARSE_REVIEW_LANE [4] = '{1, 2, 3, 3};
  localparam int SPARSE_REVIEW_LENGTH [4] = '{28, 12, 60, 59};
  localparam int SPARSE_PACKETS = 100;
  localparam int SPARSE_QUIET = 300;
  // a pulse leaves a cycle or two after its word, and a counter takes its event a cycle or two after the report
  localparam int REPAIR_SLACK = 6;
  // scrub collision: the scrubber reads entry FILL of pair 0 about 4 * FILL + 7 cycles after the stream and writes
  // it back 3 cycles later, and the released scheduler reads it about FILL - XP_DEPTH + 5 cycles after the release
  localparam int COLLISION_FILL = XP_DEPTH + 12;
  localparam int COLLISION_STREAM = 200;
  localparam int COLLISION_RELEASE = 3 * COLLISION_FILL + XP_DEPTH + 5;
  // a read in any of the 4 cycles up to the write-back drops it, so the sweep starts 7 cycles early
  localparam int COLLISION_FIRST = COLLISION_RELEASE - 7;
  localparam int COLLISION_SPAN = 12;
  localparam int COLLISION_READ_FIRST = 0;
  localparam int COLLISION_DROPPED = 1;
  localparam int COLLISION_WRITTEN = 2;
  // route sweep: entries one bit apart within a block of 16 hold complements, and the block bases are chosen
  // so that every field also changes somewhere across each of address bits 4 to 7
  localparam logic [4:0] SWEEP_BASE [16] = '{5'b1_0001, 5'b1_0010, 5'b1_0100, 5'b0_1000,
                                            5'b1_1000, 5'b1_0000, 5'b1_1100, 5'b0_1011,
                                            5'b1_0110, 5'b1_1111, 5'b1_1010, 5'b0_1100,
                                            5'b1_1001, 5'b1_1110, 5'b1_1101, 5'b0_0101};
  // fault map rows of the later passes, rotated over the inputs
  localparam logic [3:0] SWEEP_ROWS [4] = '{4'b0001, 4'b0011, 4'b0111, 4'b1010};

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  // a run that opens with cold_start has both resets low from the start, with no falling edge
  logic rst_n = !$test$plusargs("test=cold_start");
  logic presetn = !$test$plusargs("test=cold_start");
  real clk_period = 12.121;
  real pclk_period = 40.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // lanes
  logic [35:0] rx_data [4];
  logic [3:0]  rx_valid = '0;
  wire  [3:0]  rx_ready;
  wire  [35:0] tx_data [4];
  wire  [3:0]  tx_valid;
  logic [3:0]  tx_ready = '0;

  // apb
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  // test pins held in functional mode
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [18:0] scan_in = '0;
  wire  [18:0] scan_out;

  initial begin
    for (int s = 0; s < 4; s++) begin
      rx_data[s] = '0;
    end
  end

  xbar_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .rx0_data   (rx_data[0]),
    .rx0_valid  (rx_valid[0]),
    .rx0_ready  (rx_ready[0]),
    .tx0_data   (tx_data[0]),
    .tx0_valid  (tx_valid[0]),
    .tx0_ready  (tx_ready[0]),
    .rx1_data   (rx_data[1]),
    .rx1_valid  (rx_valid[1]),
    .rx1_ready  (rx_ready[1]),
    .tx1_data   (tx_data[1]),
    .tx1_valid  (tx_valid[1]),
    .tx1_ready  (tx_ready[1]),
    .rx2_data   (rx_data[2]),
    .rx2_valid  (rx_valid[2]),
    .rx2_ready  (rx_ready[2]),
    .tx2_data   (tx_data[2]),
    .tx2_valid  (tx_valid[2]),
    .tx2_ready  (tx_ready[2]),
    .rx3_data   (rx_data[3]),
    .rx3_valid  (rx_valid[3]),
    .rx3_ready  (rx_ready[3]),
    .tx3_data   (tx_data[3]),
    .tx3_valid  (tx_valid[3]),
    .tx3_ready  (tx_ready[3]),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // own xorshift, so that a seed gives the same traffic in every simulator
  longint unsigned random_state = 64'h243f_6a88_85a3_08d3;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // verdict
  longint cycle = 0;
  int error_count = 0;
  string test_name = "workload";

  function automatic void complain(string text);
    error_count++;
    if (error_count <= 12) begin
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    end
    if (error_count == 12) begin
      $display("BENCH FAIL: %0d mismatches in test %s, stopped", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("note cycle %0d: %s", cycle, text);
  endfunction

  // packets: sent words, expected words and outcome, indexed by packet number
  logic [35:0] word_store [$];
  int          packet_source [$];
  int          packet_output [$];
  int          packet_other [$];
  int          packet_length [$];
  int          packet_sent [$];
  int          packet_expected [$];
  int          packet_expected_length [$];
  int          packet_mode [$];
  int          packet_state [$];
  int          packet_delivered [$];
  int          packet_seen_at [$];
  longint      packet_rx_cycle [$];
  longint      packet_rx_end_cycle [$];
  longint      packet_tx_cycle [$];
  longint      packet_end_cycle [$];

  int lane_word [4][$];
  int lane_packet [4][$];
  int lane_index [4][$];
  int expect_queue [4][4][$];

  // mirror of the route table and fault map
  logic        route_valid [ROUTE_ENTRIES];
  logic [3:0]  route_mask [ROUTE_ENTRIES];
  logic [15:0] fault_map = '0;

  // expected counters; a free one is taken as read
  int expected_count [4][COUNTERS];
  bit count_free [4][COUNTERS];
  int expected_scrub [2];
  bit scrub_free [2];

  function automatic void clear_expectations();
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        expected_count[s][k] = 0;
        count_free[s][k] = 1'b0;
      end
    end
    expected_scrub[0] = 0;
    expected_scrub[1] = 0;
    scrub_free[0] = 1'b0;
    scrub_free[1] = 1'b0;
    for (int n = 0; n < ROUTE_ENTRIES; n++) begin
      route_valid[n] = 1'b0;
      route_mask[n] = '0;
    end
    fault_map = '0;
  endfunction

  initial clear_expectations();

  function automatic int route_of(int source, int address);
    logic [3:0] healthy;
    if (!route_valid[address]) begin
      return -1;
    end
    healthy = route_mask[address] & ~fault_map[4*source +: 4];
    for (int j = 0; j < 4; j++) begin
      if (healthy[j]) begin
        return j;
      end
    end
    return -1;
  endfunction

  // packet building
  function automatic int make_packet(int source, int address, int length, int error_end_pct);
    int id;
    logic [31:0] data;
    logic [3:0] flags;
    logic [31:0] spare;
    id = packet_source.size();
    packet_sent.push_back(word_store.size());
    packet_expected.push_back(word_store.size());
    for (int k = 0; k < length; k++) begin
      spare = random_word();
      data = (k == 0) ? {2'(source), 22'(id), 8'(address)} : random_word();
      flags[3:2] = spare[1:0];
      flags[0] = (k == length - 1);
      flags[1] = flags[0] ? (random_below(100) < error_end_pct) : spare[2];
      word_store.push_back({flags, data});
    end
    packet_source.push_back(source);
    packet_output.push_back(route_of(source, address));
    packet_other.push_back(-1);
    packet_length.push_back(length);
    packet_expected_length.push_back(length);
    packet_mode.push_back(0);
    packet_state.push_back(STATE_WAITING);
    packet_delivered.push_back(0);
    packet_seen_at.push_back(-1);
    packet_rx_cycle.push_back(-1);
    packet_rx_end_cycle.push_back(-1);
    packet_tx_cycle.push_back(-1);
    packet_end_cycle.push_back(-1);
    return id;
  endfunction

  function automatic void expect_packet(int id);
    int source;
    source = packet_source[id];
    if (packet_output[id] < 0) begin
      if (packet_other[id] < 0) begin
        expected_count[source][CNT_ROUTE_MISS]++;
      end
      return;
    end
    expect_queue[source][packet_output[id]].push_back(id);
    if (packet_other[id] >= 0) begin
      expect_queue[source][packet_other[id]].push_back(id);
    end
  endfunction

  function automatic void queue_words(int id, int first, int last);
    int source;
    source = packet_source[id];
    for (int k = first; k <= last; k++) begin
      lane_word[source].push_back(packet_sent[id] + k);
      lane_packet[source].push_back(id);
      lane_index[source].push_back(k);
    end
  endfunction

  function automatic int send_packet(int source, int address, int length);
    int id;
    id = make_packet(source, address, length, 0);
    expect_packet(id);
    queue_words(id, 0, length - 1);
    return id;
  endfunction

  // own copy of the expected words
  function automatic void own_expectation(int id);
    int base;
    base = word_store.size();
    for (int k = 0; k < packet_length[id]; k++) begin
      word_store.push_back(word_store[packet_sent[id] + k]);
    end
    packet_expected[id] = base;
  endfunction

  // a double error leaves as an error end (flags 0011) with its data as received, and the rest is discarded
  function automatic void expect_error_end_at(int id, int index, logic [35:0] stored);
    own_expectation(id);
    word_store[packet_expected[id] + index] = {4'b0011, stored[31:0]};
    packet_expected_length[id] = index + 1;
  endfunction

  // generators
  bit generate_on [4];
  int generate_addresses [4][$];
  int generate_length_min [4];
  int generate_length_max [4];
  int generate_single_pct [4];
  int generate_gap_pct [4];
  int generate_error_end_pct [4];
  int generate_forced_output [4];
  int generate_other [4];
  int generate_mode [4];
  int ready_pct [4];
  bit stall [4];

  function automatic void generator_defaults();
    for (int s = 0; s < 4; s++) begin
      generate_on[s] = 1'b0;
      generate_addresses[s].delete();
      generate_addresses[s].push_back(s);
      generate_length_min[s] = 1;
      generate_length_max[s] = 95;
      generate_single_pct[s] = 0;
      generate_gap_pct[s] = 0;
      generate_error_end_pct[s] = 0;
      generate_forced_output[s] = -2;
      generate_other[s] = -1;
      generate_mode[s] = 0;
      ready_pct[s] = 100;
      stall[s] = 1'b0;
    end
  endfunction

  initial generator_defaults();

  function automatic void generate_packet(int source);
    int address;
    int length;
    int id;
    address = generate_addresses[source][random_below(generate_addresses[source].size())];
    if (random_below(100) < generate_single_pct[source]) begin
      length = 1;
    end else begin
      length = random_between(generate_length_min[source], generate_length_max[source]);
    end
    id = make_packet(source, address, length, generate_error_end_pct[source]);
    if (generate_forced_output[source] > -2) begin
      packet_output[id] = generate_forced_output[source];
    end
    packet_other[id] = generate_other[source];
    packet_mode[id] = generate_mode[source];
    expect_packet(id);
    queue_words(id, 0, length - 1);
  endfunction

  // lane and output state
  logic [35:0] offer_word [4];
  logic [3:0]  offer_valid = '0;
  int          out_packet [4];
  int          out_index [4];
  bit          hold_valid [4];
  logic [35:0] hold_data [4];
  longint      rx_words [4];
  longint      tx_words [4];
  bit          window_on = 1'b0;
  longint      window_cycles = 0;
  longint      window_words [4];
  longint      last_activity = 0;
  bit          core_in_reset = 1'b1;
  bit          power_up_done = 1'b0;
  bit          judging = 1'b0;
  longint      reset_release_cycle = 0;
  bit          idle_watch = 1'b0;

  // Moments at which the specification has the top's gates closed, and the scrub window. The bench cannot see
  // the gates at the ports, so it only marks them; tests/top_gates_probe.sv, built with the bench, checks them.
  // bits 0 to 3 queue pairs, 4 stations, 5 registers
  logic [5:0]  gates_closed_wanted = '0;
  logic [3:0]  slices_closed_wanted = '0;
  // slices (bits 9 to 6) and top gates that stay closed while an armed fault has not fired
  logic [9:0]  armed_closed_wanted = '0;
  bit          scrub_watch = 1'b0;
  bit          scrub_gate_watch = 1'b0;
  longint      scrub_watch_start = 0;
  longint      scrub_watch_limit = 0;
  bit          backdoor_wanted = 1'b0;
  int          backdoor_entries = 0;
  longint      rx_rise [4];

  initial begin
    for (int j = 0; j < 4; j++) begin
      out_packet[j] = -1;
      out_index[j] = 0;
      hold_valid[j] = 1'b0;
      hold_data[j] = '0;
      offer_word[j] = '0;
      rx_words[j] = 0;
      tx_words[j] = 0;
      window_words[j] = 0;
      rx_rise[j] = -1;
    end
  end

  // last accepted word per lane
  longint rx_last [4];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rx_valid[s] && rx_ready[s]) begin
        rx_last[s] = cycle;
      end
    end
  end

  logic [11:0] unmapped [10] = '{12'h014, 12'h018, 12'h0fc, 12'h188, 12'h1bc, 12'h1d0, 12'h200, 12'h3fc, 12'h800, 12'hffc};

  function automatic string heads_of(int j);
    string text;
    text = "";
    for (int s = 0; s < 4; s++) begin
      if (expect_queue[s][j].size() > 0) begin
        text = {text, $sformatf(" [from %0d: packet %0d header %09h]", s, expect_queue[s][j][0],
                                word_store[packet_expected[expect_queue[s][j][0]]])};
      end
    end
    return (text == "") ? " (nothing expected)" : text;
  endfunction

  function automatic void finish_packet_at(int j, int id, int state);
    packet_state[id] = state;
    packet_end_cycle[id] = cycle;
    out_packet[j] = -1;
  endfunction

  // scoreboard: one word taken at output j
  function automatic void take_word(int j, logic [35:0] word);
    int found;
    int place;
    int from;
    int id;
    int candidate;
    logic [35:0] wanted;
    if (out_packet[j] < 0) begin
      found = -1;
      place = -1;
      from = -1;
      for (int s = 0; s < 4 && found < 0; s++) begin
        for (int k = 0; k < expect_queue[s][j].size(); k++) begin
          candidate = expect_queue[s][j][k];
          if (word_store[packet_expected[candidate]] == word
              || ((packet_mode[candidate] & MODE_CUT_KEEP) != 0 && word == {4'b0011, word_store[packet_expected[candidate]][31:0]})) begin
            found = candidate;
            place = k;
            from = s;
            break;
          end
          if ((packet_mode[candidate] & MODE_OPTIONAL) == 0) begin
            break;
          end
        end
      end
      if (found < 0) begin
        complain($sformatf("tx%0d gave %09h, which starts no packet expected there; heads:%s", j, word, heads_of(j)));
        return;
      end
      for (int k = 0; k <= place; k++) begin
        void'(expect_queue[from][j].pop_front());
      end
      if (packet_state[found] != STATE_WAITING) begin
        complain($sformatf("tx%0d gave packet %0d from input %0d a second time", j, found, from));
        return;
      end
      packet_state[found] = STATE_LEAVING;
      packet_seen_at[found] = j;
      packet_tx_cycle[found] = cycle;
      packet_delivered[found] = 1;
      if (word != word_store[packet_expected[found]]) begin
        finish_packet_at(j, found, STATE_CUT);
      end else if (packet_expected_length[found] == 1) begin
        finish_packet_at(j, found, STATE_WHOLE);
      end else begin
        out_packet[j] = found;
        out_index[j] = 1;
      end
      return;
    end
    id = out_packet[j];
    wanted = word_store[packet_expected[id] + out_index[j]];
    if (word == wanted) begin
      packet_delivered[id]++;
      out_index[j]++;
      if (out_index[j] == packet_expected_length[id]) begin
        finish_packet_at(j, id, STATE_WHOLE);
      end
    end else if ((packet_mode[id] & MODE_CUT_ZERO) != 0 && word == FAULT_END_WORD) begin
      finish_packet_at(j, id, STATE_CUT);
    end else if ((packet_mode[id] & MODE_CUT_ANY) != 0 && word[BIT_ERROR] && word[BIT_END]) begin
      finish_packet_at(j, id, STATE_CUT);
    end else if ((packet_mode[id] & MODE_CUT_KEEP) != 0 && word == {4'b0011, wanted[31:0]}) begin
      packet_delivered[id]++;
      finish_packet_at(j, id, STATE_CUT);
    end else begin
      complain($sformatf("tx%0d packet %0d from input %0d word %0d of %0d: expected %09h, got %09h",
                         j, id, packet_source[id], out_index[j], packet_expected_length[id], wanted, word));
      if (word[BIT_END]) begin
        finish_packet_at(j, id, STATE_CUT);
      end else begin
        out_index[j]++;
      end
    end
  endfunction

  // lane contract on a core reset: cut packets are given up on both sides
  function automatic void flush_for_reset();
    for (int s = 0; s < 4; s++) begin
      generate_on[s] = 1'b0;
      lane_word[s].delete();
      lane_packet[s].delete();
      lane_index[s].delete();
      offer_valid[s] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        foreach (expect_queue[s][j][k]) begin
          if (packet_state[expect_queue[s][j][k]] == STATE_WAITING) begin
            packet_state[expect_queue[s][j][k]] = STATE_LOST;
          end
        end
        expect_queue[s][j].delete();
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (out_packet[j] >= 0) begin
        packet_state[out_packet[j]] = STATE_LOST;
      end
      out_packet[j] = -1;
      hold_valid[j] = 1'b0;
    end
    clear_expectations();
  endfunction

  function automatic bit lanes_empty();
    for (int s = 0; s < 4; s++) begin
      if (lane_word[s].size() != 0 || offer_valid[s] || rx_valid[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        foreach (expect_queue[s][j][k]) begin
          if ((packet_mode[expect_queue[s][j][k]] & MODE_OPTIONAL) == 0) begin
            count++;
          end
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (out_packet[j] >= 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void list_outstanding();
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        if (expect_queue[s][j].size() > 0) begin
          complain($sformatf("%0d packets from input %0d never left output %0d; first is packet %0d of %0d words (header %09h)",
                             expect_queue[s][j].size(), s, j, expect_queue[s][j][0],
                             packet_expected_length[expect_queue[s][j][0]],
                             word_store[packet_expected[expect_queue[s][j][0]]]));
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (out_packet[j] >= 0) begin
        complain($sformatf("output %0d stopped inside packet %0d from input %0d after word %0d of %0d",
                           j, out_packet[j], packet_source[out_packet[j]], out_index[j], packet_expected_length[out_packet[j]]));
      end
    end
  endfunction

  bit diagnose = 1'b0;
  longint rx_ready_since = -1;
  bit traffic_pending = 1'b0;

  // lanes, scoreboard and port checks, sampled at the rising edge
  always @(posedge clk) begin
    cycle++;
    if (diagnose) begin
      list_outstanding();
      diagnose = 1'b0;
    end
    if (window_on) begin
      window_cycles++;
    end
    if (power_up_done && !rst_n) begin
      judging = 1'b1;
    end
    if (judging) begin
      if (!rst_n) begin
        if (!core_in_reset) begin
          flush_for_reset();
        end
        core_in_reset = 1'b1;
      end else if (core_in_reset) begin
        core_in_reset = 1'b0;
        reset_release_cycle = cycle;
      end
      if (!rst_n || rx_ready == '0) begin
        rx_ready_since = -1;
      end else if (rx_ready_since < 0) begin
        rx_ready_since = cycle;
      end
      for (int s = 0; s < 4; s++) begin
        if (!rst_n) begin
          rx_rise[s] = -1;
        end else if (rx_ready[s] && rx_rise[s] < 0) begin
          rx_rise[s] = cycle;
        end
      end

      if (!rst_n || cycle < reset_release_cycle + INIT_CYCLES) begin
        if (rx_ready != '0) begin
          complain($sformatf("rx_ready %b high during core reset or memory initialization (%0d cycles after release)",
                             rx_ready, cycle - reset_release_cycle));
        end
        if (tx_valid != '0) begin
          complain($sformatf("tx_valid %b high during core reset or memory initialization", tx_valid));
        end
      end

      if (rst_n) begin
        for (int s = 0; s < 4; s++) begin
          bit taken;
          taken = rx_valid[s] && rx_ready[s];
          if (taken) begin
            int id;
            int index;
            id = lane_packet[s].pop_front();
            index = lane_index[s].pop_front();
            void'(lane_word[s].pop_front());
            if (index == 0) begin
              packet_rx_cycle[id] = cycle;
            end
            if (index == packet_length[id] - 1) begin
              packet_rx_end_cycle[id] = cycle;
            end
            rx_words[s]++;
            last_activity = cycle;
          end
          if (taken || !offer_valid[s]) begin
            if (lane_word[s].size() == 0 && generate_on[s]) begin
              generate_packet(s);
            end
            if (lane_word[s].size() > 0 && (generate_gap_pct[s] == 0 || random_below(100) >= generate_gap_pct[s])) begin
              offer_valid[s] = 1'b1;
              offer_word[s] = word_store[lane_word[s][0]];
            end else begin
              offer_valid[s] = 1'b0;
            end
          end
        end

        for (int j = 0; j < 4; j++) begin
          if (hold_valid[j] && (!tx_valid[j] || tx_data[j] !== hold_data[j])) begin
            complain($sformatf("tx%0d withdrew or changed a word before it was taken: %09h became %09h (valid %b)",
                               j, hold_data[j], tx_data[j], tx_valid[j]));
          end
          if (tx_valid[j]) begin
            last_activity = cycle;
            if (idle_watch) begin
              complain($sformatf("tx%0d valid during an idle window", j));
            end
          end
          if (tx_valid[j] && tx_ready[j]) begin
            take_word(j, tx_data[j]);
            tx_words[j]++;
            if (window_on) begin
              window_words[j]++;
            end
          end
          hold_valid[j] = tx_valid[j] && !tx_ready[j];
          hold_data[j] = tx_data[j];
        end
      end
    end
    traffic_pending = !(lanes_empty() && outstanding() == 0);
  end

  // pins change half a cycle away from the sampling edge
  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      rx_valid[s] <= offer_valid[s];
      rx_data[s] <= offer_valid[s] ? offer_word[s] : {4'(random_word()), random_word()};
      tx_ready[s] <= !stall[s] && (ready_pct[s] >= 100 || random_below(100) < ready_pct[s]);
    end
  end

  // apb slave held quiet during its reset
  int presetn_falls = 0;

  always @(negedge presetn) begin
    presetn_falls++;
  end

  always @(posedge pclk) begin
    if (power_up_done && !presetn && apb_ready) begin
      complain("apb_ready high while presetn is asserted");
    end
  end

  // every task is inlined into its caller when built, so one process drives the apb bus
  // and callers hand it a request; the transfer is then built once
  bit          apb_request = 1'b0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] answer_data;
  logic        answer_slverr;
  int          answer_waits;
  bit          answer_cut;

  initial begin
    int falls;
    forever begin
      wait (apb_request);
      answer_data = '0;
      answer_slverr = 1'b0;
      answer_waits = 0;
      answer_cut = 1'b0;
      @(posedge pclk);
      #1;
      falls = presetn_falls;
      apb_addr = request_address;
      apb_write = request_write;
      apb_wdata = request_data;
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      @(posedge pclk);
      #1;
      apb_enable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn || presetn_falls != falls) begin
          answer_cut = 1'b1;
          break;
        end
        if (apb_ready) begin
          answer_data = apb_rdata;
          answer_slverr = apb_slverr;
          break;
        end
        answer_waits++;
        if (answer_waits >= 2000) begin
          complain($sformatf("apb transfer to %03h never ended", request_address));
          answer_cut = 1'b1;
          break;
        end
      end
      #1;
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_wdata = random_word();
      apb_request = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic slverr, output int waits, output bit cut);
    request_write = write;
    request_address = address;
    request_data = data;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = answer_data;
    slverr = answer_slverr;
    waits = answer_waits;
    cut = answer_cut;
  endtask

  function automatic void mirror_write(logic [11:0] address, logic [31:0] data);
    if (address >= 12'h400) begin
      route_valid[address[9:2]] = data[4];
      route_mask[address[9:2]] = data[3:0];
    end else if (address == REG_FAULT_MAP) begin
      fault_map = data[15:0];
    end
  endfunction

  task automatic apb_write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic slverr;
    int waits;
    bit cut;
    apb_transfer(1'b1, address, data, ignored, slverr, waits, cut);
    if (cut || slverr) begin
      complain($sformatf("apb write of %08h to %03h ended with slverr %b, cut %b", data, address, slverr, cut));
    end
    mirror_write(address, data);
  endtask

  task automatic apb_read_word(logic [11:0] address, output logic [31:0] data);
    logic slverr;
    int waits;
    bit cut;
    apb_transfer(1'b0, address, '0, data, slverr, waits, cut);
    if (cut || slverr) begin
      complain($sformatf("apb read of %03h ended with slverr %b, cut %b", address, slverr, cut));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] wanted, string what);
    logic [31:0] data;
    apb_read_word(address, data);
    if (data !== wanted) begin
      complain($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, wanted));
    end
  endtask

  task automatic apb_expect_slverr(bit write, logic [11:0] address, string what);
    logic [31:0] data;
    logic slverr;
    int waits;
    bit cut;
    apb_transfer(write, address, 32'hffff_ffff, data, slverr, waits, cut);
    if (cut || !slverr) begin
      complain($sformatf("%s: %s of %03h ended with slverr %b, cut %b", what, write ? "write" : "read", address, slverr, cut));
    end else if (!write && data !== '0) begin
      complain($sformatf("%s: read of unmapped %03h gave %08h", what, address, data));
    end
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // drain
  task automatic drain(int limit, string what);
    longint start;
    for (int s = 0; s < 4; s++) begin
      generate_on[s] = 1'b0;
    end
    start = cycle;
    wait_cycles(2);
    while (traffic_pending && cycle - start < limit) begin
      @(posedge clk);
    end
    if (traffic_pending) begin
      complain($sformatf("%s: traffic did not drain within %0d cycles", what, limit));
      diagnose = 1'b1;
    end
    wait_cycles(30);
  endtask

  // optional packets that never came are given up, so that a late copy is caught
  function automatic void drop_optional();
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        foreach (expect_queue[s][j][k]) begin
          if (packet_state[expect_queue[s][j][k]] == STATE_WAITING) begin
            packet_state[expect_queue[s][j][k]] = STATE_LOST;
          end
        end
        expect_queue[s][j].delete();
      end
    end
  endfunction

  task automatic wait_quiet(int count);
    longint start;
    start = cycle;
    while (cycle - last_activity < count && cycle - start < 20000) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_packet(int id, int limit, string what);
    longint start;
    start = cycle;
    while ((packet_state[id] == STATE_WAITING || packet_state[id] == STATE_LEAVING) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (packet_state[id] == STATE_WAITING || packet_state[id] == STATE_LEAVING) begin
      complain($sformatf("%s: packet %0d from input %0d to output %0d not delivered within %0d cycles (%0d of %0d words out)",
                         what, id, packet_source[id], packet_output[id], limit, packet_delivered[id], packet_expected_length[id]));
      diagnose = 1'b1;
    end
  endtask

  task automatic wait_lane_idle(int source, int extra);
    longint start;
    start = cycle;
    while ((lane_word[source].size() != 0 || rx_valid[source]) && cycle - start < 5000) begin
      @(posedge clk);
    end
    wait_cycles(extra);
  endtask

  // bring-up
  task automatic wait_init_done(string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    status = '0;
    while (!status[0] && cycle - start < 4 * INIT_CYCLES) begin
      apb_read_word(REG_STATUS, status);
      if (!status[0] && rx_ready_since >= 0 && cycle - rx_ready_since > 8) begin
        complain($sformatf("%s: rx_ready high since cycle %0d while STATUS.INIT_DONE reads zero", what, rx_ready_since));
      end
    end
    if (!status[0]) begin
      complain($sformatf("%s: STATUS.INIT_DONE never set", what));
    end
    wait_cycles(4);
    if (rx_ready != 4'hf) begin
      complain($sformatf("%s: rx_ready %b with INIT_DONE set and the lanes idle", what, rx_ready));
    end
    if (rx_rise[1] != rx_rise[0] || rx_rise[2] != rx_rise[0] || rx_rise[3] != rx_rise[0]) begin
      complain($sformatf("%s: rx_ready rose in cycles %0d, %0d, %0d and %0d, so the slices left reset apart",
                         what, rx_rise[0], rx_rise[1], rx_rise[2], rx_rise[3]));
    end
  endtask

  task automatic default_routes();
    for (int d = 0; d < 4; d++) begin
      apb_write_word(route_address(d), 32'h10 | (32'h1 << d));
    end
  endtask

  bit cold_start = $test$plusargs("test=cold_start");

  task automatic bring_up(bit routes);
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #400.0;
    presetn = 1'b1;
    #13.0;
    rst_n = 1'b1;
    wait_init_done("bring-up");
    if (routes) begin
      default_routes();
    end
  endtask

  // counters
  task automatic read_counter(int slice, int counter, output int value);
    logic [31:0] data;
    apb_read_word(counter_address(slice, counter), data);
    value = int'(data);
  endtask

  task automatic settle_counter(int slice, int counter, output int value);
    int previous;
    read_counter(slice, counter, value);
    for (int n = 0; n < 20; n++) begin
      previous = value;
      wait_cycles(2 * REPORT_PERIOD);
      read_counter(slice, counter, value);
      if (value == previous) begin
        break;
      end
    end
  endtask

  // reports come every REPORT_PERIOD cycles of a slice's own activity, so an idle wait repairs nothing. a route
  // miss as long as a period keeps the slice busy until one of its reports has reached the schedulers
  task automatic report_round(int slice);
    if (route_of(slice, 8'hee) >= 0) begin
      complain("report round: address 0xee routes, so it cannot keep a slice busy with a route miss");
    end
    void'(send_packet(slice, 8'hee, REPORT_PERIOD + REPORT_PATH + REPAIR_SLACK));
    wait_lane_idle(slice, REPORT_PATH + REPAIR_SLACK);
  endtask

  bit    check_request = 1'b0;
  string check_what;

  initial begin
    logic [31:0] data;
    forever begin
      wait (check_request);
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < COUNTERS; k++) begin
          apb_read_word(counter_address(s, k), data);
          if (count_free[s][k]) begin
            expected_count[s][k] = int'(data);
          end else if (int'(data) != expected_count[s][k]) begin
            complain($sformatf("%s: slice %0d %s reads %0d, expected %0d", check_what, s, counter_name(k), data, expected_count[s][k]));
            expected_count[s][k] = int'(data);
          end
        end
      end
      for (int k = 0; k < 2; k++) begin
        apb_read_word(k == 0 ? REG_SCRUB_CORRECTED : REG_SCRUB_UNCORRECTABLE, data);
        if (scrub_free[k]) begin
          expected_scrub[k] = int'(data);
        end else if (int'(data) != expected_scrub[k]) begin
          complain($sformatf("%s: %s reads %0d, expected %0d", check_what, k == 0 ? "SCRUB_CORRECTED" : "SCRUB_UNCORRECTABLE",
                             data, expected_scrub[k]));
          expected_scrub[k] = int'(data);
        end
      end
      check_request = 1'b0;
    end
  end

  task automatic check_counters(string what);
    check_what = what;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  // fault injection
  task automatic inject(int kind, int source, int dest, int copy, int bit_a, int bit_b, bit double_error);
    apb_write_word(REG_ERR_INJECT, inject_value(kind, source, dest, copy, bit_a, bit_b, double_error));
  endtask

  task automatic wait_fired(int limit, string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    data = 32'h8000_0000;
    while (data[31] && cycle - start < limit) begin
      apb_read_word(REG_ERR_INJECT, data);
    end
    if (data[31]) begin
      complain($sformatf("%s: the armed fault was not applied within %0d cycles", what, limit));
    end
  endtask

  function automatic void uniform_traffic(int length_max);
    for (int s = 0; s < 4; s++) begin
      generate_addresses[s].delete();
      for (int d = 0; d < 4; d++) begin
        generate_addresses[s].push_back(d);
      end
      generate_length_min[s] = 1;
      generate_length_max[s] = length_max;
    end
  endfunction

  function automatic void start_generators();
    for (int s = 0; s < 4; s++) begin
      generate_on[s] = 1'b1;
    end
  endfunction

  // uniform workload, and a variant with back-pressure and route groups
  task automatic test_workload(bit pressure);
    real busy_start;
    real busy_end;
    real idle_start;
    real idle_end;
    longint words;
    bring_up(1'b1);
    uniform_traffic(4 * XP_DEPTH - 1);
    if (pressure) begin
      apb_write_word(route_address(8), 32'h10 | 32'b1100);
      apb_write_word(route_address(9), 32'h10 | 32'b1001);
      apb_write_word(route_address(10), 32'h10 | 32'b0110);
      apb_write_word(route_address(11), 32'h00 | 32'b0001);
      for (int s = 0; s < 4; s++) begin
        for (int n = 8; n <= 10; n++) begin
          generate_addresses[s].push_back(n);
        end
        generate_addresses[s].push_back(11);
        generate_addresses[s].push_back(200);
        generate_length_max[s] = 60;
        generate_single_pct[s] = 15;
        generate_gap_pct[s] = 20;
        generate_error_end_pct[s] = 5;
        ready_pct[s] = 70;
      end
    end
    start_generators();
    wait_cycles(2000);

    window_cycles = 0;
    for (int j = 0; j < 4; j++) begin
      window_words[j] = 0;
    end
    busy_start = $realtime;
    window_on = 1'b1;
    wait_cycles(pressure ? 3000 : 4000);
    window_on = 1'b0;
    busy_end = $realtime;
    words = 0;
    for (int j = 0; j < 4; j++) begin
      words += window_words[j];
    end

    drain(10000, "workload");
    for (int s = 0; s < 4; s++) begin
      ready_pct[s] = 100;
    end
    wait_quiet(100);
    idle_watch = 1'b1;
    idle_start = $realtime;
    wait_cycles(2100);
    idle_end = $realtime;
    idle_watch = 1'b0;
    check_counters("after the workload");

    if (!pressure) begin
      $display("FIGURE sustained_words_per_cycle %0.4f", real'(words) / real'(window_cycles));
      $display("FIGURE busy_start_ns %0.1f", busy_start);
      $display("FIGURE busy_end_ns %0.1f", busy_end);
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      $display("FIGURE idle_end_ns %0.1f", idle_end);
    end else begin
      note($sformatf("%0.4f words per cycle delivered under back-pressure", real'(words) / real'(window_cycles)));
    end
  endtask

  // permutations
  task automatic test_permutation();
    real lowest;
    real rate;
    int shift [3];
    int length_min [3];
    int length_max [3];
    int single [3];
    shift = '{1, 2, 0};
    length_min = '{64, 1, 1};
    length_max = '{256, 1, 40};
    single = '{0, 100, 25};
    lowest = 2.0;
    bring_up(1'b1);
    for (int phase = 0; phase < 3; phase++) begin
      for (int s = 0; s < 4; s++) begin
        generate_addresses[s].delete();
        generate_addresses[s].push_back((s + shift[phase]) % 4);
        generate_length_min[s] = length_min[phase];
        generate_length_max[s] = length_max[phase];
        generate_single_pct[s] = single[phase];
      end
      start_generators();
      wait_cycles(300);
      window_cycles = 0;
      for (int j = 0; j < 4; j++) begin
        window_words[j] = 0;
      end
      window_on = 1'b1;
      wait_cycles(1000);
      window_on = 1'b0;
      for (int j = 0; j < 4; j++) begin
        rate = real'(window_words[j]) / real'(window_cycles);
        if (rate < lowest) begin
          lowest = rate;
        end
        if (window_words[j] != window_cycles) begin
          complain($sformatf("permutation %0d: output %0d gave %0d words in %0d cycles, not one per cycle",
                             phase, j, window_words[j], window_cycles));
        end
      end
      drain(3000, "permutation");
    end
    check_counters("after the permutations");
    $display("FIGURE port_words_per_cycle %0.4f", lowest);
  endtask

  // idle latency, credit loop
  task automatic test_latency();
    int id;
    int latency;
    int longest;
    int loop;
    int burst [4];
    logic [31:0] peak;
    bring_up(1'b1);
    longest = 0;
    for (int s = 0; s < 4; s++) begin
      for (int d = 0; d < 4; d++) begin
        wait_quiet(QUIET_CYCLES);
        id = send_packet(s, d, 1);
        wait_packet(id, 200, "idle latency");
        latency = int'(packet_tx_cycle[id] - packet_rx_cycle[id]);
        if (packet_state[id] == STATE_WHOLE) begin
          if (latency > IDLE_LATENCY_LIMIT) begin
            complain($sformatf("idle latency from input %0d to output %0d is %0d cycles, over %0d",
                               s, d, latency, IDLE_LATENCY_LIMIT));
          end
          if (latency > longest) begin
            longest = latency;
          end
        end
      end
    end
    wait_quiet(QUIET_CYCLES);
    $display("FIGURE idle_latency_cycles %0d", longest);

    // one flow per input, streaming into an output that never stalls
    for (int s = 0; s < 4; s++) begin
      burst[s] = send_packet(s, (s + 1) % 4, 700);
    end
    wait_cycles(150);
    for (int s = 0; s < 4; s++) begin
      apb_write_word(peak_address(s), random_word());
    end
    window_cycles = 0;
    for (int j = 0; j < 4; j++) begin
      window_words[j] = 0;
    end
    window_on = 1'b1;
    wait_cycles(100);
    loop = 0;
    for (int s = 0; s < 4; s++) begin
      apb_read_word(peak_address(s), peak);
      if (peak[31:5] != '0 || peak[4:0] == '0 || int'(peak[4:0]) > XP_DEPTH) begin
        complain($sformatf("CREDIT_PEAK of slice %0d reads %08h while a flow streams", s, peak));
      end
      if (int'(peak[4:0]) > loop) begin
        loop = int'(peak[4:0]);
      end
    end
    window_on = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (window_words[j] != window_cycles) begin
        complain($sformatf("single flow into output %0d gave %0d words in %0d cycles", j, window_words[j], window_cycles));
      end
    end
    for (int s = 0; s < 4; s++) begin
      wait_packet(burst[s], 1000, "credit loop flow");
    end
    $display("FIGURE credit_loop_cycles %0d", loop);

    // every credit back
    for (int shift = 0; shift < 4; shift++) begin
      for (int j = 0; j < 4; j++) begin
        stall[j] = 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        burst[s] = send_packet(s, (s + shift) % 4, XP_DEPTH);
      end
      wait_cycles(40);
      for (int j = 0; j < 4; j++) begin
        stall[j] = 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        wait_packet(burst[s], 300, "burst after a stall");
        if (packet_state[burst[s]] == STATE_WHOLE && packet_end_cycle[burst[s]] - packet_tx_cycle[burst[s]] != XP_DEPTH - 1) begin
          complain($sformatf("burst from input %0d to output %0d took %0d cycles for %0d words after the stall",
                             s, (s + shift) % 4, packet_end_cycle[burst[s]] - packet_tx_cycle[burst[s]] + 1, XP_DEPTH));
        end
      end
      wait_quiet(QUIET_CYCLES);
    end
    drain(1000, "latency");
    check_counters("after the latency test");
  endtask

  // single error, with a second input competing for the output
  task automatic single_error(int kind, int source, int dest, int length, int index, int bit_a, string what);
    int id;
    int rival;
    rival = (source + 1) % 4;
    generate_addresses[rival].delete();
    generate_addresses[rival].push_back(dest);
    generate_length_min[rival] = 3;
    generate_length_max[rival] = 12;
    generate_on[rival] = 1'b1;
    id = make_packet(source, dest, length, 0);
    expect_packet(id);
    queue_words(id, 0, index - 1);
    wait_lane_idle(source, kind == KIND_VOQ ? 12 : 60);
    inject(kind, source, dest, 0, bit_a, 0, 1'b0);
    queue_words(id, index, length - 1);
    wait_fired(2000, what);
    wait_packet(id, 2000, what);
    expected_count[dest][CNT_CORRECTED]++;
    drain(3000, what);
  endtask

  // double error, followed by a packet of next_length words from the same input
  task automatic double_error(int kind, int source, int dest, int length, int index, int bit_a, int bit_b, int next_length,
                              string what);
    int id;
    int next;
    int rival;
    logic [35:0] stored;
    rival = (source + 2) % 4;
    generate_addresses[rival].delete();
    generate_addresses[rival].push_back(dest);
    generate_length_min[rival] = 3;
    generate_length_max[rival] = 12;
    generate_on[rival] = 1'b1;
    id = make_packet(source, dest, length, 0);
    stored = word_store[packet_sent[id] + index];
    if (bit_a < 36) begin
      stored[bit_a] = ~stored[bit_a];
    end
    if (bit_b < 36) begin
      stored[bit_b] = ~stored[bit_b];
    end
    expect_error_end_at(id, index, stored);
    expect_packet(id);
    queue_words(id, 0, index - 1);
    wait_lane_idle(source, kind == KIND_VOQ ? 12 : 60);
    inject(kind, source, dest, 0, bit_a, bit_b, 1'b1);
    queue_words(id, index, length - 1);
    next = send_packet(source, dest, next_length);
    wait_fired(2000, what);
    wait_packet(id, 2000, what);
    wait_packet(next, 2000, what);
    expected_count[dest][CNT_UNCORRECTABLE]++;
    expected_count[dest][CNT_DISCARD] += length - 1 - index;
    drain(3000, what);
  endtask

  // fault applied under a flow
  task automatic fault_under_flow(int kind, int source, int dest, int copy, int bit_a, string what);
    int id;
    id = send_packet(source, dest, 400);
    wait_cycles(40);
    inject(kind, source, dest, copy, bit_a, 0, 1'b0);
    wait_fired(1500, what);
    wait_packet(id, 2000, what);
    drain(2000, what);
  endtask

  // a corrupted report is dropped by its scheduler and counted there once
  task automatic report_fault(int source, int dest, int bit_a);
    int id;
    int count_before;
    int count_after;
    string what;
    what = $sformatf("report from crosspoint %0d to %0d with bit %0d inverted", source, dest, bit_a);
    read_counter(source, CNT_PARITY, count_before);
    id = send_packet(source, dest, 200);
    wait_cycles(20);
    inject(KIND_REPORT, source, dest, 0, bit_a, 0, 1'b0);
    wait_fired(500, what);
    wait_packet(id, 600, what);
    read_counter(source, CNT_PARITY, count_after);
    if (count_after - count_before != 1) begin
      complain($sformatf("%s: PARITY of slice %0d went from %0d to %0d, expected one more", what, source, count_before, count_after));
    end
    expected_count[source][CNT_PARITY] = count_after;
  endtask

  // a write to one counter clears that counter alone: clear the nonzero ones in turn, reading the rest after each
  task automatic clear_singly(string what);
    int value [ALL_COUNTERS];
    int order [$];
    int nonzero;
    int data;
    logic [31:0] word;
    for (int c = 0; c < ALL_COUNTERS; c++) begin
      apb_read_word(any_counter_address(c), word);
      value[c] = int'(word);
      if (value[c] != 0) begin
        order.push_back(c);
      end
    end
    nonzero = order.size();
    note($sformatf("%s: %0d of %0d counters nonzero before single clears", what, nonzero, ALL_COUNTERS));
    if (nonzero < 2) begin
      complain($sformatf("%s: only %0d counters nonzero, too few to show a clear of one alone", what, nonzero));
    end
    for (int n = order.size() - 1; n > 0; n--) begin
      int other;
      int swap;
      other = random_below(n + 1);
      swap = order[n];
      order[n] = order[other];
      order[other] = swap;
    end
    foreach (order[m]) begin
      apb_write_word(any_counter_address(order[m]), random_word());
      value[order[m]] = 0;
      for (int c = 0; c < ALL_COUNTERS; c++) begin
        if (value[c] != 0 || c == order[m]) begin
          apb_read_word(any_counter_address(c), word);
          data = int'(word);
          if (data != value[c]) begin
            complain($sformatf("%s: after a write to %s, %s reads %0d, expected %0d",
                               what, any_counter_name(order[m]), any_counter_name(c), data, value[c]));
            value[c] = data;
          end
        end
      end
    end
    for (int c = 0; c < ALL_COUNTERS; c++) begin
      if (c < 4 * COUNTERS) begin
        expected_count[c / COUNTERS][c % COUNTERS] = value[c];
      end else begin
        expected_scrub[c - 4 * COUNTERS] = value[c];
      end
    end
  endtask

  // spurious credit into a full crosspoint with its output stalled and words waiting behind it
  task automatic spurious_credit_stalled(int source, int dest, int length, int filler, output int cut_at);
    int id;
    int first;
    int lost;
    int overflow_before;
    int overflow_after;
    int discard_before;
    int discard_after;
    int resync_before;
    int resync_after;
    read_counter(dest, CNT_OVERFLOW, overflow_before);
    read_counter(dest, CNT_DISCARD, discard_before);
    read_counter(source, CNT_RESYNC, resync_before);
    stall[dest] = 1'b1;
    first = packet_source.size();
    if (filler > 0) begin
      void'(send_packet(source, dest, filler));
    end
    id = make_packet(source, dest, length, 0);
    packet_mode[id] = MODE_OPTIONAL | MODE_CUT_KEEP;
    expect_packet(id);
    queue_words(id, 0, length - 1);
    wait_cycles(150);
    inject(KIND_EXTRA_CREDIT, source, dest, 0, 0, 0, 1'b0);
    wait_fired(1500, "spurious credit with the output stalled");
    wait_cycles(30);
    stall[dest] = 1'b0;
    wait_lane_idle(source, 300);
    drain(3000, "spurious credit with the output stalled");
    settle_counter(dest, CNT_OVERFLOW, overflow_after);
    read_counter(dest, CNT_DISCARD, discard_after);
    report_round(dest);
    read_counter(source, CNT_RESYNC, resync_after);
    lost = 0;
    cut_at = -1;
    for (int n = first; n < packet_source.size(); n++) begin
      if (packet_output[n] < 0) begin
        continue;
      end
      lost += packet_length[n] - packet_delivered[n];
      if (packet_state[n] == STATE_CUT || packet_state[n] == STATE_LOST || packet_delivered[n] < packet_length[n]) begin
        if (n != id) begin
          complain($sformatf("spurious credit: packet %0d ahead of the overflow lost words (%0d of %0d out)",
                             n, packet_delivered[n], packet_length[n]));
        end
        cut_at = packet_delivered[n];
      end
    end
    drop_optional();
    note($sformatf("spurious credit behind %0d words: packet of %0d words, %0d out, OVERFLOW +%0d, DISCARD +%0d, RESYNC +%0d",
                   filler, length, packet_delivered[id], overflow_after - overflow_before, discard_after - discard_before,
                   resync_after - resync_before));
    if (overflow_after - overflow_before != lost || discard_after != discard_before) begin
      complain($sformatf("spurious credit: %0d words lost in the overflow, OVERFLOW +%0d and DISCARD +%0d, expected +%0d and +0",
                         lost, overflow_after - overflow_before, discard_after - discard_before, lost));
    end
    if (lost == 0 && resync_after - resync_before != 1) begin
      complain($sformatf("spurious credit repaired before use: RESYNC +%0d, expected +1", resync_after - resync_before));
    end
    expected_count[dest][CNT_OVERFLOW] = overflow_after;
    expected_count[dest][CNT_DISCARD] = discard_after;
    expected_count[source][CNT_RESYNC] = resync_after;
  endtask

  // overflow close on crosspoint source to 0. A stalled fill of shift + 4 words first moves the entry
  // that the close marks on by shift, since the tx register, two skid entries and the head take four.
  task automatic overflow_close(int source, int shift, int filler);
    int id;
    int cut_at;
    string what;
    what = $sformatf("overflow close on crosspoint %0d to 0 after a shift of %0d", source, shift);
    if (shift > 0) begin
      stall[0] = 1'b1;
      id = send_packet(source, 0, shift + 4);
      wait_lane_idle(source, 30);
      stall[0] = 1'b0;
      wait_packet(id, 500, what);
      wait_quiet(30);
    end
    cut_at = -1;
    for (int attempt = 0; attempt < 4 && cut_at < 0; attempt++) begin
      spurious_credit_stalled(source, 0, 40, filler, cut_at);
    end
    if (cut_at < 0) begin
      complain($sformatf("%s: the spurious credit never reached the full crosspoint in four attempts", what));
    end
  endtask

  task automatic test_errors();
    int cut_at;
    int header_cut;
    bring_up(1'b1);
    apb_write_word(REG_SCRUB_INTERVAL, 0);

    // overflow close on every crosspoint of output 0; entries count from zero after the bring-up,
    // so the marked entry is at the wrap once and away from it otherwise
    overflow_close(0, 3, 0);
    overflow_close(1, 0, 6);
    overflow_close(2, 6, 2);
    overflow_close(3, 9, 11);
    overflow_close(0, 4, 9);
    check_counters("after overflow closes");

    // single errors in the queue memory and in a crosspoint
    single_error(KIND_VOQ, 0, 1, 8, 3, 5, "voq single error in data");
    single_error(KIND_VOQ, 0, 1, 8, 7, BIT_END, "voq end flag cleared on a last word");
    single_error(KIND_VOQ, 2, 3, 8, 3, BIT_END, "voq end flag set on a middle word");
    single_error(KIND_VOQ, 3, 0, 6, 0, 40, "voq check bit of a header");
    single_error(KIND_CROSSPOINT, 1, 2, 8, 7, BIT_END, "crosspoint end flag cleared on a last word");
    single_error(KIND_CROSSPOINT, 1, 2, 8, 4, BIT_END, "crosspoint end flag set on a middle word");
    single_error(KIND_CROSSPOINT, 3, 3, 5, 2, 35, "crosspoint user bit");
    single_error(KIND_CROSSPOINT, 0, 0, 1, 0, 17, "crosspoint one-word packet");
    // a check bit at every head decoder of output 0, and each check bit from input 2
    for (int source = 0; source < 4; source++) begin
      single_error(KIND_CROSSPOINT, source, 0, 5, source, 40, "crosspoint check bit into output 0");
    end
    for (int bit_a = 36; bit_a <= 42; bit_a++) begin
      if (bit_a != 40) begin
        single_error(bit_a % 2 == 0 ? KIND_VOQ : KIND_CROSSPOINT, 2, 0, 4, bit_a % 4, bit_a, "check bit from input 2 to output 0");
      end
    end
    check_counters("after single errors");

    // double errors on a last word, a middle word and a header
    double_error(KIND_VOQ, 0, 2, 8, 7, 37, 41, 5, "voq double error on a last word");
    double_error(KIND_VOQ, 1, 3, 8, 2, 36, 42, 5, "voq double error on a middle word");
    double_error(KIND_VOQ, 2, 0, 8, 0, 38, 40, 5, "voq double error on a header");
    double_error(KIND_CROSSPOINT, 3, 1, 8, 7, 36, 39, 5, "crosspoint double error on a last word");
    double_error(KIND_CROSSPOINT, 0, 3, 9, 4, 7, 39, 5, "crosspoint double error in data and check bits");
    check_counters("after double errors");

    // arbiter copies, on every output so that each VOTE counter holds a count, and station copies
    for (int dest = 0; dest < 4; dest++) begin
      generate_addresses[(dest + 1) % 4].delete();
      generate_addresses[(dest + 1) % 4].push_back(dest);
      generate_on[(dest + 1) % 4] = 1'b1;
      fault_under_flow(KIND_ARBITER, (dest + 2) % 4, dest, (dest + 2) % 3, 0, "arbiter copy flip");
      expected_count[dest][CNT_VOTE]++;
    end
    for (int copy = 0; copy < 3; copy += 2) begin
      fault_under_flow(KIND_STATION, 3, copy == 0 ? 0 : 1, copy, 0, "station copy flip");
      expected_count[copy == 0 ? 0 : 1][CNT_PARITY]++;
    end
    for (int copy = 0; copy < 3; copy++) begin
      fault_under_flow(KIND_STATION, 2, 0, copy, 0, "station copy flip from input 2 to output 0");
      expected_count[0][CNT_PARITY]++;
    end
    check_counters("after copy flips");

    // credits and reports
    fault_under_flow(KIND_DROP_CREDIT, 0, 3, 0, 0, "dropped credit");
    expected_count[0][CNT_RESYNC]++;
    // every count bit and the parity bit of a report from every output
    for (int dest = 0; dest < 4; dest++) begin
      for (int bit_a = 0; bit_a <= 5; bit_a++) begin
        if (bit_a < COUNT_W || bit_a == 5) begin
          report_fault((dest + bit_a + 1) % 4, dest, bit_a);
        end
      end
    end
    check_counters("after credit faults");

    // spurious credit into a full crosspoint, which a report may repair first: a middle word, then a header
    cut_at = -1;
    for (int attempt = 0; attempt < 4 && cut_at < 0; attempt++) begin
      spurious_credit_stalled(1, 2, 60, 0, cut_at);
      wait_cycles(17 * (attempt + 1));
    end
    if (cut_at < 0) begin
      complain("a spurious credit into a full crosspoint never reached it in four attempts");
    end else begin
      header_cut = -1;
      for (int attempt = 0; attempt < 4 && header_cut < 0; attempt++) begin
        spurious_credit_stalled(1, 2, 5, cut_at, header_cut);
        wait_cycles(17 * (attempt + 1));
      end
      if (header_cut > 0) begin
        complain($sformatf("a spurious credit behind %0d stored words dropped a word after the header; %0d words of the packet left",
                           cut_at, header_cut));
      end else if (header_cut < 0) begin
        complain("a spurious credit behind a full crosspoint never dropped a header in four attempts");
      end
    end

    // counter upset under a flow
    fault_under_flow(KIND_COUNTER_UPSET, 1, 1, 0, 2, "credit counter upset");
    expected_count[1][CNT_RESYNC]++;
    for (int s = 0; s < 4; s++) begin
      void'(send_packet(s, (s + 3) % 4, 10));
    end
    drain(2000, "after a counter upset");
    check_counters("after the error paths");

    // counters cleared one at a time, with a route miss on every input first
    for (int s = 0; s < 4; s++) begin
      void'(send_packet(s, 8'hee, 2));
    end
    drain(1000, "route misses before single clears");
    check_counters("before single clears");
    clear_singly("after the error paths");
    check_counters("after single clears");
  endtask

  // a failed case leaves packets behind, which are given up so that the next case starts clean
  function automatic void forget_leftovers();
    drop_optional();
    for (int j = 0; j < 4; j++) begin
      if (out_packet[j] >= 0) begin
        packet_state[out_packet[j]] = STATE_LOST;
        out_packet[j] = -1;
      end
    end
  endfunction

  // double error with the end flag as one of its bits
  task automatic end_flag_double(int kind, int source, int dest, int length, int index, int bit_b, int next_length);
    string what;
    what = $sformatf("%s double error on the end flag and bit %0d, word %0d of %0d from input %0d to output %0d",
                     kind == KIND_VOQ ? "voq" : "crosspoint", bit_b, index, length, source, dest);
    double_error(kind, source, dest, length, index, BIT_END, bit_b, next_length, what);
    check_counters(what);
    forget_leftovers();
  endtask

  // Word hold of a stalled packet waits in its lane while a spurious credit overflows the full crosspoint, and it
  // then enters the queue with a single error on its end flag. The drop must end at the packet's real last word.
  task automatic overflow_end_flag(int source, int dest, int length, int hold, int next_length);
    int id;
    int next;
    int overflow_before;
    int overflow;
    int discard_before;
    int discard;
    int corrected_before;
    int corrected;
    bit dropped;
    string what;
    what = $sformatf("overflow of a %0d-word packet from input %0d to output %0d, end flag error on word %0d",
                     length, source, dest, hold);
    read_counter(dest, CNT_OVERFLOW, overflow_before);
    read_counter(dest, CNT_DISCARD, discard_before);
    read_counter(dest, CNT_CORRECTED, corrected_before);
    stall[dest] = 1'b1;
    id = make_packet(source, dest, length, 0);
    packet_mode[id] = MODE_CUT_KEEP;
    expect_packet(id);
    queue_words(id, 0, hold - 1);
    wait_lane_idle(source, 100);

    // a report can repair the credit before the scheduler uses it, so it is given again
    dropped = 1'b0;
    for (int attempt = 0; attempt < 4 && !dropped; attempt++) begin
      inject(KIND_EXTRA_CREDIT, source, dest, 0, 0, 0, 1'b0);
      wait_fired(500, what);
      wait_cycles(30);
      read_counter(dest, CNT_OVERFLOW, overflow);
      dropped = overflow != overflow_before;
    end
    if (!dropped) begin
      complain($sformatf("%s: four spurious credits never overflowed the crosspoint", what));
    end

    inject(KIND_VOQ, source, dest, 0, BIT_END, 0, 1'b0);
    queue_words(id, hold, length - 1);
    next = send_packet(source, dest, next_length);
    wait_fired(500, what);
    wait_lane_idle(source, 10);
    stall[dest] = 1'b0;
    wait_packet(id, 3000, what);
    wait_packet(next, 3000, what);
    drain(3000, what);
    settle_counter(dest, CNT_OVERFLOW, overflow);
    read_counter(dest, CNT_DISCARD, discard);
    read_counter(dest, CNT_CORRECTED, corrected);
    note($sformatf("%s: %0d words out, OVERFLOW +%0d, DISCARD +%0d, CORRECTED +%0d", what, packet_delivered[id],
                   overflow - overflow_before, discard - discard_before, corrected - corrected_before));
    if (dropped && (packet_state[id] != STATE_CUT || packet_delivered[id] >= hold)) begin
      complain($sformatf("%s: %0d words of the packet left (state %0d), expected an error end before word %0d",
                         what, packet_delivered[id], packet_state[id], hold));
    end
    if (overflow - overflow_before != length - packet_delivered[id] || discard != discard_before) begin
      complain($sformatf("%s: %0d words of the packet not delivered, OVERFLOW +%0d and DISCARD +%0d, expected +%0d and +0",
                         what, length - packet_delivered[id], overflow - overflow_before, discard - discard_before,
                         length - packet_delivered[id]));
    end
    // the word never reaches the output's corrector, so whether its correction is counted is left open
    if (corrected - corrected_before > 1) begin
      complain($sformatf("%s: CORRECTED +%0d for one single error", what, corrected - corrected_before));
    end
    expected_count[dest][CNT_OVERFLOW] = overflow;
    expected_count[dest][CNT_DISCARD] = discard;
    expected_count[dest][CNT_CORRECTED] = corrected;
    report_round(dest);
    count_free[source][CNT_RESYNC] = 1'b1;
    check_counters(what);
    count_free[source][CNT_RESYNC] = 1'b0;
    forget_leftovers();
  endtask

  // a double error closes its packet whatever its end flag reads, and a single error on the flag is corrected
  // before the packet boundary is taken
  task automatic test_end_flags();
    bring_up(1'b1);
    apb_write_word(REG_SCRUB_INTERVAL, 0);

    // one-word packets with the end flag cleared, each followed by a three-word packet
    end_flag_double(KIND_CROSSPOINT, 2, 3, 1, 0, 5, 3);
    end_flag_double(KIND_VOQ, 2, 3, 1, 0, 38, 3);
    end_flag_double(KIND_CROSSPOINT, 2, 3, 1, 0, 42, 3);
    end_flag_double(KIND_VOQ, 2, 3, 1, 0, 20, 3);
    end_flag_double(KIND_VOQ, 0, 1, 1, 0, 36, 3);
    end_flag_double(KIND_CROSSPOINT, 1, 0, 1, 0, 31, 3);

    // the end flag set on a middle word of a five-word packet
    end_flag_double(KIND_VOQ, 2, 3, 5, 1, 36, 5);
    end_flag_double(KIND_CROSSPOINT, 2, 3, 5, 2, 27, 5);
    end_flag_double(KIND_VOQ, 2, 3, 5, 3, 0, 5);
    end_flag_double(KIND_CROSSPOINT, 2, 3, 5, 1, 41, 5);
    end_flag_double(KIND_VOQ, 2, 3, 5, 2, 39, 5);
    end_flag_double(KIND_CROSSPOINT, 2, 3, 5, 3, 37, 5);
    end_flag_double(KIND_VOQ, 3, 2, 5, 2, 40, 5);
    end_flag_double(KIND_CROSSPOINT, 0, 0, 5, 1, 12, 5);

    // single end flag errors in words that an overflow drops: a middle word, then the last word
    overflow_end_flag(1, 2, 36, 20, 3);
    overflow_end_flag(3, 0, 30, 24, 1);
    overflow_end_flag(0, 3, 33, 32, 4);
    overflow_end_flag(2, 1, 38, 37, 2);
  endtask

  // crosspoint 2 to 0 marked while it drops the rest of an overflowed packet; once cleared it must take a packet whole
  task automatic mark_while_dropping();
    int id;
    int overflow_before;
    int overflow_after;
    int discard_in;
    int discard_out;
    int in_after;
    int out_after;
    bit dropped;
    dropped = 1'b0;
    for (int attempt = 0; attempt < 4 && !dropped; attempt++) begin
      read_counter(0, CNT_OVERFLOW, overflow_before);
      read_counter(2, CNT_DISCARD, discard_in);
      read_counter(0, CNT_DISCARD, discard_out);
      stall[0] = 1'b1;
      id = make_packet(2, 0, 40, 0);
      packet_mode[id] = MODE_CUT_ZERO;
      expect_packet(id);
      queue_words(id, 0, 39);
      wait_cycles(150);
      inject(KIND_EXTRA_CREDIT, 2, 0, 0, 0, 0, 1'b0);
      wait_fired(500, "spurious credit before a mark");
      wait_cycles(30);
      read_counter(0, CNT_OVERFLOW, overflow_after);
      dropped = overflow_after != overflow_before;
      if (dropped) begin
        apb_write_word(REG_FAULT_MAP, 32'h1 << (4 * 2 + 0));
        wait_cycles(30);
      end
      stall[0] = 1'b0;
      wait_packet(id, 500, "packet overflowed and then marked");
      wait_cycles(30);
      if (dropped) begin
        read_counter(0, CNT_OVERFLOW, overflow_after);
        read_counter(2, CNT_DISCARD, in_after);
        read_counter(0, CNT_DISCARD, out_after);
        if (packet_state[id] != STATE_CUT) begin
          complain("a packet dropping at a crosspoint that was then marked did not end with an error end");
        end
        if (packet_delivered[id] + (overflow_after - overflow_before) + (in_after - discard_in) + (out_after - discard_out) != 40) begin
          complain($sformatf("mark while dropping: 40 words sent, %0d out, OVERFLOW +%0d, DISCARD +%0d at input 2 and +%0d at output 0",
                             packet_delivered[id], overflow_after - overflow_before, in_after - discard_in, out_after - discard_out));
        end
        note($sformatf("mark while dropping: %0d words out, OVERFLOW +%0d, DISCARD +%0d at input 2 and +%0d at output 0",
                       packet_delivered[id], overflow_after - overflow_before, in_after - discard_in, out_after - discard_out));
        expected_count[0][CNT_OVERFLOW] = overflow_after;
        expected_count[2][CNT_DISCARD] = in_after;
        expected_count[0][CNT_DISCARD] = out_after;
        apb_write_word(REG_FAULT_MAP, 0);
      end else begin
        read_counter(0, CNT_OVERFLOW, overflow_after);
        expected_count[0][CNT_OVERFLOW] = overflow_after;
      end
    end
    if (!dropped) begin
      complain("a spurious credit into a full crosspoint never made it drop in four attempts");
    end
    id = send_packet(2, 0, 30);
    wait_packet(id, 500, "packet through a crosspoint cleared after a mark while dropping");
    stall[0] = 1'b1;
    id = send_packet(2, 0, XP_DEPTH + 3);
    wait_lane_idle(2, 40);
    stall[0] = 1'b0;
    wait_packet(id, 500, "stalled fill after a mark while dropping");
    drain(1000, "after a mark while dropping");
    count_free[2][CNT_RESYNC] = 1'b1;
    check_counters("after a mark while dropping");
    count_free[2][CNT_RESYNC] = 1'b0;
  endtask

  // route misses and the fault map
  task automatic test_faults();
    int big;
    int id;
    int follow [3];
    int discard_in;
    int discard_out;
    int first;
    int last;
    int words_sent;
    int words_out;
    int latest_at_two;
    int earliest_at_three;
    int at_two;
    int at_three;
    int corrected;
    int scrub_corrected;
    int injected;
    longint start;
    longint written;
    longint outputs_before [2];
    bring_up(1'b1);

    // route misses and port groups
    apb_write_word(route_address(8'h81), 32'h10);
    apb_write_word(route_address(8'h90), 32'h10 | 32'b1100);
    apb_write_word(route_address(8'h91), 32'h10 | 32'b0111);
    for (int s = 0; s < 4; s++) begin
      void'(send_packet(s, 8'h80, 5));
      void'(send_packet(s, 8'h81, 1));
      void'(send_packet(s, 8'h90, 6));
      void'(send_packet(s, 8'h91, 3));
    end
    drain(2000, "route misses");
    apb_write_word(REG_FAULT_MAP, (32'h1 << (4 * 1 + 2)) | (32'h1 << (4 * 2 + 0)) | (32'h1 << (4 * 2 + 1)));
    for (int s = 0; s < 4; s++) begin
      void'(send_packet(s, 8'h90, 6));
      void'(send_packet(s, 8'h91, 3));
    end
    drain(2000, "group around a marked crosspoint");
    apb_write_word(REG_FAULT_MAP, (32'h1 << (4 * 1 + 2)) | (32'h1 << (4 * 1 + 3)));
    for (int s = 0; s < 4; s++) begin
      void'(send_packet(s, 8'h90, 4));
    end
    drain(2000, "group with no healthy port");
    apb_write_word(REG_FAULT_MAP, 0);
    check_counters("after route misses");

    // marked in mid-packet, with the output stalled and the lane blocked
    generate_addresses[0].delete();
    generate_addresses[0].push_back(0);
    generate_addresses[3].delete();
    generate_addresses[3].push_back(1);
    generate_length_max[0] = 40;
    generate_length_max[3] = 40;
    generate_on[0] = 1'b1;
    generate_on[3] = 1'b1;
    big = make_packet(1, 2, 300, 0);
    packet_mode[big] = MODE_CUT_ZERO;
    expect_packet(big);
    queue_words(big, 0, 299);
    for (int n = 0; n < 3; n++) begin
      follow[n] = send_packet(1, 3, 20);
    end
    start = cycle;
    while (packet_delivered[big] < 5 && cycle - start < 500) begin
      @(posedge clk);
    end
    stall[2] = 1'b1;
    start = cycle;
    while (cycle - rx_last[1] < 60 && cycle - start < 1500) begin
      @(posedge clk);
    end
    if (cycle - rx_last[1] < 60) begin
      complain("lane 1 never blocked behind the stalled output");
    end
    if (packet_state[follow[0]] != STATE_WAITING) begin
      complain("a packet behind the blocked one left early");
    end
    outputs_before[0] = tx_words[0];
    outputs_before[1] = tx_words[1];
    apb_write_word(REG_FAULT_MAP, 32'h1 << (4 * 1 + 2));
    for (int n = 0; n < 3; n++) begin
      wait_packet(follow[n], 1500, "lane after marking its blocked crosspoint");
    end
    if (tx_words[0] == outputs_before[0] || tx_words[1] == outputs_before[1]) begin
      complain("other outputs stopped while a crosspoint was marked");
    end
    stall[2] = 1'b0;
    wait_packet(big, 500, "packet cut by the fault map");
    if (packet_state[big] != STATE_CUT) begin
      complain("the packet towards the marked crosspoint was not ended with an error end");
    end
    generate_on[0] = 1'b0;
    generate_on[3] = 1'b0;
    drain(2000, "after the mark");
    id = send_packet(1, 2, 10);
    drain(1000, "route miss to a marked crosspoint");
    read_counter(1, CNT_DISCARD, discard_in);
    read_counter(2, CNT_DISCARD, discard_out);
    if (discard_in + discard_out != 300 - packet_delivered[big]) begin
      complain($sformatf("fault map: %0d words discarded at input 1 and %0d at output 2, expected %0d in all",
                         discard_in, discard_out, 300 - packet_delivered[big]));
    end
    note($sformatf("fault map cut: %0d words out, %0d discarded at the input, %0d at the output",
                   packet_delivered[big], discard_in, discard_out));
    expected_count[1][CNT_DISCARD] = discard_in;
    expected_count[2][CNT_DISCARD] = discard_out;

    // clearing restores an empty crosspoint with full credit
    apb_write_word(REG_FAULT_MAP, 0);
    id = send_packet(1, 2, 4 * XP_DEPTH);
    wait_packet(id, 1000, "after clearing the mark");
    if (packet_state[id] == STATE_WHOLE && packet_end_cycle[id] - packet_tx_cycle[id] != 4 * XP_DEPTH - 1) begin
      complain($sformatf("after clearing the mark, %0d words took %0d cycles", 4 * XP_DEPTH,
                         packet_end_cycle[id] - packet_tx_cycle[id] + 1));
    end
    stall[2] = 1'b1;
    id = send_packet(1, 2, 40);
    wait_cycles(80);
    stall[2] = 1'b0;
    wait_packet(id, 1000, "stalled fill after clearing the mark");
    drain(1000, "after clearing the mark");
    count_free[1][CNT_RESYNC] = 1'b1;
    check_counters("after the mid-packet mark");
    count_free[1][CNT_RESYNC] = 1'b0;

    // the discard is a level: route answers in flight when the mark lands
    apb_write_word(route_address(8'ha0), 32'h10 | 32'b1100);
    read_counter(0, CNT_DISCARD, discard_in);
    read_counter(2, CNT_DISCARD, discard_out);
    generate_addresses[0].delete();
    generate_addresses[0].push_back(8'ha0);
    generate_length_min[0] = 1;
    generate_length_max[0] = 3;
    generate_single_pct[0] = 50;
    generate_forced_output[0] = 2;
    generate_other[0] = 3;
    generate_mode[0] = MODE_OPTIONAL | MODE_CUT_ZERO;
    first = packet_source.size();
    generate_on[0] = 1'b1;
    wait_cycles(100);
    apb_write_word(REG_FAULT_MAP, 32'h1 << 2);
    wait_cycles(100);
    generate_on[0] = 1'b0;
    wait_lane_idle(0, 200);
    last = packet_source.size() - 1;
    generate_forced_output[0] = -2;
    generate_other[0] = -1;
    generate_mode[0] = 0;
    generate_single_pct[0] = 0;
    words_sent = 0;
    words_out = 0;
    latest_at_two = -1;
    earliest_at_three = packet_source.size();
    at_two = 0;
    at_three = 0;
    for (int n = first; n <= last; n++) begin
      words_sent += packet_length[n];
      if (packet_state[n] == STATE_WHOLE || packet_state[n] == STATE_CUT) begin
        words_out += packet_delivered[n];
        if (packet_seen_at[n] == 2) begin
          latest_at_two = n;
          at_two++;
        end else begin
          at_three++;
          if (packet_state[n] != STATE_WHOLE) begin
            complain($sformatf("packet %0d rerouted to output 3 was cut", n));
          end
          if (n < earliest_at_three) begin
            earliest_at_three = n;
          end
        end
      end else if (packet_state[n] == STATE_LEAVING) begin
        complain($sformatf("packet %0d still leaving after the mark", n));
      end
    end
    drop_optional();
    if (latest_at_two >= earliest_at_three) begin
      complain($sformatf("packet %0d left output 2 after packet %0d had been rerouted to output 3",
                         latest_at_two, earliest_at_three));
    end
    if (at_two == 0 || at_three == 0) begin
      complain($sformatf("the mark did not land inside the flow: %0d packets at output 2, %0d at output 3", at_two, at_three));
    end
    begin
      int in_after;
      int out_after;
      read_counter(0, CNT_DISCARD, in_after);
      read_counter(2, CNT_DISCARD, out_after);
      if (words_out + (in_after - discard_in) + (out_after - discard_out) != words_sent) begin
        complain($sformatf("mark in flight: %0d words sent, %0d out, %0d discarded at input 0, %0d at output 2",
                           words_sent, words_out, in_after - discard_in, out_after - discard_out));
      end
      expected_count[0][CNT_DISCARD] = in_after;
      expected_count[2][CNT_DISCARD] = out_after;
    end
    apb_write_word(REG_FAULT_MAP, 0);
    for (int n = 0; n < 6; n++) begin
      void'(send_packet(0, 8'ha0, 1 + n));
    end
    drain(1000, "after the mark in flight");
    count_free[0][CNT_RESYNC] = 1'b1;
    check_counters("after the mark in flight");
    count_free[0][CNT_RESYNC] = 1'b0;

    // a route change applies to every header looked up after its write completed
    apb_write_word(route_address(8'hb0), 32'h10 | 32'b0010);
    generate_addresses[2].delete();
    generate_addresses[2].push_back(8'hb0);
    generate_length_min[2] = 1;
    generate_length_max[2] = 4;
    generate_single_pct[2] = 50;
    generate_forced_output[2] = 1;
    generate_other[2] = 3;
    generate_mode[2] = MODE_OPTIONAL;
    first = packet_source.size();
    generate_on[2] = 1'b1;
    wait_cycles(80);
    apb_write_word(route_address(8'hb0), 32'h10 | 32'b1000);
    written = cycle;
    wait_cycles(80);
    generate_on[2] = 1'b0;
    wait_lane_idle(2, 100);
    last = packet_source.size() - 1;
    generate_forced_output[2] = -2;
    generate_other[2] = -1;
    generate_mode[2] = 0;
    generate_single_pct[2] = 0;
    latest_at_two = -1;
    earliest_at_three = packet_source.size();
    for (int n = first; n <= last; n++) begin
      if (packet_state[n] != STATE_WHOLE) begin
        complain($sformatf("route change: packet %0d from input 2 never left whole (state %0d)", n, packet_state[n]));
      end else if (packet_seen_at[n] == 1) begin
        latest_at_two = n;
        if (packet_rx_cycle[n] >= written) begin
          complain($sformatf("route change: packet %0d taken at cycle %0d, after the write completed at %0d, used the old entry",
                             n, packet_rx_cycle[n], written));
        end
      end else if (n < earliest_at_three) begin
        earliest_at_three = n;
      end
    end
    drop_optional();
    if (latest_at_two >= earliest_at_three) begin
      complain($sformatf("route change: packet %0d used the old entry after packet %0d used the new one",
                         latest_at_two, earliest_at_three));
    end
    check_counters("after a route change in a flow");

    // scrubber write-backs meeting scheduler reads
    apb_write_word(REG_SCRUB_INTERVAL, 1);
    read_counter(1, CNT_CORRECTED, corrected);
    generate_addresses[3].delete();
    generate_addresses[3].push_back(1);
    generate_length_min[3] = 2;
    generate_length_max[3] = 6;
    generate_gap_pct[3] = 40;
    ready_pct[1] = 50;
    generate_on[3] = 1'b1;
    injected = 0;
    for (int n = 0; n < 16; n++) begin
      inject(KIND_VOQ, 3, 1, 0, (n % 3 == 2) ? random_between(36, 42) : random_below(32), 0, 1'b0);
      wait_fired(1000, "scrubber meeting the scheduler");
      injected++;
      if (n % 4 == 3) begin
        ready_pct[1] = 0;
        wait_cycles(random_between(20, 120));
        ready_pct[1] = 50 + random_below(51);
      end else begin
        wait_cycles(random_below(40));
      end
    end
    generate_on[3] = 1'b0;
    ready_pct[1] = 100;
    drain(2000, "scrubber meeting the scheduler");
    wait_cycles(3 * 512);
    begin
      int corrected_after;
      read_counter(1, CNT_CORRECTED, corrected_after);
      apb_read_word(REG_SCRUB_CORRECTED, scrub_corrected);
      corrected = corrected_after - corrected;
      note($sformatf("%0d single errors in queued words: %0d corrected at the output, %0d by the scrubber",
                     injected, corrected, scrub_corrected - expected_scrub[0]));
      if (corrected > injected || scrub_corrected - expected_scrub[0] > injected
          || corrected + scrub_corrected - expected_scrub[0] < injected) begin
        complain($sformatf("%0d injected single errors, %0d corrected at the output and %0d by the scrubber",
                           injected, corrected, scrub_corrected - expected_scrub[0]));
      end
      expected_count[1][CNT_CORRECTED] = corrected_after;
      expected_scrub[0] = scrub_corrected;
    end
    apb_write_word(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_DEFAULT);
    check_counters("after the scrubber test");

    mark_while_dropping();
  endtask

  // Lane source pauses after word 9 of a 40-word packet, and the crosspoint is marked and cleared in the pause.
  // With rival set, the packet's header still waits behind a packet from rival when the mark lands.
  task automatic mark_in_pause(int source, int dest, int rival);
    int id;
    int ahead;
    int next;
    int discard_in;
    int discard_out;
    int in_after;
    int out_after;
    int wanted;
    longint start;
    longint cleared;
    string what;
    what = $sformatf("crosspoint %0d to %0d marked and cleared in a pause of its packet%s", source, dest,
                     rival < 0 ? "" : $sformatf(", behind input %0d", rival));
    read_counter(source, CNT_DISCARD, discard_in);
    read_counter(dest, CNT_DISCARD, discard_out);
    ahead = -1;
    if (rival >= 0) begin
      ahead = send_packet(rival, dest, 200);
      start = cycle;
      while (packet_delivered[ahead] == 0 && cycle - start < 200) begin
        @(posedge clk);
      end
    end

    // nothing of a packet that waits behind the other input's may leave, so it is not expected
    id = make_packet(source, dest, 40, 0);
    if (rival < 0) begin
      packet_mode[id] = MODE_CUT_ZERO;
      expect_packet(id);
    end
    queue_words(id, 0, 9);
    wait_lane_idle(source, 30);
    if (rival < 0 && packet_delivered[id] != 10) begin
      complain($sformatf("%s: %0d of words 0 to 9 left before the mark, expected all", what, packet_delivered[id]));
    end
    if (rival >= 0 && packet_state[ahead] != STATE_LEAVING) begin
      complain($sformatf("%s: output %0d was not sending the packet from input %0d when the mark was written", what, dest, rival));
    end
    apb_write_word(REG_FAULT_MAP, 32'h1 << (4 * source + dest));
    wait_cycles(40);
    cleared = cycle;
    apb_write_word(REG_FAULT_MAP, 0);
    wait_cycles(20);
    queue_words(id, 10, 39);
    next = send_packet(source, dest, 6);
    if (ahead >= 0) begin
      wait_packet(ahead, 1000, what);
    end
    wait_packet(next, 1000, what);
    drain(1000, what);

    if (rival < 0 && (packet_state[id] != STATE_CUT || packet_delivered[id] != 10 || packet_end_cycle[id] > cleared)) begin
      complain($sformatf("%s: %0d words out (state %0d, ended at cycle %0d), expected words 0 to 9 and a zero error end before cycle %0d",
                         what, packet_delivered[id], packet_state[id], packet_end_cycle[id], cleared));
    end
    read_counter(source, CNT_DISCARD, in_after);
    read_counter(dest, CNT_DISCARD, out_after);
    wanted = (rival < 0) ? 30 : 40;
    note($sformatf("%s: DISCARD +%0d at input %0d and +%0d at output %0d", what, in_after - discard_in, source,
                   out_after - discard_out, dest));
    if (in_after - discard_in + out_after - discard_out != wanted) begin
      complain($sformatf("%s: DISCARD +%0d at input %0d and +%0d at output %0d, expected %0d in all",
                         what, in_after - discard_in, source, out_after - discard_out, dest, wanted));
    end
    expected_count[source][CNT_DISCARD] = in_after;
    expected_count[dest][CNT_DISCARD] = out_after;
    report_round(dest);
    count_free[source][CNT_RESYNC] = 1'b1;
    check_counters(what);
    count_free[source][CNT_RESYNC] = 1'b0;
    forget_leftovers();
  endtask

  // a packet cut by the fault map is discarded through its last word after the mark is cleared
  task automatic test_mark_cleared();
    bring_up(1'b1);
    mark_in_pause(1, 2, -1);
    mark_in_pause(3, 0, -1);
    mark_in_pause(0, 3, 2);
    mark_in_pause(2, 1, 3);
  endtask

  // end marks upset in stored queue entries, through the backdoor in the queue macros. Behind a stalled output the
  // tx register, two skid entries and the crosspoint take words 0 to 14 of a packet, so words 15 on wait in the queue.
  localparam int MARK_LENGTH = 24;
  localparam int MARK_MIDDLE = 19;
  localparam int DROP_LENGTH = 30;
  localparam int DROP_MIDDLE = 22;
  // the three copies of a word's end flag: the codeword's end bit, upset through ERR_INJECT, and the two marks
  localparam int COPY_CODE = 0;
  localparam int COPY_MARK0 = 1;
  localparam int COPY_MARK1 = 2;

  // words written into each queue since the reset, and the count at each packet's first word
  int voq_count [4][4];
  int voq_first [int];

  function automatic void clear_voq_count();
    for (int s = 0; s < 4; s++) begin
      for (int d = 0; d < 4; d++) begin
        voq_count[s][d] = 0;
      end
    end
    voq_first.delete();
  endfunction

  function automatic void count_voq(int id);
    voq_first[id] = voq_count[packet_source[id]][packet_output[id]];
    voq_count[packet_source[id]][packet_output[id]] += packet_length[id];
  endfunction

  function automatic logic [44:0] stored_entry(logic [35:0] word);
    logic [CHECK_W-1:0] check;
    for (int r = 0; r < CHECK_W; r++) begin
      check[r] = ^(word & ROW_MASK[r*WORD_W +: WORD_W]);
    end
    return {{2{word[BIT_END]}}, check, word};
  endfunction

  function automatic string copy_name(int copy);
    case (copy)
      COPY_CODE: return "codeword end bit";
      COPY_MARK0: return "mark 43";
      default: return "mark 44";
    endcase
  endfunction

  // one end mark of a stored word inverted; macro b holds entry bits 44:32
  task automatic upset_mark(int id, int index, int copy, string what);
    upset_pair = packet_source[id];
    upset_address = VOQ_DEPTH * packet_output[id] + (voq_first[id] + index) % VOQ_DEPTH;
    upset_bit = END_MARK + copy - COPY_MARK0 - 32;
    upset_entry = stored_entry(word_store[packet_sent[id] + index]);
    upset_matched = 0;
    upset_flipped = 0;
    upset_serial++;
    wait_cycles(1);
    if (upset_matched != 1 || upset_flipped != 1) begin
      complain($sformatf("%s: word %0d of packet %0d matched in %0d data macros of pair %0d at entry %03h, and %0d marks were inverted",
                         what, index, id, upset_matched, upset_pair, upset_address, upset_flipped));
    end
  endtask

  // Queues packet id with one end flag upset on word middle and one on its last word. ERR_INJECT takes the next
  // word written, so the lane pauses ahead of a codeword upset. Marks are inverted once the words are stored.
  task automatic queue_with_upsets(int id, int middle, int middle_copy, int last_copy, string what);
    int source;
    int first;
    int at [2];
    int copy [2];
    source = packet_source[id];
    at[0] = middle;
    at[1] = packet_length[id] - 1;
    copy[0] = middle_copy;
    copy[1] = last_copy;
    first = 0;
    for (int n = 0; n < 2; n++) begin
      if (copy[n] == COPY_CODE) begin
        queue_words(id, first, at[n] - 1);
        wait_lane_idle(source, 12);
        inject(KIND_VOQ, source, packet_output[id], 0, BIT_END, 0, 1'b0);
        queue_words(id, at[n], at[n]);
        wait_fired(500, what);
        first = at[n] + 1;
      end
    end
    queue_words(id, first, packet_length[id] - 1);
    wait_lane_idle(source, 40);
    for (int n = 0; n < 2; n++) begin
      if (copy[n] != COPY_CODE) begin
        upset_mark(id, at[n], copy[n], what);
      end
    end
  endtask

  // A packet from source holds the stalled output, with one end flag upset on a middle word and one on its last
  // word, and a packet from rival waits for the output. The middle word must not release the output and the last
  // word must, so both packets leave whole.
  task automatic boundary_upsets(int source, int dest, int rival, int middle_copy, int last_copy);
    int id;
    int behind;
    string what;
    what = $sformatf("%s inverted on word %0d and %s on the last word of a packet from input %0d to output %0d",
                     copy_name(middle_copy), MARK_MIDDLE, copy_name(last_copy), source, dest);
    stall[dest] = 1'b1;
    id = make_packet(source, dest, MARK_LENGTH, 0);
    expect_packet(id);
    count_voq(id);
    queue_with_upsets(id, MARK_MIDDLE, middle_copy, last_copy, what);
    behind = send_packet(rival, dest, 5);
    count_voq(behind);
    wait_lane_idle(rival, 20);
    stall[dest] = 1'b0;
    wait_packet(id, 1000, what);
    wait_packet(behind, 1000, what);
    expected_count[dest][CNT_CORRECTED] += int'(middle_copy == COPY_CODE) + int'(last_copy == COPY_CODE);
    drain(1000, what);
  endtask

  // A spurious credit overflows the stalled crosspoint while words 15 on still wait in the queue, with one end flag
  // upset on a middle word and one on the last word. The drop must go on through the middle word and end at the
  // last, so that the next packet from source leaves whole.
  task automatic dropped_upsets(int source, int dest, int middle_copy, int last_copy);
    int id;
    int next;
    int overflow_before;
    int overflow;
    int discard_before;
    int discard;
    int corrected_before;
    int corrected;
    int code_upsets;
    bit dropped;
    string what;
    what = $sformatf("overflow with %s inverted on word %0d and %s on the last word of a packet from input %0d to output %0d",
                     copy_name(middle_copy), DROP_MIDDLE, copy_name(last_copy), source, dest);
    code_upsets = int'(middle_copy == COPY_CODE) + int'(last_copy == COPY_CODE);
    read_counter(dest, CNT_OVERFLOW, overflow_before);
    read_counter(dest, CNT_DISCARD, discard_before);
    read_counter(dest, CNT_CORRECTED, corrected_before);
    stall[dest] = 1'b1;
    id = make_packet(source, dest, DROP_LENGTH, 0);
    packet_mode[id] = MODE_CUT_KEEP;
    expect_packet(id);
    count_voq(id);
    queue_with_upsets(id, DROP_MIDDLE, middle_copy, last_copy, what);

    // a report can repair the credit before the scheduler uses it, so it is given again
    dropped = 1'b0;
    for (int attempt = 0; attempt < 4 && !dropped; attempt++) begin
      inject(KIND_EXTRA_CREDIT, source, dest, 0, 0, 0, 1'b0);
      wait_fired(500, what);
      wait_cycles(30);
      read_counter(dest, CNT_OVERFLOW, overflow);
      dropped = overflow != overflow_before;
    end
    if (!dropped) begin
      complain($sformatf("%s: four spurious credits never overflowed the crosspoint", what));
    end

    next = send_packet(source, dest, 3);
    count_voq(next);
    wait_lane_idle(source, 10);
    stall[dest] = 1'b0;
    wait_packet(id, 3000, what);
    wait_packet(next, 3000, what);
    drain(3000, what);
    settle_counter(dest, CNT_OVERFLOW, overflow);
    read_counter(dest, CNT_DISCARD, discard);
    read_counter(dest, CNT_CORRECTED, corrected);
    note($sformatf("%s: %0d words out, OVERFLOW +%0d, DISCARD +%0d, CORRECTED +%0d", what, packet_delivered[id],
                   overflow - overflow_before, discard - discard_before, corrected - corrected_before));
    if (dropped && (packet_state[id] != STATE_CUT || packet_delivered[id] > DROP_MIDDLE)) begin
      complain($sformatf("%s: %0d words of the packet left (state %0d), expected an error end before word %0d",
                         what, packet_delivered[id], packet_state[id], DROP_MIDDLE));
    end
    if (overflow - overflow_before != DROP_LENGTH - packet_delivered[id] || discard != discard_before) begin
      complain($sformatf("%s: %0d words of the packet not delivered, OVERFLOW +%0d and DISCARD +%0d, expected +%0d and +0",
                         what, DROP_LENGTH - packet_delivered[id], overflow - overflow_before, discard - discard_before,
                         DROP_LENGTH - packet_delivered[id]));
    end
    // a dropped word never reaches the output's corrector, so whether its correction is counted is left open
    if (corrected - corrected_before > code_upsets) begin
      complain($sformatf("%s: CORRECTED +%0d for %0d single errors", what, corrected - corrected_before, code_upsets));
    end
    expected_count[dest][CNT_OVERFLOW] = overflow;
    expected_count[dest][CNT_DISCARD] = discard;
    expected_count[dest][CNT_CORRECTED] = corrected;
    report_round(dest);
    count_free[source][CNT_RESYNC] = 1'b1;
    check_counters(what);
    count_free[source][CNT_RESYNC] = 1'b0;
    forget_leftovers();
  endtask

  // A single upset anywhere in a queue entry is outvoted at every packet boundary. Every crosspoint meets each flag
  // alone on a middle word and each pair of flags alone on a last word at its lock release, and one such case in a
  // drop after an overflow; crosspoints 3 to 0 and 3 to 3 meet all three in a drop.
  task automatic test_end_marks();
    int rounds;
    bring_up(1'b1);
    apb_write_word(REG_SCRUB_INTERVAL, 0);
    clear_voq_count();

    // lock release, every crosspoint with each flag cleared on its last word
    for (int dest = 0; dest < 4; dest++) begin
      for (int source = 0; source < 4; source++) begin
        for (int last = 0; last < 3; last++) begin
          boundary_upsets(source, dest, (source + 1 + last) % 4, (source + dest + last + 1) % 3, last);
        end
      end
      check_counters($sformatf("after end flag upsets at output %0d", dest));
    end

    // drop after an overflow, every crosspoint
    for (int dest = 0; dest < 4; dest++) begin
      for (int source = 0; source < 4; source++) begin
        rounds = (source == 3 && (dest == 0 || dest == 3)) ? 3 : 1;
        for (int last = 0; last < rounds; last++) begin
          dropped_upsets(source, dest, (source + dest + last + 1) % 3, (source + 2 * dest + last) % 3);
        end
      end
    end
  endtask

  // a whole sweep at an interval of 1, after the longest wait that the reset interval leaves
  task automatic wait_scrub_count(logic [11:0] address, string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    data = '0;
    while (data == 0 && cycle - start < SCRUB_SWEEP + SCRUB_INTERVAL_DEFAULT + 64) begin
      apb_read_word(address, data);
    end
    if (data != 1) begin
      complain($sformatf("%s: register %03h reads %0d after %0d cycles at SCRUB_INTERVAL 1, expected 1",
                         what, address, data, cycle - start));
    end else begin
      note($sformatf("%s: counted within %0d cycles of the fault firing", what, cycle - start));
    end
  endtask

  // registers
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    int id;
    int value;
    bring_up(1'b0);
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_STATUS, 32'h1, "STATUS after initialization");
    apb_expect(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_DEFAULT, "SCRUB_INTERVAL reset");
    apb_expect(REG_FAULT_MAP, 0, "FAULT_MAP reset");
    apb_expect(REG_ERR_INJECT, 0, "ERR_INJECT reset");
    for (int s = 0; s < 4; s++) begin
      apb_expect(peak_address(s), 0, "CREDIT_PEAK reset");
    end
    check_counters("counters after reset");
    for (int n = 0; n < ROUTE_ENTRIES; n++) begin
      apb_expect(route_address(n), 0, $sformatf("ROUTE[%0d] reset", n));
    end

    // read-write fields
    apb_write_word(REG_SCRUB_INTERVAL, 32'hffff_a5c3);
    apb_expect(REG_SCRUB_INTERVAL, 32'h0000_a5c3, "SCRUB_INTERVAL bits");
    apb_write_word(REG_SCRUB_INTERVAL, 32'h0000_5a3c);
    apb_expect(REG_SCRUB_INTERVAL, 32'h0000_5a3c, "SCRUB_INTERVAL bits");
    apb_write_word(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_DEFAULT);
    apb_write_word(REG_FAULT_MAP, 32'hffff_ffff);
    apb_expect(REG_FAULT_MAP, 32'h0000_ffff, "FAULT_MAP bits");
    apb_write_word(REG_FAULT_MAP, 32'h0000_a5a5);
    apb_expect(REG_FAULT_MAP, 32'h0000_a5a5, "FAULT_MAP bits");
    apb_write_word(REG_FAULT_MAP, 0);
    apb_write_word(REG_ERR_INJECT, 32'h7fff_ffff);
    apb_expect(REG_ERR_INJECT, 32'h7fc0_1fff, "ERR_INJECT fields");
    apb_expect(REG_STATUS, 32'h1, "STATUS with a disarmed fault");
    apb_write_word(REG_ERR_INJECT, 32'h2a80_0a95);
    apb_expect(REG_ERR_INJECT, 32'h2a80_0a95, "ERR_INJECT fields");
    apb_write_word(REG_ERR_INJECT, 0);

    // arm, read back, disarm: nothing may fire afterwards
    apb_write_word(REG_ERR_INJECT, inject_value(KIND_VOQ, 2, 3, 0, 4, 0, 1'b0));
    apb_expect(REG_ERR_INJECT, inject_value(KIND_VOQ, 2, 3, 0, 4, 0, 1'b0), "ERR_INJECT armed");
    apb_expect(REG_STATUS, 32'h3, "STATUS.INJECT_ARMED");
    apb_write_word(REG_ERR_INJECT, inject_value(KIND_VOQ, 2, 3, 0, 4, 0, 1'b0) & 32'h7fff_ffff);
    apb_expect(REG_STATUS, 32'h1, "STATUS after disarming");

    // every route entry
    for (int n = 0; n < ROUTE_ENTRIES; n++) begin
      pattern = 32'hffff_ffe0 | 32'((n * 7 + 3) % 32);
      apb_write_word(route_address(n), pattern);
    end
    for (int n = 0; n < ROUTE_ENTRIES; n++) begin
      apb_expect(route_address(n), 32'((n * 7 + 3) % 32), $sformatf("ROUTE[%0d]", n));
    end
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 24; n++) begin
        void'(send_packet(s, random_below(ROUTE_ENTRIES), random_between(1, 6)));
      end
    end
    drain(4000, "traffic through every kind of route entry");
    check_counters("after routing through the table");

    // unmapped addresses
    apb_write_word(REG_SCRUB_INTERVAL, 32'h0000_0123);
    apb_write_word(REG_FAULT_MAP, 32'h0000_0100);
    foreach (unmapped[n]) begin
      apb_expect_slverr(1'b0, unmapped[n], "unmapped address");
      apb_expect_slverr(1'b1, unmapped[n], "unmapped address");
    end
    apb_expect(REG_SCRUB_INTERVAL, 32'h0000_0123, "SCRUB_INTERVAL after unmapped writes");
    apb_expect(REG_FAULT_MAP, 32'h0000_0100, "FAULT_MAP after unmapped writes");
    apb_expect(route_address(0), 32'h3, "ROUTE[0] after unmapped writes");
    apb_write_word(REG_FAULT_MAP, 0);
    apb_write_word(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_DEFAULT);

    // counters clear on any write
    default_routes();
    apb_write_word(route_address(8'hee), 32'h0);
    for (int s = 0; s < 4; s++) begin
      void'(send_packet(s, 8'hee, 3));
      void'(send_packet(s, 8'hee, 1));
      void'(send_packet(s, (s + 1) % 4, 50));
    end
    drain(2000, "counter events");
    check_counters("route misses counted");
    for (int s = 0; s < 4; s++) begin
      apb_write_word(counter_address(s, CNT_ROUTE_MISS), random_word());
      expected_count[s][CNT_ROUTE_MISS] = 0;
      apb_read_word(peak_address(s), data);
      if (data == 0) begin
        complain($sformatf("CREDIT_PEAK of slice %0d is zero after traffic", s));
      end
      apb_write_word(peak_address(s), 32'h0);
      apb_expect(peak_address(s), 0, "CREDIT_PEAK after a write");
    end
    check_counters("after clearing by writes");

    // a clear while the counter counts every cycle
    generate_addresses[0].delete();
    generate_addresses[0].push_back(8'hee);
    generate_length_min[0] = 1;
    generate_length_max[0] = 1;
    generate_on[0] = 1'b1;
    wait_cycles(200);
    read_counter(0, CNT_ROUTE_MISS, value);
    apb_write_word(counter_address(0, CNT_ROUTE_MISS), 32'h5555_5555);
    read_counter(0, CNT_ROUTE_MISS, id);
    if (id >= value || id > 100) begin
      complain($sformatf("ROUTE_MISS read %0d after a clear during counting, %0d before it", id, value));
    end
    generate_on[0] = 1'b0;
    drain(1000, "counting route misses");
    count_free[0][CNT_ROUTE_MISS] = 1'b1;
    check_counters("after a clear during counting");
    count_free[0][CNT_ROUTE_MISS] = 1'b0;

    // scrubber counters; a full crosspoint keeps the corrupted word waiting in its queue
    apb_write_word(REG_SCRUB_INTERVAL, 1);
    stall[3] = 1'b1;
    void'(send_packet(2, 3, XP_DEPTH + 8));
    wait_lane_idle(2, 40);
    inject(KIND_VOQ, 2, 3, 0, 9, 0, 1'b0);
    id = send_packet(2, 3, 1);
    wait_fired(1000, "scrubber single error");
    wait_scrub_count(REG_SCRUB_CORRECTED, "SCRUB_CORRECTED after one single error in a waiting word");
    apb_write_word(counter_address(3, CNT_VOTE), 32'h0);
    expected_count[3][CNT_VOTE] = 0;
    apb_expect(REG_SCRUB_CORRECTED, 1, "SCRUB_CORRECTED after a write to another counter");
    stall[3] = 1'b0;
    wait_packet(id, 500, "word fixed by the scrubber");
    apb_write_word(REG_SCRUB_CORRECTED, 0);
    apb_expect(REG_SCRUB_CORRECTED, 0, "SCRUB_CORRECTED after a write");
    stall[3] = 1'b1;
    void'(send_packet(2, 3, XP_DEPTH + 8));
    wait_lane_idle(2, 40);
    inject(KIND_VOQ, 2, 3, 0, 37, 40, 1'b1);
    id = make_packet(2, 3, 1, 0);
    expect_error_end_at(id, 0, word_store[packet_sent[id]]);
    expect_packet(id);
    queue_words(id, 0, 0);
    wait_fired(1000, "scrubber double error");
    wait_scrub_count(REG_SCRUB_UNCORRECTABLE, "SCRUB_UNCORRECTABLE after one double error in a waiting word");
    apb_write_word(counter_address(3, CNT_VOTE), 32'h0);
    apb_expect(REG_SCRUB_UNCORRECTABLE, 1, "SCRUB_UNCORRECTABLE after a write to another counter");
    stall[3] = 1'b0;
    wait_packet(id, 500, "double error under the scrubber");
    expected_count[3][CNT_UNCORRECTABLE]++;
    apb_write_word(REG_SCRUB_INTERVAL, 0);
    wait_cycles(20);
    apb_write_word(REG_SCRUB_UNCORRECTABLE, 32'hffff_ffff);
    apb_expect(REG_SCRUB_UNCORRECTABLE, 0, "SCRUB_UNCORRECTABLE after a write");
    apb_expect(REG_SCRUB_CORRECTED, 0, "SCRUB_CORRECTED");
    check_counters("after the scrubber counters");
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        apb_write_word(counter_address(s, k), 32'h1);
        expected_count[s][k] = 0;
      end
    end
    check_counters("after clearing every counter");

    // 16-bit counters saturate: a double error on the header of a long packet from every input to output 0,
    // whose crosspoints then discard the rest of the four packets, up to four words a cycle into one counter
    apb_write_word(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_DEFAULT);
    count_free[0][CNT_DISCARD] = 1'b1;
    for (int s = 0; s < 4; s++) begin
      inject(KIND_CROSSPOINT, s, 0, 0, 36, 38, 1'b1);
      id = make_packet(s, 0, SATURATION_LENGTH, 0);
      expect_error_end_at(id, 0, word_store[packet_sent[id]]);
      expect_packet(id);
      queue_words(id, 0, SATURATION_LENGTH - 1);
      wait_fired(1000, "double error on the header of a long packet");
      expected_count[0][CNT_UNCORRECTABLE]++;
    end
    drain(SATURATION_LENGTH + 2000, "saturating a counter");
    apb_expect(counter_address(0, CNT_DISCARD), 32'h0000_ffff,
               $sformatf("DISCARD after %0d discarded words", 4 * (SATURATION_LENGTH - 1)));
    inject(KIND_CROSSPOINT, 1, 0, 0, 39, 41, 1'b1);
    id = make_packet(1, 0, 3, 0);
    expect_error_end_at(id, 0, word_store[packet_sent[id]]);
    expect_packet(id);
    queue_words(id, 0, 2);
    wait_fired(1000, "double error past saturation");
    expected_count[0][CNT_UNCORRECTABLE]++;
    drain(1000, "past saturation");
    apb_expect(counter_address(0, CNT_DISCARD), 32'h0000_ffff, "DISCARD held at saturation");
    apb_write_word(counter_address(0, CNT_DISCARD), 32'h0);
    count_free[0][CNT_DISCARD] = 1'b0;
    expected_count[0][CNT_DISCARD] = 0;
    check_counters("after clearing saturated counters");
  endtask

  // an apb access in the first pclk cycle after a reset ends
  task automatic first_access(string what, bit core_reset);
    logic [31:0] data;
    logic slverr;
    int waits;
    bit cut;
    apb_transfer(1'b0, REG_ID, '0, data, slverr, waits, cut);
    if (cut || slverr || data !== ID_VALUE) begin
      complain($sformatf("%s: first access after the reset gave %08h, slverr %b, cut %b", what, data, slverr, cut));
    end
    if (core_reset) begin
      apb_expect(REG_SCRUB_INTERVAL, SCRUB_INTERVAL_DEFAULT, {what, ": SCRUB_INTERVAL after a core reset"});
      apb_expect(REG_FAULT_MAP, 0, {what, ": FAULT_MAP after a core reset"});
      apb_expect(route_address(0), 0, {what, ": ROUTE[0] after a core reset"});
    end
  endtask

  function automatic void mixed_traffic(int ready);
    uniform_traffic(40);
    for (int s = 0; s < 4; s++) begin
      generate_gap_pct[s] = 10;
      ready_pct[s] = ready;
    end
    start_generators();
  endfunction

  task automatic test_resets();
    logic [31:0] data;
    logic slverr;
    int waits;
    int length;
    bit cut;
    longint words_before;
    logic [31:0] interval;
    int stale;
    longint opening [2];

    // power-on reset at its minimum length, both together
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    first_access("power-on reset", 1'b1);
    wait_init_done("power-on reset");
    default_routes();

    // rst_n alone in mid-traffic, apb during it
    apb_write_word(REG_SCRUB_INTERVAL, 100);
    apb_write_word(REG_FAULT_MAP, 32'h1 << 15);
    mixed_traffic(100);
    generate_addresses[3].delete();
    generate_addresses[3].push_back(0);
    wait_cycles(400);
    #(random_below(12000) / 1000.0);
    rst_n = 1'b0;
    wait_cycles(12);
    apb_transfer(1'b0, REG_ID, '0, data, slverr, waits, cut);
    if (cut || !slverr || waits > 1) begin
      complain($sformatf("read during core reset: slverr %b after %0d wait states, cut %b", slverr, waits, cut));
    end
    apb_transfer(1'b1, REG_SCRUB_INTERVAL, 77, data, slverr, waits, cut);
    if (cut || !slverr || waits > 1) begin
      complain($sformatf("write during core reset: slverr %b after %0d wait states, cut %b", slverr, waits, cut));
    end
    apb_transfer(1'b1, route_address(7), 32'h1f, data, slverr, waits, cut);
    if (cut || !slverr || waits > 1) begin
      complain($sformatf("route write during core reset: slverr %b after %0d wait states, cut %b", slverr, waits, cut));
    end
    #(random_below(40000) / 1000.0);
    rst_n = 1'b1;
    first_access("core reset in mid-traffic", 1'b1);
    apb_expect(route_address(7), 0, "ROUTE[7] written during core reset");
    wait_init_done("core reset in mid-traffic");
    default_routes();
    mixed_traffic(100);
    wait_cycles(400);
    drain(3000, "after a core reset");
    check_counters("after a core reset");

    // presetn alone in mid-traffic, cutting a transfer
    apb_write_word(REG_SCRUB_INTERVAL, 100);
    mixed_traffic(90);
    wait_cycles(300);
    fork
      apb_transfer(1'b1, route_address(9), 32'h12, data, slverr, waits, cut);
      begin
        @(posedge pclk);
        #(27.0 + random_below(20000) / 1000.0);
        presetn = 1'b0;
      end
    join
    words_before = tx_words[0] + tx_words[1] + tx_words[2] + tx_words[3];
    #3000.0;
    if (tx_words[0] + tx_words[1] + tx_words[2] + tx_words[3] - words_before < 150) begin
      complain($sformatf("only %0d words left the router while presetn alone was asserted",
                         tx_words[0] + tx_words[1] + tx_words[2] + tx_words[3] - words_before));
    end
    presetn = 1'b1;
    first_access("APB reset in mid-traffic", 1'b0);
    apb_expect(REG_SCRUB_INTERVAL, 100, "SCRUB_INTERVAL kept through an APB reset");
    apb_expect(route_address(1), 32'h12, "ROUTE[1] kept through an APB reset");
    apb_read_word(route_address(9), data);
    if (data != 0 && data != 32'h12) begin
      complain($sformatf("ROUTE[9] reads %08h after a write cut by an APB reset", data));
    end
    mirror_write(route_address(9), data);
    drain(3000, "after an APB reset");
    check_counters("after an APB reset");

    // a reset in each cycle of an apb transfer
    apb_transfer(1'b0, REG_ID, '0, data, slverr, waits, cut);
    length = waits + 2;
    note($sformatf("an APB transfer takes %0d pclk cycles with %0d wait states", length, waits));
    interval = 100;
    for (int k = 0; k <= length + 1; k++) begin
      fork
        apb_transfer(1'b1, REG_SCRUB_INTERVAL, 32'(300 + k), data, slverr, waits, cut);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #(3.0 + random_below(30000) / 1000.0);
          presetn = 1'b0;
          #(RESET_NS);
          presetn = 1'b1;
        end
      join
      apb_transfer(1'b0, REG_SCRUB_INTERVAL, '0, data, slverr, waits, cut);
      if (cut || slverr || (data != interval && data != 32'(300 + k))) begin
        complain($sformatf("APB reset in cycle %0d of a write: SCRUB_INTERVAL reads %08h, slverr %b", k, data, slverr));
      end
      apb_write_word(REG_SCRUB_INTERVAL, 32'(500 + k));
      apb_expect(REG_SCRUB_INTERVAL, 32'(500 + k), "write after an APB reset");
      interval = 32'(500 + k);
    end
    stale = 0;
    for (int k = 0; k <= (length * 40) / 12 + 3; k++) begin
      fork
        apb_transfer(1'b1, route_address(5), 32'h1f, data, slverr, waits, cut);
        begin
          @(posedge clk);
          repeat (k) @(posedge clk);
          #(1.0 + random_below(10000) / 1000.0);
          rst_n = 1'b0;
          #(RESET_NS);
          rst_n = 1'b1;
        end
      join
      if (cut) begin
        complain($sformatf("core reset in cycle %0d of a write cut the APB side", k));
      end
      apb_transfer(1'b0, route_address(5), '0, data, slverr, waits, cut);
      if (cut || slverr) begin
        complain($sformatf("core reset in cycle %0d of a write: the next read of ROUTE[5] ended with slverr %b, cut %b",
                           k, slverr, cut));
      end else if (data != 0) begin
        stale++;
        if (stale == 1) begin
          complain($sformatf("core reset in cycle %0d of a write: ROUTE[5] reads %08h after the reset, expected 0", k, data));
        end
      end
      apb_write_word(route_address(5), 32'h15);
      apb_expect(route_address(5), 32'h15, "write after a core reset");
    end
    if (stale > 1) begin
      note($sformatf("ROUTE[5] kept a value through %0d core resets", stale));
    end
    wait_init_done("after the transfer cuts");
    default_routes();

    // both resets at their minimum length, alone and together, from random states
    for (int n = 0; n < 6; n++) begin
      int which;
      which = n % 3;
      mixed_traffic(80);
      wait_cycles(random_between(100, 400));
      fork
        apb_transfer(1'b0, REG_STATUS, '0, data, slverr, waits, cut);
        begin
          #(random_below(200000) / 1000.0);
          if (which != 1) begin
            rst_n = 1'b0;
          end
          if (which != 0) begin
            presetn = 1'b0;
          end
          #(RESET_NS);
          rst_n = 1'b1;
          presetn = 1'b1;
        end
      join
      first_access($sformatf("minimum reset %0d", n), which != 1);
      if (which != 1) begin
        wait_init_done("minimum core reset");
        default_routes();
        mixed_traffic(80);
        wait_cycles(300);
      end
      drain(3000, "after a minimum reset");
      check_counters("after a minimum reset");
    end

    // scan_mode hands rst_n straight to the flops, so the lanes open two edges sooner than through the synchronizer
    for (int mode = 0; mode < 2; mode++) begin
      @(negedge clk);
      scan_mode = mode[0];
      rst_n = 1'b0;
      #(RESET_NS);
      @(negedge clk);
      #1.0;
      rst_n = 1'b1;
      wait_init_done(mode == 1 ? "core reset in scan mode" : "core reset before scan mode");
      opening[mode] = rx_ready_since - reset_release_cycle;
      scan_mode = 1'b0;
      default_routes();
      mixed_traffic(80);
      wait_cycles(300);
      drain(3000, "after a core reset in scan mode");
      check_counters("after a core reset in scan mode");
    end
    note($sformatf("rx_ready rises %0d cycles after a core reset, %0d in scan mode", opening[0], opening[1]));
    if (opening[0] - opening[1] != 2) begin
      complain($sformatf("rx_ready rises %0d cycles after a core reset and %0d in scan mode, expected two fewer", opening[0], opening[1]));
    end

    // each reset at its minimum length from an idle router with the top gated, then an access in the first
    // cycle after it: a read on pclk, and a one-word packet offered on every lane at the release of rst_n
    for (int which = 0; which < 3; which++) begin
      apb_write_word(REG_SCRUB_INTERVAL, 0);
      wait_quiet(QUIET_CYCLES);
      settle_gates(GATES_ALL);
      #(random_below(12000) / 1000.0);
      if (which != 1) begin
        rst_n = 1'b0;
      end
      if (which != 0) begin
        presetn = 1'b0;
      end
      #(RESET_NS);
      rst_n = 1'b1;
      presetn = 1'b1;
      if (which != 1) begin
        for (int s = 0; s < 4; s++) begin
          void'(send_packet(s, s, 1));
        end
      end
      first_access($sformatf("minimum reset %0d with the top gated", which), which != 1);
      if (which != 1) begin
        wait_init_done("minimum core reset with the top gated");
        drain(1000, "packets offered at the release of a core reset");
        default_routes();
      end
      for (int s = 0; s < 4; s++) begin
        void'(send_packet(s, (s + which + 1) % 4, 1));
      end
      drain(1000, "after a minimum reset with the top gated");
      check_counters("after a minimum reset with the top gated");
    end
  endtask

  // bounded arbiter preference
  function automatic void long_packets(int source, int dest);
    generate_addresses[source].delete();
    generate_addresses[source].push_back(dest);
    generate_length_min[source] = 64;
    generate_length_max[source] = 64;
  endfunction

  // packets from other inputs that left output 2 after the short packet could reach its crosspoint's head
  function automatic int passed_by(int id);
    int passed;
    passed = 0;
    for (int n = 0; n < packet_source.size(); n++) begin
      if (packet_source[n] != packet_source[id] && packet_seen_at[n] == 2
          && packet_tx_cycle[n] > packet_rx_cycle[id] + IDLE_LATENCY_LIMIT && packet_tx_cycle[n] < packet_tx_cycle[id]) begin
        passed++;
      end
    end
    return passed;
  endfunction

  // wait for tx of a stalled output to hold the header of a packet
  task automatic wait_header(int j, int id, string what);
    longint start;
    start = cycle;
    while (!(tx_valid[j] && tx_data[j] === word_store[packet_expected[id]]) && cycle - start < 200) begin
      @(posedge clk);
    end
    if (!(tx_valid[j] && tx_data[j] === word_store[packet_expected[id]])) begin
      complain($sformatf("%s: tx%0d never offered the header of packet %0d from input %0d", what, j, id, packet_source[id]));
    end
  endtask

  // output j locked on input a; output k then frees after a packet from c, with packets waiting from a and b.
  // Plain round robin after c takes a, but a holds another output, so b must go first.
  task automatic lock_aware_choice(int j, int k, int c, int a, int b);
    int held;
    int closing;
    int from_a;
    int from_b;
    string what;
    what = $sformatf("output %0d locked on input %0d, output %0d choosing", j, a, k);
    stall[j] = 1'b1;
    stall[k] = 1'b1;
    held = send_packet(a, j, 40);
    closing = send_packet(c, k, 6);
    wait_header(j, held, what);
    wait_header(k, closing, what);
    from_a = send_packet(a, k, 4);
    from_b = send_packet(b, k, 4);
    wait_lane_idle(a, 30);
    wait_lane_idle(b, 30);
    stall[k] = 1'b0;
    wait_packet(from_a, 300, what);
    wait_packet(from_b, 300, what);
    note($sformatf("%s: packet from input %0d out at tx%0d in cycle %0d, from input %0d in cycle %0d",
                   what, b, k, packet_tx_cycle[from_b], a, packet_tx_cycle[from_a]));
    if (packet_tx_cycle[from_b] < 0 || packet_tx_cycle[from_a] < packet_tx_cycle[from_b]) begin
      complain($sformatf("%s: the packet from input %0d, which holds output %0d, left before the one from input %0d, which holds none",
                         what, a, j, b));
    end
    stall[j] = 1'b0;
    wait_packet(held, 300, what);
    drain(1000, what);
  endtask

  task automatic test_starvation();
    int shorts [$];
    int id;
    int passed;
    int bound;
    int worst;
    bring_up(1'b1);
    worst = 0;

    // the lock of every output steers another output's choice
    for (int j = 0; j < 4; j++) begin
      lock_aware_choice(j, (j + 2) % 4, (j + 1) % 4, (j + 2) % 4, (j + 3) % 4);
    end
    check_counters("after the lock-aware choices");

    // input 3, and input 1 in phase 1, hold no other output and feed output 2 without a break.
    // No other crosspoint can reach the bound in phases 0 and 1, so eight passes is the limit there.
    for (int phase = 0; phase < 3; phase++) begin
      for (int trial = 0; trial < 3; trial++) begin
        for (int s = 1; s < 4; s++) begin
          long_packets(s, 2);
          generate_on[s] = (s == 3) || (phase == 1 && s == 1);
        end
        wait_cycles(300 + 23 * trial);
        shorts.delete();
        for (int s = 0; s < (phase == 2 ? 2 : 1); s++) begin
          shorts.push_back(send_packet(s, 2, 8));
          long_packets(s, 1 - s);
          generate_on[s] = 1'b1;
        end
        foreach (shorts[k]) begin
          wait_packet(shorts[k], 4000, "short packet behind long ones");
        end
        bound = (phase == 2) ? WAIT_BOUND : PASS_BOUND;
        foreach (shorts[k]) begin
          id = shorts[k];
          passed = passed_by(id);
          note($sformatf("starvation phase %0d trial %0d: short packet from input %0d taken at rx in cycle %0d, out at tx2 in cycle %0d; %0d packets from other inputs went first",
                         phase, trial, packet_source[id], packet_rx_cycle[id], packet_tx_cycle[id], passed));
          if (passed > bound) begin
            complain($sformatf("starvation phase %0d: the short packet from input %0d (taken at rx in cycle %0d, out at tx2 in cycle %0d) waited for %0d packets from other inputs, over the bound of %0d",
                               phase, packet_source[id], packet_rx_cycle[id], packet_tx_cycle[id], passed, bound));
          end
          if (passed > worst) begin
            worst = passed;
          end
        end
        drain(6000, "starvation case");
      end
    end
    $display("FIGURE starvation_wait_packets %0d", worst);
    check_counters("after the starvation cases");
  endtask

  task automatic wait_until(longint when);
    while (cycle < when) begin
      @(posedge clk);
    end
  endtask

  // every credit of one counter home: a stream shows the loop length, a stalled fill no overflow
  task automatic credits_home(int source, int dest, string what);
    int id;
    int overflow_before;
    int overflow_after;
    logic [31:0] peak;
    apb_write_word(peak_address(source), 32'h0);
    id = send_packet(source, dest, 5 * CREDIT_LOOP);
    wait_packet(id, 500, what);
    apb_read_word(peak_address(source), peak);
    if (peak != CREDIT_LOOP) begin
      complain($sformatf("%s: CREDIT_PEAK of slice %0d reads %0d after a stream to output %0d, expected the loop length %0d",
                         what, source, peak, dest, CREDIT_LOOP));
    end
    read_counter(dest, CNT_OVERFLOW, overflow_before);
    stall[dest] = 1'b1;
    id = send_packet(source, dest, XP_DEPTH + 8);
    wait_lane_idle(source, 60);
    read_counter(dest, CNT_OVERFLOW, overflow_after);
    if (overflow_after != overflow_before) begin
      complain($sformatf("%s: a stalled fill of output %0d from input %0d raised OVERFLOW from %0d to %0d",
                         what, dest, source, overflow_before, overflow_after));
    end
    stall[dest] = 1'b0;
    wait_packet(id, 500, what);
  endtask

  task automatic expect_resync(int slice, int wanted, string what);
    int value;
    read_counter(slice, CNT_RESYNC, value);
    if (value != wanted) begin
      complain($sformatf("%s: RESYNC of slice %0d reads %0d in cycle %0d, expected %0d", what, slice, value, cycle, wanted));
    end
    expected_count[slice][CNT_RESYNC] = value;
  endtask

  // counter upsets, and lost credits at a sleeping output
  task automatic test_sleep();
    int id;
    int further;
    int resync;
    int latency;
    int credit;
    int overflow_before;
    int overflow_after;
    logic [31:0] peak;
    bring_up(1'b1);

    // bit 4 of C[2] of input 0 inverted while every slice sleeps; credit_want must wake output 2
    credit = upset_credit(XP_DEPTH, XP_DEPTH, 4);
    if (credit > 0) begin
      complain($sformatf("bit 4 takes a full credit counter to %0d, which leaves credit_want untested", credit));
    end
    wait_quiet(QUIET_CYCLES);
    inject(KIND_COUNTER_UPSET, 0, 2, 0, 4, 0, 1'b0);
    wait_fired(200, "counter upset at a sleeping router");
    wait_cycles(QUIET_CYCLES);
    id = send_packet(0, 2, 4);
    wait_packet(id, 500, "packet after a counter upset");
    latency = int'(packet_tx_cycle[id] - packet_rx_cycle[id]);
    note($sformatf("credit counter upset from %0d to %0d at a sleeping router: first word out after %0d cycles",
                   XP_DEPTH, credit, latency));
    if (latency > REPORT_PERIOD + REPORT_PATH + IDLE_LATENCY_LIMIT) begin
      complain($sformatf("a packet behind a credit counter upset from %0d to %0d took %0d cycles from rx0 to tx2, over %0d",
                         XP_DEPTH, credit, latency, REPORT_PERIOD + REPORT_PATH + IDLE_LATENCY_LIMIT));
    end
    wait_cycles(2 * REPORT_PERIOD);
    expect_resync(0, 1, "counter upset at a sleeping router");
    credits_home(0, 2, "after a counter upset at a sleeping router");
    wait_quiet(QUIET_CYCLES);

    // C[2] of input 0 upset upwards with output 2 stalled and its crosspoint filled
    apb_write_word(peak_address(0), 32'h0);
    stall[2] = 1'b1;
    id = send_packet(0, 2, XP_DEPTH);
    wait_lane_idle(0, 40);
    apb_read_word(peak_address(0), peak);
    credit = XP_DEPTH - int'(peak[4:0]);
    if (credit % 2 == 1) begin
      void'(send_packet(0, 2, 1));
      wait_lane_idle(0, 40);
      credit--;
    end
    read_counter(2, CNT_OVERFLOW, overflow_before);
    read_counter(0, CNT_RESYNC, resync);
    inject(KIND_COUNTER_UPSET, 0, 2, 0, 0, 0, 1'b0);
    wait_fired(200, "counter upset upwards");
    wait_cycles(REPORT_PERIOD + REPORT_PATH + REPAIR_SLACK);
    expect_resync(0, resync + 1, $sformatf("counter upset upwards from %0d", credit));
    further = send_packet(0, 2, XP_DEPTH);
    wait_lane_idle(0, 60);
    read_counter(2, CNT_OVERFLOW, overflow_after);
    if (overflow_after != overflow_before) begin
      complain($sformatf("counter upset upwards from %0d with output 2 stalled: OVERFLOW went from %0d to %0d",
                         credit, overflow_before, overflow_after));
    end
    stall[2] = 1'b0;
    wait_packet(id, 500, "stalled fill before an upward upset");
    wait_packet(further, 500, "packet after an upward upset");
    wait_cycles(2 * REPORT_PERIOD);
    expect_resync(0, resync + 1, "counter upset upwards, after the stall");
    credits_home(0, 2, "after an upward counter upset");
    check_counters("after counter upsets");
    wait_quiet(QUIET_CYCLES);

    // four credits dropped towards a sleeping output
    for (int n = 0; n < 4; n++) begin
      inject(KIND_DROP_CREDIT, 2, 0, 0, 0, 0, 1'b0);
      id = send_packet(2, 0, 1);
      wait_fired(1000, "dropped credit towards a sleeping output");
      wait_packet(id, 500, "dropped credit towards a sleeping output");
      wait_quiet(300);
    end
    // four lost credits leave C above zero, so the idle latency holds
    id = send_packet(2, 0, 1);
    wait_packet(id, 500, "word after sleeping with lost credits");
    latency = int'(packet_tx_cycle[id] - packet_rx_cycle[id]);
    if (latency > IDLE_LATENCY_LIMIT) begin
      complain($sformatf("a word to an idle output with four lost credits took %0d cycles, over %0d", latency, IDLE_LATENCY_LIMIT));
    end
    id = send_packet(2, 0, 3 * XP_DEPTH);
    wait_packet(id, 1000, "burst after lost credits");
    stall[0] = 1'b1;
    id = send_packet(2, 0, 2 * XP_DEPTH);
    wait_cycles(100);
    stall[0] = 1'b0;
    wait_packet(id, 1000, "stalled burst after lost credits");
    drain(1000, "after lost credits");
    wait_quiet(QUIET_CYCLES);
    read_counter(2, CNT_RESYNC, resync);
    if (resync < 1 || resync > 4) begin
      complain($sformatf("four dropped credits gave RESYNC %0d", resync));
    end
    expected_count[2][CNT_RESYNC] = resync;
    credits_home(2, 0, "after four lost credits");
    check_counters("after lost credits");
  endtask

  // one pulse lost from XP[source][dest] while route misses on lane dest keep that slice's report timer running
  task automatic lost_pulse_at_rest(int source, int dest);
    int id;
    int resync;
    longint left_at;
    string what;
    what = $sformatf("pulse lost from an otherwise empty crosspoint %0d to %0d", source, dest);
    read_counter(source, CNT_RESYNC, resync);
    inject(KIND_DROP_CREDIT, source, dest, 0, 0, 0, 1'b0);
    id = send_packet(source, dest, 1);
    wait_packet(id, 300, what);
    left_at = cycle;
    wait_fired(100, what);
    wait_until(left_at + REPORT_PERIOD + REPORT_PATH + REPAIR_SLACK);
    expect_resync(source, resync + 1, what);
  endtask

  // credit protocol model cases; route misses on lane 2 keep slice 2, and so its report timer, running
  task automatic test_credits();
    int id;
    int further;
    int resync;
    int overflow_before;
    int overflow_after;
    longint released;
    logic [31:0] data;
    bring_up(1'b1);
    generate_addresses[2].delete();
    generate_addresses[2].push_back(8'hee);
    generate_length_min[2] = 8;
    generate_length_max[2] = 8;
    generate_on[2] = 1'b1;
    wait_cycles(100);

    // lost pulse, released in each cycle of the report period
    for (int phase = 0; phase < REPORT_PERIOD; phase++) begin
      stall[2] = 1'b1;
      id = send_packet(0, 2, XP_DEPTH);
      wait_lane_idle(0, 30);
      expect_resync(0, expected_count[0][CNT_RESYNC], "before a lost pulse");
      resync = expected_count[0][CNT_RESYNC];
      inject(KIND_DROP_CREDIT, 0, 2, 0, 0, 0, 1'b0);
      while (cycle % REPORT_PERIOD != phase) begin
        @(posedge clk);
      end
      stall[2] = 1'b0;
      released = cycle;
      wait_packet(id, 200, "lost pulse");
      wait_until(released + REPORT_PERIOD + REPORT_PATH + REPAIR_SLACK);
      expect_resync(0, resync + 1, $sformatf("pulse lost %0d cycles into the report period", phase));
      apb_read_word(REG_ERR_INJECT, data);
      if (data[31]) begin
        complain($sformatf("lost pulse in phase %0d: the fault never fired", phase));
      end
      credits_home(0, 2, $sformatf("pulse lost %0d cycles into the report period", phase));
    end

    // spurious pulse into a stalled output with an empty queue, armed across the report period
    for (int phase = 0; phase < REPORT_PERIOD; phase += 2) begin
      stall[2] = 1'b1;
      id = send_packet(0, 2, XP_DEPTH);
      wait_lane_idle(0, 30);
      expect_resync(0, expected_count[0][CNT_RESYNC], "before a spurious pulse");
      resync = expected_count[0][CNT_RESYNC];
      read_counter(2, CNT_OVERFLOW, overflow_before);
      while (cycle % REPORT_PERIOD != phase) begin
        @(posedge clk);
      end
      inject(KIND_EXTRA_CREDIT, 0, 2, 0, 0, 0, 1'b0);
      wait_fired(200, "spurious pulse into a stalled output");
      wait_cycles(REPORT_PERIOD + REPORT_PATH + REPAIR_SLACK);
      expect_resync(0, resync + 1, $sformatf("spurious pulse armed %0d cycles into the report period", phase));
      further = send_packet(0, 2, XP_DEPTH);
      wait_lane_idle(0, 40);
      read_counter(2, CNT_OVERFLOW, overflow_after);
      if (overflow_after != overflow_before) begin
        complain($sformatf("spurious pulse armed %0d cycles into the report period: OVERFLOW went from %0d to %0d with output 2 stalled",
                           phase, overflow_before, overflow_after));
      end
      expected_count[2][CNT_OVERFLOW] = overflow_after;
      stall[2] = 1'b0;
      wait_packet(id, 300, "stalled fill before a spurious pulse");
      wait_packet(further, 300, "packet after a spurious pulse");
    end

    // a pulse lost from every crosspoint, which then stays empty: only a report of the full count repairs it
    generate_on[2] = 1'b0;
    drain(2000, "credit cases");
    for (int dest = 0; dest < 4; dest++) begin
      generate_addresses[dest].delete();
      generate_addresses[dest].push_back(8'hee);
      generate_length_min[dest] = 8;
      generate_length_max[dest] = 8;
      generate_on[dest] = 1'b1;
      for (int source = 0; source < 4; source++) begin
        lost_pulse_at_rest(source, dest);
      end
      generate_on[dest] = 1'b0;
      drain(1000, "lost pulses at rest");
    end
    check_counters("after the credit cases");
  endtask

  // one attempt from a fresh reset. SCRUB_INTERVAL 0 holds the visit pointer at entry 0 of pair 0, and an
  // ingress write to pair 0 in every cycle holds it there after the interval is set to 1, so the scrubber
  // reads the corrupted entry a fixed number of cycles after the last word of the stream.
  task automatic collision_attempt(int release_after, int bit_a, output int outcome);
    int fill;
    int corrupted;
    int stream;
    int corrected;
    logic [31:0] scrubbed;
    longint written;
    longint last_word;
    string what;
    what = $sformatf("scrub collision, output 0 released %0d cycles after the stream", release_after);
    bring_up(1'b0);
    apb_write_word(REG_SCRUB_INTERVAL, 0);
    apb_write_word(route_address(0), 32'h10 | 32'b0001);
    apb_write_word(route_address(1), 32'h10 | 32'b0010);

    // fill, then the corrupted word at entry COLLISION_FILL of queue 0 of input 0
    stall[0] = 1'b1;
    fill = send_packet(0, 0, COLLISION_FILL);
    wait_lane_idle(0, 20);
    inject(KIND_VOQ, 0, 0, 0, bit_a, 0, 1'b0);
    corrupted = send_packet(0, 0, 4);
    wait_fired(200, what);

    // a gapless stream into queue 1 while the interval is set
    stream = send_packet(0, 1, COLLISION_STREAM);
    while (packet_rx_cycle[stream] < 0) begin
      @(posedge clk);
    end
    apb_write_word(REG_SCRUB_INTERVAL, 1);
    written = cycle;
    while (packet_rx_end_cycle[stream] < 0) begin
      @(posedge clk);
    end
    last_word = packet_rx_end_cycle[stream];
    if (last_word - packet_rx_cycle[stream] != COLLISION_STREAM - 1 || last_word <= written) begin
      complain($sformatf("%s: the stream of %0d words ran from cycle %0d to %0d, with SCRUB_INTERVAL written at %0d",
                         what, COLLISION_STREAM, packet_rx_cycle[stream], last_word, written));
    end

    // release, then the counters after the write-back and before the next visit
    wait_until(last_word + release_after);
    stall[0] = 1'b0;
    wait_packet(fill, 300, what);
    wait_packet(corrupted, 300, what);
    wait_packet(stream, 300, what);
    wait_until(last_word + 4 * COLLISION_FILL + 40);
    read_counter(0, CNT_CORRECTED, corrected);
    apb_read_word(REG_SCRUB_CORRECTED, scrubbed);
    if (corrected == 1 && scrubbed == 1) begin
      outcome = COLLISION_READ_FIRST;
    end else if (corrected == 1 && scrubbed == 0) begin
      outcome = COLLISION_DROPPED;
    end else if (corrected == 0 && scrubbed == 1) begin
      outcome = COLLISION_WRITTEN;
    end else begin
      outcome = -1;
      complain($sformatf("%s: CORRECTED of slice 0 reads %0d and SCRUB_CORRECTED %0d for one single error",
                         what, corrected, scrubbed));
    end
    expected_count[0][CNT_CORRECTED] = corrected;
    expected_scrub[0] = int'(scrubbed);

    // a dropped write-back leaves the error in the free entry, which the next visit writes back
    if (outcome == COLLISION_DROPPED) begin
      written = cycle;
      while (scrubbed == 0 && cycle - written < SCRUB_SWEEP + 64) begin
        apb_read_word(REG_SCRUB_CORRECTED, scrubbed);
      end
      if (scrubbed != 1) begin
        complain($sformatf("%s: SCRUB_CORRECTED reads %0d a sweep after the write-back was dropped, expected 1", what, scrubbed));
      end
      expected_scrub[0] = int'(scrubbed);
    end
    drain(500, what);
    check_counters(what);
  endtask

  // a scrubber write-back and a scheduler read of its entry in one cycle
  task automatic test_scrub_collision();
    int outcome [COLLISION_SPAN];
    int first_dropped;
    int last_dropped;
    string pattern;
    first_dropped = -1;
    last_dropped = -1;
    pattern = "";
    for (int k = 0; k < COLLISION_SPAN; k++) begin
      collision_attempt(COLLISION_FIRST + k, (5 * k) % 43, outcome[k]);
      pattern = {pattern, (outcome[k] < 0) ? "?" : $sformatf("%0d", outcome[k])};
      if (outcome[k] == COLLISION_DROPPED) begin
        if (first_dropped < 0) begin
          first_dropped = k;
        end
        last_dropped = k;
      end
      if (k > 0 && outcome[k] < outcome[k - 1]) begin
        complain($sformatf("scrub collision: the release %0d cycles after the stream gave outcome %0d after %0d",
                           COLLISION_FIRST + k, outcome[k], outcome[k - 1]));
      end
    end
    note($sformatf("scrub collision outcomes by release offset from %0d: %s (0 read first, 1 write-back dropped, 2 written back)",
                   COLLISION_FIRST, pattern));

    // the read moves one cycle per attempt, so the write-back cycle is the last dropped attempt
    if (outcome[0] != COLLISION_READ_FIRST || outcome[COLLISION_SPAN - 1] != COLLISION_WRITTEN) begin
      complain($sformatf("scrub collision: the sweep %s does not bracket the scrub read and the write-back", pattern));
    end else if (last_dropped - first_dropped + 1 < 3 || last_dropped - first_dropped + 1 > 4) begin
      complain($sformatf("scrub collision: %0d releases dropped the write-back, expected 3 or 4, from the scrub read to the write-back",
                         last_dropped - first_dropped + 1));
    end else begin
      note($sformatf("scrub collision: the read met the write-back with the release %0d cycles after the stream",
                     COLLISION_FIRST + last_dropped));
    end
  endtask

  // route table sweep
  function automatic logic [4:0] sweep_entry(int n);
    return SWEEP_BASE[n / 16] ^ {5{^n[7:0]}};
  endfunction

  // one-word packets to every address from every input, each input a quarter of the table ahead of the one before
  task automatic sweep_pass(string what);
    for (int n = 0; n < ROUTE_ENTRIES; n++) begin
      for (int s = 0; s < 4; s++) begin
        void'(send_packet(s, (n + 64 * s) % ROUTE_ENTRIES, 1));
      end
    end
    drain(4000, what);
  endtask

  task automatic test_route_sweep();
    logic [15:0] map;
    bring_up(1'b0);

    // every entry, with the ignored bits at random, then read back
    for (int n = 0; n < ROUTE_ENTRIES; n++) begin
      apb_write_word(route_address(n), (random_word() & 32'hffff_ffe0) | 32'(sweep_entry(n)));
    end
    for (int n = 0; n < ROUTE_ENTRIES; n++) begin
      apb_expect(route_address(n), 32'(sweep_entry(n)), $sformatf("ROUTE[%0d]", n));
    end

    // fault map clear
    sweep_pass("route sweep with a clear fault map");
    check_counters("after the route sweep with a clear fault map");

    // A lookup shows a mask bit only while no lower port of the group is healthy, so every input
    // takes each row of marks in turn, and each mask bit is the lowest healthy one in some pass.
    for (int pass = 0; pass < 4; pass++) begin
      map = '0;
      for (int s = 0; s < 4; s++) begin
        map[4*s +: 4] = SWEEP_ROWS[(s + pass) % 4];
      end
      apb_write_word(REG_FAULT_MAP, 32'(map));
      sweep_pass($sformatf("route sweep with FAULT_MAP %04h", map));
    end
    apb_write_word(REG_FAULT_MAP, 0);
    note($sformatf("route sweep: %0d, %0d, %0d and %0d route misses expected from inputs 0 to 3",
                   expected_count[0][CNT_ROUTE_MISS], expected_count[1][CNT_ROUTE_MISS],
                   expected_count[2][CNT_ROUTE_MISS], expected_count[3][CNT_ROUTE_MISS]));
    check_counters("after the route sweep");
  endtask

  // top gated: the gates named in the mask are marked closed for a few cycles
  task automatic expect_gates_closed(logic [5:0] mask, int count);
    gates_closed_wanted = mask;
    slices_closed_wanted = (mask == GATES_ALL) ? 4'hf : 4'h0;
    wait_cycles(count);
    gates_closed_wanted = '0;
    slices_closed_wanted = '0;
  endtask

  // quiet until the slices' 16 cycles and the top's four edges of hold have passed
  task automatic settle_gates(logic [5:0] mask);
    wait_cycles(GATE_SETTLE);
    expect_gates_closed(mask, 2);
  endtask

  // idle latency with the top's gates closed, with scrubbing stopped and then at the reset interval
  task automatic test_gated_latency();
    int id;
    int latency;
    int longest;
    bring_up(1'b1);
    longest = 0;
    for (int pass = 0; pass < 2; pass++) begin
      apb_write_word(REG_SCRUB_INTERVAL, pass == 0 ? 0 : SCRUB_INTERVAL_DEFAULT);
      for (int s = 0; s < 4; s++) begin
        for (int d = 0; d < 4; d++) begin
          wait_quiet(QUIET_CYCLES);
          if (pass == 0) begin
            settle_gates(GATES_ALL);
          end else begin
            wait_cycles(random_below(SCRUB_INTERVAL_DEFAULT));
          end
          id = send_packet(s, d, 1);
          wait_packet(id, 200, "idle latency with the top gated");
          latency = int'(packet_tx_cycle[id] - packet_rx_cycle[id]);
          if (packet_state[id] == STATE_WHOLE && latency != IDLE_LATENCY) begin
            complain($sformatf("idle latency from input %0d to output %0d with the top gated%s is %0d cycles, the specification gives %0d",
                               s, d, pass == 0 ? "" : " and scrubbing", latency, IDLE_LATENCY));
          end
          if (latency > longest) begin
            longest = latency;
          end
        end
      end
    end
    wait_quiet(QUIET_CYCLES);
    $display("FIGURE gated_idle_latency_cycles %0d", longest);
    check_counters("after the gated idle latency");
  endtask

  // every register kind, each access from an idle core with the top's gates closed
  task automatic test_apb_idle();
    logic [31:0] data;
    logic [31:0] armed;
    int id;
    int other;
    bring_up(1'b1);
    apb_write_word(REG_SCRUB_INTERVAL, 0);
    wait_quiet(QUIET_CYCLES);
    settle_gates(GATES_ALL);
    apb_expect(REG_ID, ID_VALUE, "ID with the top gated");
    settle_gates(GATES_ALL);
    apb_expect(REG_STATUS, 32'h1, "STATUS with the top gated");
    settle_gates(GATES_ALL);
    apb_expect_slverr(1'b0, 12'h014, "unmapped read with the top gated");
    settle_gates(GATES_ALL);
    apb_expect_slverr(1'b1, 12'h1bc, "unmapped write with the top gated");

    // read-write registers
    settle_gates(GATES_ALL);
    apb_write_word(REG_SCRUB_INTERVAL, 32'hffff_7531);
    settle_gates(GATES_ALL);
    apb_expect(REG_SCRUB_INTERVAL, 32'h0000_7531, "SCRUB_INTERVAL with the top gated");
    apb_write_word(REG_SCRUB_INTERVAL, 0);
    settle_gates(GATES_ALL);
    apb_expect(REG_SCRUB_INTERVAL, 0, "SCRUB_INTERVAL stopped with the top gated");

    // a route entry and the fault map, each written with the top gated and used by the next header
    settle_gates(GATES_ALL);
    apb_write_word(route_address(20), 32'hffff_ff00 | 32'h10 | 32'b1001);
    settle_gates(GATES_ALL);
    apb_expect(route_address(20), 32'h19, "ROUTE[20] with the top gated");
    settle_gates(GATES_ALL);
    apb_write_word(REG_FAULT_MAP, 32'hffff_0000 | 32'h0001);
    id = send_packet(0, 20, 3);
    other = send_packet(1, 20, 2);
    wait_packet(id, 200, "header after a fault map write with the top gated");
    wait_packet(other, 200, "header after a fault map write with the top gated");
    if (packet_seen_at[id] != 3 || packet_seen_at[other] != 0) begin
      complain($sformatf("ROUTE[20] 0x19 with crosspoint 0 to 0 marked: inputs 0 and 1 went to outputs %0d and %0d, expected 3 and 0",
                         packet_seen_at[id], packet_seen_at[other]));
    end
    wait_quiet(QUIET_CYCLES);
    settle_gates(GATES_ALL);
    apb_expect(REG_FAULT_MAP, 32'h0001, "FAULT_MAP with the top gated");
    settle_gates(GATES_ALL);
    apb_write_word(route_address(20), 32'h10 | 32'b0100);
    id = send_packet(0, 20, 1);
    wait_packet(id, 200, "header after a route write with the top gated");
    settle_gates(GATES_ALL);
    apb_write_word(REG_FAULT_MAP, 0);
    id = send_packet(0, 0, 1);
    wait_packet(id, 200, "header after the fault map is cleared with the top gated");
    wait_quiet(QUIET_CYCLES);

    // error injection; an armed fault may keep gates open, so the gates are judged only before and after it
    settle_gates(GATES_ALL);
    armed = inject_value(KIND_VOQ, 1, 2, 0, 7, 0, 1'b0);
    apb_write_word(REG_ERR_INJECT, armed);
    wait_cycles(GATE_SETTLE);
    apb_expect(REG_ERR_INJECT, armed, "ERR_INJECT armed with the top gated");
    wait_cycles(GATE_SETTLE);
    apb_expect(REG_STATUS, 32'h3, "STATUS.INJECT_ARMED with the top gated");
    wait_cycles(GATE_SETTLE);
    apb_write_word(REG_ERR_INJECT, armed & 32'h7fff_ffff);
    settle_gates(GATES_ALL);
    apb_expect(REG_STATUS, 32'h1, "STATUS after disarming with the top gated");
    settle_gates(GATES_ALL);
    apb_write_word(REG_ERR_INJECT, armed);
    wait_cycles(GATE_SETTLE);
    id = send_packet(1, 2, 2);
    wait_packet(id, 200, "word under an injection armed with the top gated");
    expected_count[2][CNT_CORRECTED]++;
    wait_quiet(QUIET_CYCLES);
    settle_gates(GATES_ALL);
    apb_read_word(REG_ERR_INJECT, data);
    if (data[31]) begin
      complain($sformatf("ERR_INJECT reads %08h after its fault fired with the top gated, ARM still set", data));
    end

    // a counter and its clear: the clear acts one cycle after the access, so an event after the transfer counts
    apb_write_word(route_address(8'hee), 0);
    for (int n = 0; n < 3; n++) begin
      void'(send_packet(3, 8'hee, 2));
    end
    wait_quiet(QUIET_CYCLES);
    settle_gates(GATES_ALL);
    apb_expect(counter_address(3, CNT_ROUTE_MISS), 3, "ROUTE_MISS with the top gated");
    settle_gates(GATES_ALL);
    apb_write_word(counter_address(3, CNT_ROUTE_MISS), 32'hdead_beef);
    apb_expect(counter_address(3, CNT_ROUTE_MISS), 0, "ROUTE_MISS read straight after its clear with the top gated");
    settle_gates(GATES_ALL);
    apb_write_word(counter_address(3, CNT_ROUTE_MISS), 0);
    void'(send_packet(3, 8'hee, 1));
    wait_quiet(QUIET_CYCLES);
    settle_gates(GATES_ALL);
    apb_expect(counter_address(3, CNT_ROUTE_MISS), 1, "ROUTE_MISS with a miss just after a clear with the top gated");
    expected_count[3][CNT_ROUTE_MISS] = 1;

    // CREDIT_PEAK and its clear, which the sleeping slice takes through its registered settings
    id = send_packet(2, 1, 5 * CREDIT_LOOP);
    wait_packet(id, 500, "stream before a peak clear");
    wait_quiet(QUIET_CYCLES);
    settle_gates(GATES_ALL);
    apb_expect(peak_address(2), CREDIT_LOOP, "CREDIT_PEAK after a stream, read with the top gated");
    settle_gates(GATES_ALL);
    apb_write_word(peak_address(2), 32'hffff_ffff);
    apb_expect(peak_address(2), 0, "CREDIT_PEAK read straight after its clear with the top gated");
    settle_gates(GATES_ALL);
    apb_expect(peak_address(2), 0, "CREDIT_PEAK after its clear with the top gated");
    settle_gates(GATES_ALL);
    apb_write_word(peak_address(2), 0);
    id = send_packet(2, 1, 1);
    wait_packet(id, 200, "word just after a peak clear with the top gated");
    wait_quiet(QUIET_CYCLES);
    settle_gates(GATES_ALL);
    apb_expect(peak_address(2), 1, "CREDIT_PEAK after one word sent just after its clear with the top gated");
    check_counters("after the accesses with the top gated");
  endtask

  // scrub sweeps of an idle router at a small interval. Entries are corrupted through ERR_INJECT: for each
  // input the first word of queue 0 and the 128th of queue 3, and one double error in queue 1 of input 0;
  // the words leave corrected and the stale entries stay corrupted until the scrubber visits them.
  task automatic corrupt_entry(int source, int dest, int fill, int bit_a, int bit_b, bit double_error);
    int id;
    logic [35:0] stored;
    if (fill > 0) begin
      void'(send_packet(source, dest, fill));
      wait_lane_idle(source, 20);
    end
    inject(KIND_VOQ, source, dest, 0, bit_a, bit_b, double_error);
    id = make_packet(source, dest, 1, 0);
    if (double_error) begin
      stored = word_store[packet_sent[id]];
      stored[bit_a] = ~stored[bit_a];
      expect_error_end_at(id, 0, stored);
      expected_count[dest][CNT_UNCORRECTABLE]++;
    end else begin
      expected_count[dest][CNT_CORRECTED]++;
    end
    expect_packet(id);
    queue_words(id, 0, 0);
    wait_fired(500, "scrub entry corrupted");
    wait_packet(id, 500, "corrupted word");
  endtask

  task automatic test_scrub_idle();
    int corrupted;
    longint start;
    longint first_read;
    logic [31:0] corrected;
    logic [31:0] doubles [2];
    bring_up(1'b1);

    // visits far enough apart for the gates to close between them, before any traffic
    apb_write_word(REG_SCRUB_INTERVAL, SCRUB_IDLE_INTERVAL);
    wait_cycles(2 * SCRUB_IDLE_INTERVAL);
    scrub_gate_watch = 1'b1;
    wait_cycles(SCRUB_GATE_VISITS * SCRUB_IDLE_INTERVAL);
    scrub_gate_watch = 1'b0;
    apb_write_word(REG_SCRUB_INTERVAL, 0);
    check_counters("after scrub visits at SCRUB_INTERVAL 16");

    // corrupted entries
    for (int s = 0; s < 4; s++) begin
      corrupt_entry(s, 0, 0, (7 * s + 3) % 43, 0, 1'b0);
      corrupt_entry(s, 3, 127, (11 * s + 36) % 43, 0, 1'b0);
    end
    corrupt_entry(0, 1, 0, 5, 38, 1'b1);
    corrupted = 8;
    drain(2000, "corrupting entries");
    wait_quiet(QUIET_CYCLES);
    check_counters("after corrupting entries");

    // the probe, where built in, corrupts every entry still holding the zero codeword
    backdoor_wanted = 1'b1;
    wait_cycles(2);
    backdoor_wanted = 1'b0;
    corrupted += backdoor_entries;
    settle_gates(GATES_ALL);

    // at an interval of 1 a sweep takes 2,048 cycles and 3 more for each write-back
    scrub_watch_limit = SCRUB_SWEEP + 3 * corrupted + 2;
    scrub_watch = 1'b1;
    apb_write_word(REG_SCRUB_INTERVAL, 1);
    start = cycle;
    scrub_watch_start = start;
    wait_until(start + scrub_watch_limit);
    apb_read_word(REG_SCRUB_CORRECTED, corrected);
    first_read = cycle;
    apb_read_word(REG_SCRUB_UNCORRECTABLE, doubles[0]);
    if (corrected != corrupted) begin
      complain($sformatf("SCRUB_CORRECTED reads %0d a sweep period (%0d cycles) after SCRUB_INTERVAL 1 was set, expected %0d",
                         corrected, scrub_watch_limit, corrupted));
    end
    if (doubles[0] < 1 || doubles[0] > 2) begin
      complain($sformatf("SCRUB_UNCORRECTABLE reads %0d a sweep period after SCRUB_INTERVAL 1 was set, expected 1 or 2", doubles[0]));
    end

    // one more sweep with nothing to write back: the double error once more, and no single error again
    wait_until(first_read + SCRUB_SWEEP);
    apb_read_word(REG_SCRUB_CORRECTED, corrected);
    apb_read_word(REG_SCRUB_UNCORRECTABLE, doubles[1]);
    scrub_watch = 1'b0;
    if (corrected != corrupted) begin
      complain($sformatf("SCRUB_CORRECTED reads %0d after a second sweep, expected %0d: a write-back did not hold", corrected, corrupted));
    end
    if (doubles[1] != doubles[0] + 1) begin
      complain($sformatf("SCRUB_UNCORRECTABLE went from %0d to %0d in one sweep period of %0d cycles, expected one more",
                         doubles[0], doubles[1], SCRUB_SWEEP));
    end
    $display("FIGURE scrub_idle_corrected %0d", corrected);

    apb_write_word(REG_SCRUB_INTERVAL, 0);
    expected_scrub[0] = int'(corrected);
    expected_scrub[1] = int'(doubles[1]);
    check_counters("after the idle sweeps");
    apb_write_word(REG_SCRUB_CORRECTED, 0);
    apb_write_word(REG_SCRUB_UNCORRECTABLE, 0);
    expected_scrub[0] = 0;
    expected_scrub[1] = 0;
    check_counters("after clearing the scrub counters");
  endtask

  // review case C3 with the top gated: a VOQ waits for a credit while the destination sleeps
  task automatic test_gated_credit();
    int id;
    int resync;
    int latency;
    int overflow_before;
    int overflow_after;
    longint filled;
    bring_up(1'b1);
    apb_write_word(REG_SCRUB_INTERVAL, 0);

    // C[d] of input s taken below zero at rest: credit_want must wake the sleeping output
    for (int n = 0; n < 4; n++) begin
      int source;
      int dest;
      source = n;
      dest = (n + 3) % 4;
      wait_quiet(QUIET_CYCLES);
      read_counter(source, CNT_RESYNC, resync);
      settle_gates(GATES_ALL);
      inject(KIND_COUNTER_UPSET, source, dest, 0, 4, 0, 1'b0);
      wait_fired(200, "counter upset with the top gated");
      settle_gates(GATES_ALL);
      id = send_packet(source, dest, 3);
      wait_packet(id, 500, "packet waiting for credit with the top gated");
      latency = int'(packet_tx_cycle[id] - packet_rx_cycle[id]);
      if (latency > REPORT_PERIOD + REPORT_PATH + IDLE_LATENCY_LIMIT) begin
        complain($sformatf("C3 with the top gated: a packet from input %0d to output %0d waited %0d cycles for its credit, over %0d",
                           source, dest, latency, REPORT_PERIOD + REPORT_PATH + IDLE_LATENCY_LIMIT));
      end
      wait_cycles(2 * REPORT_PERIOD);
      expect_resync(source, resync + 1, "C3 with the top gated");
      credits_home(source, dest, "after C3 with the top gated");
    end

    // a pulse lost at rest (ERR_INJECT kind 3); a stalled fill then waits on the lost credit until a report
    for (int n = 0; n < 4; n++) begin
      int source;
      int dest;
      source = (n + 1) % 4;
      dest = (n + 2) % 4;
      wait_quiet(QUIET_CYCLES);
      read_counter(source, CNT_RESYNC, resync);
      settle_gates(GATES_ALL);
      inject(KIND_DROP_CREDIT, source, dest, 0, 0, 0, 1'b0);
      wait_cycles(GATE_SETTLE);
      id = send_packet(source, dest, 1);
      wait_packet(id, 200, "word whose credit is lost");
      wait_fired(100, "credit lost at rest");
      wait_quiet(QUIET_CYCLES);
      settle_gates(GATES_ALL);
      read_counter(dest, CNT_OVERFLOW, overflow_before);
      stall[dest] = 1'b1;
      id = send_packet(source, dest, XP_DEPTH + 4);
      wait_lane_idle(source, 0);
      filled = cycle;
      wait_until(filled + REPORT_PERIOD + REPORT_PATH + REPAIR_SLACK);
      read_counter(source, CNT_RESYNC, latency);
      if (latency != resync + 1) begin
        complain($sformatf("credit lost at rest from crosspoint %0d to %0d: RESYNC of slice %0d reads %0d within %0d cycles of a stalled fill, expected %0d",
                           source, dest, source, latency, REPORT_PERIOD + REPORT_PATH + REPAIR_SLACK, resync + 1));
      end
      expected_count[source][CNT_RESYNC] = latency;
      read_counter(dest, CNT_OVERFLOW, overflow_after);
      if (overflow_after != overflow_before) begin
        complain($sformatf("credit lost at rest from crosspoint %0d to %0d: OVERFLOW went from %0d to %0d", source, dest,
                           overflow_before, overflow_after));
      end
      stall[dest] = 1'b0;
      wait_packet(id, 500, "stalled fill after a lost credit");
      credits_home(source, dest, "after a credit lost at rest");
    end
    wait_quiet(QUIET_CYCLES);
    check_counters("after C3 with the top gated");
  endtask

  // review case G1: once the holds have passed, the slices and the stations stay closed to the end of each
  // quiet period, and the registers and queue pairs open only for scrub visits
  task automatic quiet_gates(int id, int quiet);
    longint since;
    wait_lane_idle(packet_source[id], 0);
    if (packet_output[id] >= 0) begin
      wait_packet(id, 500, "sparse traffic");
    end
    wait_quiet(GATE_SETTLE);
    since = last_activity;
    gates_closed_wanted = 6'b01_0000;
    slices_closed_wanted = 4'hf;
    idle_watch = 1'b1;
    wait_until(since + quiet);
    idle_watch = 1'b0;
    gates_closed_wanted = '0;
    slices_closed_wanted = '0;
  endtask

  task automatic test_sparse_idle();
    int id;
    int source;
    int address;
    int routed;
    bring_up(1'b0);

    // the review's case, every packet a route miss with the table at reset
    foreach (SPARSE_REVIEW_LANE[n]) begin
      id = send_packet(SPARSE_REVIEW_LANE[n], random_below(ROUTE_ENTRIES), SPARSE_REVIEW_LENGTH[n]);
      quiet_gates(id, QUIET_CYCLES);
    end
    check_counters("after the review's sparse route misses");

    // sparse random traffic, routed and route misses mixed
    default_routes();
    routed = 0;
    for (int n = 0; n < SPARSE_PACKETS; n++) begin
      source = random_below(4);
      address = random_below(2) == 0 ? random_below(4) : 4 + random_below(ROUTE_ENTRIES - 4);
      id = send_packet(source, address, random_between(1, 4 * XP_DEPTH));
      routed += packet_output[id] >= 0;
      quiet_gates(id, SPARSE_QUIET);
    end
    note($sformatf("sparse traffic: %0d packets, %0d routed, each followed by %0d quiet cycles", SPARSE_PACKETS, routed,
                   SPARSE_QUIET));
    check_counters("after sparse traffic");
  endtask

  // review case G4: each kind armed on an idle router
  task automatic armed_at_rest(string what);
    wait_cycles(GATE_SETTLE);
    expect_gates_closed(GATES_ALL, QUIET_CYCLES);
    apb_expect(REG_STATUS, 32'h3, {what, " still armed on an idle router"});
  endtask

  task automatic settle_idle();
    wait_quiet(QUIET_CYCLES);
    settle_gates(GATES_ALL);
  endtask

  task automatic test_gated_inject();
    int id;
    int source;
    int dest;
    int resync;
    int parity;
    int credit;
    bring_up(1'b1);
    apb_write_word(REG_SCRUB_INTERVAL, 0);
    settle_idle();

    // kinds that wait for a word: VOQ, crosspoint and station copy
    inject(KIND_VOQ, 1, 2, 0, 7, 0, 1'b0);
    armed_at_rest("a VOQ fault");
    id = send_packet(1, 2, 3);
    wait_fired(200, "VOQ fault armed at rest");
    wait_packet(id, 200, "VOQ fault armed at rest");
    expected_count[2][CNT_CORRECTED]++;
    settle_idle();

    inject(KIND_CROSSPOINT, 2, 0, 0, 35, 0, 1'b0);
    armed_at_rest("a crosspoint fault");
    id = send_packet(2, 0, 3);
    wait_fired(200, "crosspoint fault armed at rest");
    wait_packet(id, 200, "crosspoint fault armed at rest");
    expected_count[0][CNT_CORRECTED]++;
    settle_idle();

    inject(KIND_STATION, 3, 1, 2, 0, 0, 1'b0);
    armed_at_rest("a station copy fault");
    id = send_packet(3, 1, 2);
    wait_fired(200, "station copy fault armed at rest");
    wait_packet(id, 200, "station copy fault armed at rest");
    expected_count[1][CNT_PARITY]++;
    settle_idle();

    // a pulse dropped at rest is repaired by the first report of its output's activity
    read_counter(0, CNT_RESYNC, resync);
    inject(KIND_DROP_CREDIT, 0, 3, 0, 0, 0, 1'b0);
    armed_at_rest("a credit drop");
    id = send_packet(0, 3, 1);
    wait_packet(id, 200, "credit drop armed at rest");
    wait_fired(200, "credit drop armed at rest");
    settle_idle();
    report_round(3);
    expect_resync(0, resync + 1, "credit dropped at rest, after a report period of activity at output 3");
    credits_home(0, 3, "after a credit dropped at rest");
    settle_idle();

    // kinds that fire at once
    inject(KIND_ARBITER, 0, 3, 1, 0, 0, 1'b0);
    wait_fired(100, "arbiter fault armed at rest");
    expected_count[3][CNT_VOTE]++;
    settle_idle();

    // a spurious pulse at a full count is capped, so the next report finds nothing to change
    read_counter(2, CNT_RESYNC, resync);
    inject(KIND_EXTRA_CREDIT, 2, 1, 0, 0, 0, 1'b0);
    wait_fired(100, "spurious pulse armed at rest");
    settle_idle();
    report_round(1);
    expect_resync(2, resync, "spurious pulse at a full count");
    credits_home(2, 1, "after a spurious pulse at a full count");
    settle_idle();

    // a counter upset at rest: an idle output sends no report, so only its next activity repairs the count
    credit = upset_credit(XP_DEPTH, XP_DEPTH, 3);
    if (credit <= 0) begin
      complain($sformatf("bit 3 takes a full credit counter to %0d, which would raise credit_want", credit));
    end
    for (int n = 0; n < 4; n++) begin
      dest = n;
      source = (n + 1) % 4;
      read_counter(source, CNT_RESYNC, resync);
      inject(KIND_COUNTER_UPSET, source, dest, 0, 3, 0, 1'b0);
      wait_fired(100, "counter upset armed at rest");
      settle_idle();
      expect_resync(source, resync, $sformatf("C[%0d] of input %0d upset to %0d at rest, before any activity at output %0d",
                                              dest, source, credit, dest));
      report_round(dest);
      expect_resync(source, resync + 1, $sformatf("C[%0d] of input %0d upset at rest, after a report period of activity",
                                                  dest, source));
      credits_home(source, dest, "after a counter upset at rest");
      settle_idle();
    end

    // a corrupted report wakes its output and the stations alone, until the output's timer sends it
    source = 1;
    dest = 3;
    read_counter(source, CNT_PARITY, parity);
    armed_closed_wanted = {~(4'b1 << dest), 2'b00, ~(4'b1 << dest)};
    inject(KIND_REPORT, source, dest, 0, 2, 0, 1'b0);
    wait_fired(REPORT_PERIOD + 100, "corrupted report armed at rest");
    armed_closed_wanted = '0;
    wait_cycles(REPAIR_SLACK);
    read_counter(source, CNT_PARITY, id);
    if (id != parity + 1) begin
      complain($sformatf("corrupted report armed at rest: PARITY of slice %0d went from %0d to %0d, expected one more",
                         source, parity, id));
    end
    expected_count[source][CNT_PARITY] = id;
    settle_idle();
    check_counters("after faults armed at rest");
  endtask

  // the first reset of the run, with rst_n low from the start: the slices' gated flops reset only through the
  // root gate, which is open in reset
  task automatic test_cold_start();
    int id;
    int latency;
    if (!cold_start) begin
      complain("cold_start must open its run");
    end
    cold_start = 1'b0;
    wait_init_done("cold start");
    default_routes();
    for (int s = 0; s < 4; s++) begin
      for (int d = 0; d < 4; d++) begin
        wait_quiet(QUIET_CYCLES);
        id = send_packet(s, d, 1);
        wait_packet(id, 200, "idle latency after a cold start");
        latency = int'(packet_tx_cycle[id] - packet_rx_cycle[id]);
        if (packet_state[id] == STATE_WHOLE && latency != IDLE_LATENCY) begin
          complain($sformatf("idle latency from input %0d to output %0d after a cold start is %0d cycles, the specification gives %0d",
                             s, d, latency, IDLE_LATENCY));
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      credits_home(s, (s + 2) % 4, "after a cold start");
    end
    wait_quiet(QUIET_CYCLES);
    check_counters("after a cold start");
  endtask

  // one process per test, so that each test compiles as a function of its own
  int test_running = -1;
  bit test_done = 1'b0;

  initial begin
    wait (test_running == 0);
    test_workload(1'b0);
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 1);
    test_workload(1'b1);
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 2);
    test_permutation();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 3);
    test_latency();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 4);
    test_errors();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 5);
    test_faults();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 6);
    test_registers();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 7);
    test_resets();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 8);
    test_starvation();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 9);
    test_sleep();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 10);
    test_credits();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 11);
    test_scrub_collision();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 12);
    test_route_sweep();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 13);
    test_gated_latency();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 14);
    test_apb_idle();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 15);
    test_scrub_idle();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 16);
    test_gated_credit();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 17);
    test_sparse_idle();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 18);
    test_gated_inject();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 19);
    test_cold_start();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 20);
    test_end_flags();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 21);
    test_mark_cleared();
    test_done = 1'b1;
  end

  initial begin
    wait (test_running == 22);
    test_end_marks();
    test_done = 1'b1;
  end

  // watchdog
  initial begin
    #8_000_000.0;
    complain("watchdog: the run hung or took too long");
    $display("BENCH FAIL: watchdog in test %s", test_name);
    $finish;
  end

  function automatic int test_number(string name);
    case (name)
      "workload": return 0;
      "backpressure": return 1;
      "permutation": return 2;
      "latency": return 3;
      "errors": return 4;
      "faults": return 5;
      "registers": return 6;
      "resets": return 7;
      "starvation": return 8;
      "sleep": return 9;
      "credits": return 10;
      "scrub_collision": return 11;
      "route_sweep": return 12;
      "gated_latency": return 13;
      "apb_idle": return 14;
      "scrub_idle": return 15;
      "gated_credit": return 16;
      "sparse_idle": return 17;
      "gated_inject": return 18;
      "cold_start": return 19;
      "end_flags": return 20;
      "mark_cleared": return 21;
      "end_marks": return 22;
      default: return -1;
    endcase
  endfunction

  initial begin
    int seed;
    string list;
    string names [$];
    int start;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    for (int n = 0; n < 8; n++) begin
      void'(random_word());
    end

    // power-up pulse, not judged. a simulator resets a flop only at a falling reset edge or a clock edge, and a
    // synchronizer that starts low gives no edge, so flops behind a closed clock gate keep their random start.
    // the release lets every synchronizer and the reset pipeline rise, so the test's own reset reaches them all.
    // a run that opens with cold_start judges the first reset instead, held from the start
    if (cold_start) begin
      // judged once the reset has reached every stage, which takes a few edges from a random start
      #(RESET_NS / 2.0);
      power_up_done = 1'b1;
      #(RESET_NS / 2.0);
      rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      #1;
      rst_n = 1'b0;
      presetn = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      presetn = 1'b1;
      #(RESET_NS);
      power_up_done = 1'b1;
    end

    // a run may name several tests, separated by commas, and each starts from its own bring-up
    list = test_name;
    start = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        names.push_back(list.substr(start, k - 1));
        start = k + 1;
      end
    end
    foreach (names[n]) begin
      test_name = names[n];
      generator_defaults();
      test_done = 1'b0;
      test_running = test_number(test_name);
      if (test_running < 0) begin
        complain({"unknown test ", test_name});
      end else begin
        wait (test_done);
      end
      if (outstanding() != 0 || !lanes_empty()) begin
        complain($sformatf("traffic left over at the end of test %s", test_name));
        list_outstanding();
      end
    end
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d mismatches in test %s", error_count, list);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
