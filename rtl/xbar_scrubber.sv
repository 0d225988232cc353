module xbar_scrubber
  import xbar_pkg::*;
(
  input  logic                    clk_free,
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [15:0]             scrub_interval,
  output logic                    init_done,

  // port 0 of the four pairs
  output logic [3:0]              scrub_en,
  output logic                    scrub_write,
  output logic [VOQ_ADDR_W-1:0]   scrub_addr,
  output logic [ENTRY_W-1:0]      scrub_wr_data,
  input  logic [3:0]              scrub_grant,
  input  logic [4*CODE_W-1:0]     scrub_rd_data,

  // ingress writes and scheduler reads of the four pairs
  input  logic [3:0]              voq_wr_en,
  input  logic [4*VOQ_ADDR_W-1:0] voq_wr_addr,
  input  logic [3:0]              voq_rd_en,
  input  logic [4*VOQ_ADDR_W-1:0] voq_rd_addr,

  output logic                    ev_corrected,
  output logic                    ev_uncorrectable,

  // to the top's clock gates
  output logic                    busy,
  output logic                    visit_soon
);

  typedef enum logic [1:0] {
    START,
    INIT,
    SCRUB
  } phase_t;

  phase_t                  phase;
  logic [1:0]              pair;
  logic [VOQ_ADDR_W-1:0]   entry;
  logic [15:0]             timer;
  logic                    due;
  logic                    timer_expired;
  logic                    last_entry;

  logic                    read_request;
  logic                    read_grant;
  logic                    read_taken;
  logic                    capture_valid;
  logic [1:0]              capture_pair;
  logic [VOQ_ADDR_W-1:0]   capture_entry;
  logic                    capture_touched;
  logic                    check_valid;
  logic [1:0]              check_pair;
  logic [VOQ_ADDR_W-1:0]   check_entry;
  logic                    check_touched;
  logic                    write_pending;
  logic                    write_start;
  logic                    write_done;
  logic [1:0]              write_pair;
  logic [VOQ_ADDR_W-1:0]   write_entry;

  logic                    touched_read;
  logic                    touched_capture;
  logic                    touched_check;
  logic                    touched_write;
  logic [CODE_W-1:0]       read_code;
  logic [CODE_W-1:0]       read_data;
  logic [WORD_W-1:0]       fixed_word;
  logic [CODE_W-1:0]       fixed_code;
  logic                    found_single;
  logic                    found_double;

  // ingress write or scheduler read of one entry in this cycle
  function automatic logic entry_touched(
    input logic [1:0]              p,
    input logic [VOQ_ADDR_W-1:0]   a,
    input logic [3:0]              wr_en,
    input logic [4*VOQ_ADDR_W-1:0] wr_addr,
    input logic [3:0]              rd_en,
    input logic [4*VOQ_ADDR_W-1:0] rd_addr
  );
    logic write_hit;
    logic read_hit;
    write_hit = wr_en[p] & (wr_addr[VOQ_ADDR_W*p +: VOQ_ADDR_W] == a);
    read_hit = rd_en[p] & (rd_addr[VOQ_ADDR_W*p +: VOQ_ADDR_W] == a);
    return write_hit | read_hit;
  endfunction

  assign touched_read = entry_touched(pair, entry, voq_wr_en, voq_wr_addr, voq_rd_en, voq_rd_addr);
  assign touched_capture = entry_touched(capture_pair, capture_entry, voq_wr_en, voq_wr_addr, voq_rd_en, voq_rd_addr);
  assign touched_check = entry_touched(check_pair, check_entry, voq_wr_en, voq_wr_addr, voq_rd_en, voq_rd_addr);
  assign touched_write = entry_touched(write_pair, write_entry, voq_wr_en, voq_wr_addr, voq_rd_en, voq_rd_addr);

  // port 0 requests, a pending write-back ahead of the next read
  assign read_request = (phase == SCRUB) & due & ~write_pending;
  assign read_grant = read_request & scrub_grant[pair];
  assign write_done = write_pending & scrub_grant[write_pair];

  always_comb begin
    scrub_en = 4'b0000;
    if (phase == INIT) begin
      scrub_en = 4'b1111;
    end else if (write_pending) begin
      scrub_en[write_pair] = 1'b1;
    end else if (read_request) begin
      scrub_en[pair] = 1'b1;
    end
  end

  assign scrub_write = (phase == INIT) | write_pending;
  assign scrub_addr = write_pending ? write_entry : entry;

  // half-cycle path from the macros, so only a select before the register
  always_comb begin
    read_data = '0;
    for (int p = 0; p < 4; p++) begin
      read_data = read_data | (scrub_rd_data[CODE_W*p +: CODE_W] & {CODE_W{capture_pair == 2'(p)}});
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

  // a correctable entry claims the next free port 0 cycle. the two reads
  // behind it are dropped and the sweep resumes after it, so one write-back
  // is outstanding at a time and the visit order is kept.
  assign write_start = check_valid & found_single & ~check_touched & ~touched_check;
  assign read_taken = read_grant & ~write_start;

  // The visit timer runs on the free clock, and the rest behind the top's
  // register gate. visit_soon opens that gate two edges ahead of due.
  assign timer_expired = (timer >= scrub_interval - 16'd1);
  assign visit_soon = init_done & (scrub_interval != 16'd0) & ({1'b0, timer} + 17'd2 >= {1'b0, scrub_interval});
  assign last_entry = (entry == VOQ_ADDR_W'(VOQ_DEPTH * 4 - 1));

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (!init_done || scrub_interval == 16'd0 || timer_expired) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= 1'b0;
    end else if (!init_done || scrub_interval == 16'd0) begin
      due <= 1'b0;
    end else if (timer_expired) begin
      due <= 1'b1;
    end else if (read_taken) begin
      due <= 1'b0;
    end
  end

  assign busy = (phase != SCRUB) | due | capture_valid | check_valid | write_pending;

  // initialization, then the visit pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= START;
      init_done <= 1'b0;
      pair <= '0;
      entry <= '0;
    end else begin
      case (phase)
        START: begin
          phase <= INIT;
        end
        INIT: begin
          if (&scrub_grant) begin
            entry <= entry + 1'b1;
            if (last_entry) begin
              phase <= SCRUB;
              init_done <= 1'b1;
            end
          end
        end
        default: begin
          if (write_start) begin
            {entry, pair} <= {check_entry, check_pair} + 1'b1;
          end else if (read_grant) begin
            {entry, pair} <= {entry, pair} + 1'b1;
          end
        end
      endcase
    end
  end

  // read, capture and check stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_pair <= '0;
      capture_entry <= '0;
      capture_touched <= 1'b0;
      check_valid <= 1'b0;
      check_pair <= '0;
      check_entry <= '0;
      check_touched <= 1'b0;
      read_code <= '0;
    end else begin
      capture_valid <= read_taken;
      capture_pair <= pair;
      capture_entry <= entry;
      capture_touched <= touched_read;
      check_valid <= capture_valid & ~write_start;
      check_pair <= capture_pair;
      check_entry <= capture_entry;
      check_touched <= capture_touched | touched_capture;
      if (capture_valid) begin
        read_code <= read_data;
      end
    end
  end

  // write-back, dropped when its entry is written or read first. address
  // and data follow the check stage while none is pending, so the decoder
  // result drives only a few loads. the end marks are rebuilt from the
  // corrected word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_pair <= '0;
      write_entry <= '0;
      scrub_wr_data <= '0;
      ev_corrected <= 1'b0;
      ev_uncorrectable <= 1'b0;
    end else begin
      if (!write_pending) begin
        write_pair <= check_pair;
        write_entry <= check_entry;
        scrub_wr_data <= {{2{fixed_word[FLAG_END]}}, fixed_code};
      end
      if (write_start) begin
        write_pending <= 1'b1;
      end else if (touched_write || write_done) begin
        write_pending <= 1'b0;
      end
      ev_corrected <= write_done & ~touched_write;
      ev_uncorrectable <= check_valid & found_double;
    end
  end

endmodule
