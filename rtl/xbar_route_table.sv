module xbar_route_table
  import xbar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_en,
  input  logic [7:0]  index,
  input  logic [4:0]  wr_data,
  output logic [4:0]  rd_data,

  input  logic [3:0]  lookup_valid,
  input  logic [31:0] lookup_addr,
  input  logic [15:0] fault_map,
  output logic [3:0]  answer_valid,
  output logic [3:0]  answer_miss,
  output logic [7:0]  answer_port,

  input  logic        test_enable
);

  logic [4:0]   entry [256];
  logic [4:0]   found [4];
  logic [3:0]   found_valid;
  logic [3:0]   found_mask [4];
  logic [3:0]   healthy [4];
  logic [3:0]   next_miss;
  logic [1:0]   next_port [4];

  // storage, one clock gate per entry
  for (genvar e = 0; e < 256; e++) begin : g_entry
    logic       entry_clk;
    logic       valid;
    logic [3:0] mask;

    xbar_store_gate u_gate (
      .clk         (clk),
      .enable      (wr_en & (index == 8'(e))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        mask <= '0;
      end else begin
        valid <= wr_data[4];
        mask <= wr_data[3:0];
      end
    end

    assign entry[e] = {valid, mask};
  end

  // read ports, one select tree each
  xbar_table_read u_apb_read (
    .entry (entry),
    .addr  (index),
    .data  (rd_data)
  );

  for (genvar i = 0; i < 4; i++) begin : g_lookup
    xbar_table_read u_read (
      .entry (entry),
      .addr  (lookup_addr[8*i +: 8]),
      .data  (found[i])
    );
  end

  // lowest healthy port of the group
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      found_valid[i] = found[i][4];
      found_mask[i] = found[i][3:0];
      healthy[i] = found_mask[i] & ~fault_map[4*i +: 4];
      next_miss[i] = ~found_valid[i] | (healthy[i] == 4'b0000);
      next_port[i] = 2'd3;
      for (int j = 2; j >= 0; j--) begin
        if (healthy[i][j]) begin
          next_port[i] = 2'(j);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= '0;
      answer_miss <= '0;
      answer_port <= '0;
    end else begin
      answer_valid <= lookup_valid;
      for (int i = 0; i < 4; i++) begin
        if (lookup_valid[i]) begin
          answer_miss[i] <= next_miss[i];
          answer_port[2*i +: 2] <= next_port[i];
        end
      end
    end
  end

endmodule
