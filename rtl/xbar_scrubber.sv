module xbar_scrubber
  import xbar_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [15:0]             scrub_interval,
  output logic                    init_done,

  // port 0 of the four pairs
  output logic [3:0]              scrub_en,
  output logic                    scrub_write,
  output logic [VOQ_ADDR_W-1:0]   scrub_addr,
  output logic [CODE_W-1:0]       scrub_wr_data,
  input  logic [3:0]              scrub_grant,
  input  logic [4*CODE_W-1:0]     scrub_rd_data,

  // ingress writes and scheduler reads of the four pairs
  input  logic [3:0]              voq_wr_en,
  input  logic [4*VOQ_ADDR_W-1:0] voq_wr_addr,
  input  logic [3:0]              voq_rd_en,
  input  logic [4*VOQ_ADDR_W-1:0] voq_rd_addr,

  output logic                    ev_corrected,
  output logic                    ev_uncorrectable
);

  typedef enum logic [2:0] {
    START,
    INIT,
    IDLE,
    READ,
    CAPTURE,
    DECODE,
    WRITE
  } state_t;

  state_t                  state;
  logic [1:0]              pair;
  logic [VOQ_ADDR_W-1:0]   entry;
  logic [15:0]             timer;
  logic                    due;
  logic                    timer_expired;
  logic                    start_visit;
  logic                    touched;
  logic                    touched_now;
  logic [3:0]              pair_select;
  logic [CODE_W-1:0]       read_code;
  logic [CODE_W-1:0]       read_data;
  logic [WORD_W-1:0]       fixed_word;
  logic [CODE_W-1:0]       fixed_code;
  logic                    found_single;
  logic                    found_double;
  logic                    last_entry;

  // port 0 requests
  assign pair_select = 4'b0001 << pair;
  assign scrub_en = (state == INIT) ? 4'b1111 : ((state == READ || state == WRITE) ? pair_select : 4'b0000);
  assign scrub_write = (state == INIT) | (state == WRITE);
  assign scrub_addr = entry;

  // ingress write or scheduler read of the visited entry
  always_comb begin
    touched_now = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (pair == 2'(p)) begin
        touched_now = (voq_wr_en[p] & (voq_wr_addr[VOQ_ADDR_W*p +: VOQ_ADDR_W] == entry)) | (voq_rd_en[p] & (voq_rd_addr[VOQ_ADDR_W*p +: VOQ_ADDR_W] == entry));
      end
    end
  end

  // half-cycle path from the macros, so only a select before the register
  always_comb begin
    read_data = '0;
    for (int p = 0; p < 4; p++) begin
      read_data = read_data | (scrub_rd_data[CODE_W*p +: CODE_W] & {CODE_W{pair_select[p]}});
    end
  end

  xbar_ecc_decode u_decode (
    .code(read_code),
    .word(fixed_word),
    .corrected(found_single),
    .uncorrectable(found_double)
  );

  xbar_ecc_encode u_encode (
    .word(fixed_word),
    .code(fixed_code)
  );

  // visit timer
  assign timer_expired = (timer >= scrub_interval - 16'd1);
  assign start_visit = (state == IDLE) & due & (scrub_interval != 16'd0);
  assign last_entry = (entry == VOQ_ADDR_W'(VOQ_DEPTH * 4 - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
      due <= 1'b0;
    end else if (!init_done || scrub_interval == 16'd0) begin
      timer <= '0;
      due <= 1'b0;
    end else if (timer_expired) begin
      timer <= '0;
      due <= 1'b1;
    end else begin
      timer <= timer + 16'd1;
      if (start_visit) begin
        due <= 1'b0;
      end
    end
  end

  // visit sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
      init_done <= 1'b0;
      pair <= '0;
      entry <= '0;
      touched <= 1'b0;
      read_code <= '0;
      scrub_wr_data <= '0;
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
    end else begin
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
      case (state)
        START: begin
          state <= INIT;
        end
        INIT: begin
          if (&scrub_grant) begin
            entry <= entry + 1'b1;
            if (last_entry) begin
              state <= IDLE;
              init_done <= 1'b1;
            end
          end
        end
        IDLE: begin
          if (start_visit) begin
            state <= READ;
          end
        end
        READ: begin
          touched <= touched_now;
          if (scrub_grant[pair]) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          touched <= touched | touched_now;
          read_code <= read_data;
          state <= DECODE;
        end
        DECODE: begin
          scrub_wr_data <= fixed_code;
          if (found_single && !touched && !touched_now) begin
            state <= WRITE;
          end else begin
            ev_uncorrectable <= found_double;
            {entry, pair} <= {entry, pair} + 1'b1;
            state <= IDLE;
          end
        end
        WRITE: begin
          if (touched_now || scrub_grant[pair]) begin
            ev_corrected <= ~touched_now;
            {entry, pair} <= {entry, pair} + 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
