module xbar_err_counters (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        ev_corrected,
  input  logic [3:0]        ev_uncorrectable,
  input  logic [3:0]        ev_vote,
  input  logic [3:0]        ev_route_miss,
  input  logic [11:0]       ev_resync,
  input  logic [15:0]       ev_parity,
  input  logic [11:0]       ev_overflow,
  input  logic [31:0]       ev_discard,
  input  logic              ev_scrub_corrected,
  input  logic              ev_scrub_uncorrectable,
  input  logic [33:0]       clear,
  output logic [33:0][15:0] count,
  input  logic              test_enable
);

  logic [3:0]  corrected;
  logic [3:0]  uncorrectable;
  logic [3:0]  vote;
  logic [3:0]  route_miss;
  logic [11:0] resync;
  logic [15:0] parity;
  logic [11:0] overflow;
  logic [31:0] discard;
  logic        scrub_corrected;
  logic        scrub_uncorrectable;
  logic [7:0]  increment [34];

  // events register here first, because they come from slices across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= '0;
      uncorrectable <= '0;
      vote <= '0;
      route_miss <= '0;
      resync <= '0;
      parity <= '0;
      overflow <= '0;
      discard <= '0;
      scrub_corrected <= 1'b0;
      scrub_uncorrectable <= 1'b0;
    end else begin
      corrected <= ev_corrected;
      uncorrectable <= ev_uncorrectable;
      vote <= ev_vote;
      route_miss <= ev_route_miss;
      resync <= ev_resync;
      parity <= ev_parity;
      overflow <= ev_overflow;
      discard <= ev_discard;
      scrub_corrected <= ev_scrub_corrected;
      scrub_uncorrectable <= ev_scrub_uncorrectable;
    end
  end

  // counter c = 8*s + k for slice s, 32 and 33 for the scrubber
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      increment[8*s + 0] = 8'(corrected[s]);
      increment[8*s + 1] = 8'(uncorrectable[s]);
      increment[8*s + 2] = 8'(vote[s]);
      increment[8*s + 3] = 8'(resync[3*s +: 3]);
      increment[8*s + 4] = 8'(route_miss[s]);
      increment[8*s + 5] = 8'(parity[4*s +: 4]);
      increment[8*s + 6] = 8'(overflow[3*s +: 3]);
      increment[8*s + 7] = discard[8*s +: 8];
    end
    increment[32] = 8'(scrub_corrected);
    increment[33] = 8'(scrub_uncorrectable);
  end

  for (genvar c = 0; c < 34; c++) begin : g_counter
    logic [15:0] value;
    logic [16:0] sum;
    logic [15:0] saturated;
    logic        enable;
    logic        counter_clk;

    assign sum = {1'b0, value} + 17'(increment[c]);
    assign saturated = sum[16] ? 16'hffff : sum[15:0];
    // open in reset too, so that a reset that is already low when a
    // simulation starts still reaches the gated flops
    assign enable = clear[c] | (increment[c] != 8'd0) | ~rst_n;

    xbar_store_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gclk        (counter_clk)
    );

    // a clear loads the increment of its own cycle
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= clear[c] ? 16'(increment[c]) : saturated;
      end
    end

    assign count[c] = value;
  end

endmodule
