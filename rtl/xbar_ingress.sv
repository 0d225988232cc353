module xbar_ingress
  import xbar_pkg::*;
(
  input  logic                          clk_free,
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [WORD_W-1:0]             rx_data,
  input  logic                          rx_valid,
  output logic                          rx_ready,
  output logic                          rx_held,
  input  logic                          init_done,

  output logic                          route_req_valid,
  output logic [7:0]                    route_req_addr,
  input  logic                          route_ans_valid,
  input  logic                          route_ans_miss,
  input  logic [1:0]                    route_ans_port,

  input  logic [3:0][VOQ_PTR_W-1:0]     voq_wr_ptr,
  input  logic [3:0]                    voq_full,
  output logic [3:0]                    voq_push,

  output logic                          voq_wr_en,
  output logic [VOQ_ADDR_W-1:0]         voq_wr_addr,
  output logic [ENTRY_W-1:0]            voq_wr_data,

  input  logic [3:0]                    fault_row,

  input  logic                          inject_arm,
  input  logic [1:0]                    inject_peer,
  input  logic [5:0]                    inject_bit_a,
  input  logic [5:0]                    inject_bit_b,
  input  logic                          inject_double,
  output logic                          inject_fired,

  output logic                          ev_route_miss,
  output logic                          ev_discard,
  output logic                          busy
);

  // request stage and delay line, whose last stage meets the answer
  localparam int LAST = ROUTE_LATENCY;
  localparam int IN_FLIGHT = ROUTE_LATENCY + 2;

  // room for every word in flight, the word taken at this edge and the
  // next one, since rx_ready is a register
  localparam int FIFO_DEPTH = 2 ** $clog2(IN_FLIGHT + 2);
  localparam int FIFO_PTR_W = $clog2(FIFO_DEPTH);
  localparam int FIFO_COUNT_W = FIFO_PTR_W + 1;

  typedef struct packed {
    logic              header;
    logic              miss;
    logic [1:0]        port;
    logic [WORD_W-1:0] word;
  } entry_t;

  logic              rx_valid_q;
  logic [WORD_W-1:0] rx_word;
  logic              in_packet;

  logic [LAST:0]             line_valid;
  logic [LAST:0]             line_header;
  logic [LAST:0][WORD_W-1:0] line_word;

  logic       packet_miss;
  logic [1:0] packet_port;
  logic       tail_header;
  entry_t     tail;

  entry_t [FIFO_DEPTH-1:0] fifo;
  logic [FIFO_PTR_W-1:0]   fifo_wr;
  logic [FIFO_PTR_W-1:0]   fifo_rd;
  logic [FIFO_COUNT_W-1:0] fifo_count;
  logic                    fifo_empty;
  logic                    fifo_push;
  logic                    fifo_pop;

  logic              head_valid;
  entry_t            head;
  logic              open_packet;
  logic [1:0]        open_port;
  logic              discarding;
  logic              fault_drop;
  logic              head_take;
  logic              head_write;
  logic [CODE_W-1:0] head_code;
  logic [CODE_W-1:0] flip;
  logic              inject_hit;

  logic [FIFO_COUNT_W+1:0] occupancy;
  logic                    room;

  // rx register, free-running branch
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid & rx_ready;
      rx_ready <= init_done & room;
    end
  end

  always_ff @(posedge clk_free) begin
    if (rx_valid & rx_ready) begin
      rx_word <= rx_data;
    end
  end

  assign rx_held = rx_valid_q;

  // words that may still reach the fifo if rx_ready stays high
  always_comb begin
    occupancy = (FIFO_COUNT_W+2)'(fifo_count) + (FIFO_COUNT_W+2)'(rx_valid_q)
              + (FIFO_COUNT_W+2)'(rx_ready) + (FIFO_COUNT_W+2)'(1);
    for (int k = 0; k <= LAST; k++) begin
      occupancy = occupancy + (FIFO_COUNT_W+2)'(line_valid[k]);
    end
  end

  assign room = occupancy <= (FIFO_COUNT_W+2)'(FIFO_DEPTH);

  // header detect and route request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      route_req_valid <= 1'b0;
      route_req_addr <= '0;
    end else begin
      if (rx_valid_q) begin
        in_packet <= ~rx_word[FLAG_END];
      end
      route_req_valid <= rx_valid_q & ~in_packet;
      if (rx_valid_q & ~in_packet) begin
        route_req_addr <= rx_word[7:0];
      end
    end
  end

  // delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_header <= '0;
    end else begin
      line_valid <= {line_valid[LAST-1:0], rx_valid_q};
      line_header <= {line_header[LAST-1:0], ~in_packet};
    end
  end

  always_ff @(posedge clk) begin
    line_word <= {line_word[LAST-1:0], rx_word};
  end

  // answer meets its header
  assign tail_header = line_valid[LAST] & line_header[LAST];
  assign tail.header = line_header[LAST];
  assign tail.miss = tail_header ? (~route_ans_valid | route_ans_miss) : packet_miss;
  assign tail.port = tail_header ? route_ans_port : packet_port;
  assign tail.word = line_word[LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_miss <= 1'b0;
      packet_port <= '0;
    end else if (tail_header) begin
      packet_miss <= tail.miss;
      packet_port <= tail.port;
    end
  end

  // lookup fifo, bypassed while empty
  assign fifo_empty = fifo_count == '0;
  assign head_valid = fifo_empty ? line_valid[LAST] : 1'b1;
  assign head = fifo_empty ? tail : fifo[fifo_rd];
  assign fifo_pop = ~fifo_empty & head_take;
  assign fifo_push = line_valid[LAST] & ~(fifo_empty & head_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_wr <= fifo_wr + 1'b1;
      end
      if (fifo_pop) begin
        fifo_rd <= fifo_rd + 1'b1;
      end
      fifo_count <= fifo_count + FIFO_COUNT_W'(fifo_push) - FIFO_COUNT_W'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_wr] <= tail;
    end
  end

  // enqueue decision
  assign fault_drop = discarding | fault_row[head.port];
  assign head_take = head_valid & (head.miss | fault_drop | ~voq_full[head.port]);
  assign head_write = head_valid & ~head.miss & ~fault_drop & ~voq_full[head.port];

  always_comb begin
    voq_push = '0;
    voq_push[head.port] = head_write;
  end

  // A packet whose port is marked while it is open is dropped through its
  // end, also when its lane pauses through the whole mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_packet <= 1'b0;
      open_port <= '0;
      discarding <= 1'b0;
    end else if (head_take & ~head.miss) begin
      open_packet <= ~head.word[FLAG_END];
      open_port <= head.port;
      discarding <= fault_drop & ~head.word[FLAG_END];
    end else if (open_packet & fault_row[open_port]) begin
      discarding <= 1'b1;
    end
  end

  xbar_ecc_encode u_encode (
    .word (head.word),
    .code (head_code)
  );

  // error injection, kind 0
  assign inject_hit = inject_arm & head_write & (head.port == inject_peer);

  always_comb begin
    flip = '0;
    if (inject_hit) begin
      flip = CODE_W'(1) << inject_bit_a;
      if (inject_double) begin
        flip = flip | (CODE_W'(1) << inject_bit_b);
      end
    end
  end

  // voq write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voq_wr_en <= 1'b0;
      voq_wr_addr <= '0;
      voq_wr_data <= '0;
      inject_fired <= 1'b0;
      ev_route_miss <= 1'b0;
      ev_discard <= 1'b0;
    end else begin
      voq_wr_en <= head_write;
      if (head_write) begin
        voq_wr_addr <= {head.port, voq_wr_ptr[head.port]};
        voq_wr_data <= {{2{head.word[FLAG_END]}}, head_code ^ flip};
      end
      inject_fired <= inject_hit;
      ev_route_miss <= head_take & head.header & head.miss;
      ev_discard <= head_take & ~head.miss & fault_drop;
    end
  end

  assign busy = (|line_valid) | ~fifo_empty | voq_wr_en;

endmodule
