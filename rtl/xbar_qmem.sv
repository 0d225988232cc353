module xbar_qmem
  import xbar_pkg::*;
(
  input  logic                  clk,

  input  logic                  voq_wr_en,
  input  logic [VOQ_ADDR_W-1:0] voq_wr_addr,
  input  logic [ENTRY_W-1:0]    voq_wr_data,
  input  logic                  voq_rd_en,
  input  logic [VOQ_ADDR_W-1:0] voq_rd_addr,
  output logic [ENTRY_W-1:0]    voq_rd_data,

  input  logic                  scrub_en,
  input  logic                  scrub_write,
  input  logic [VOQ_ADDR_W-1:0] scrub_addr,
  input  logic [ENTRY_W-1:0]    scrub_wr_data,
  output logic                  scrub_grant,
  output logic [CODE_W-1:0]     scrub_rd_data
);

  logic                  port0_select;
  logic                  port0_write;
  logic [VOQ_ADDR_W-1:0] port0_addr;
  logic [ENTRY_W-1:0]    port0_data;
  logic                  read_collision;
  logic [31:0]           b_din;
  logic [31:0]           a_dout0;
  logic [31:0]           b_dout0;
  logic [31:0]           a_dout1;
  logic [31:0]           b_dout1;

  // port 0 serves ingress first. a scrubber write to the entry that port 1
  // reads in the same cycle is held back, because the macro leaves that case
  // undefined.
  assign read_collision = scrub_write & voq_rd_en & (voq_rd_addr == scrub_addr);
  assign scrub_grant = scrub_en & ~voq_wr_en & ~read_collision;

  assign port0_select = voq_wr_en | scrub_grant;
  assign port0_write = voq_wr_en | scrub_write;
  assign port0_addr = voq_wr_en ? voq_wr_addr : scrub_addr;
  assign port0_data = voq_wr_en ? voq_wr_data : scrub_wr_data;
  assign b_din = {{(64 - ENTRY_W){1'b0}}, port0_data[ENTRY_W-1:32]};

  xbar_sram u_a (
    .clk(clk),
    .csb0(~port0_select),
    .web0(~port0_write),
    .wmask0(4'b1111),
    .addr0(port0_addr),
    .din0(port0_data[31:0]),
    .dout0(a_dout0),
    .csb1(~voq_rd_en),
    .addr1(voq_rd_addr),
    .dout1(a_dout1)
  );

  // macro b: bits 44:32 in its two low bytes
  xbar_sram u_b (
    .clk(clk),
    .csb0(~port0_select),
    .web0(~port0_write),
    .wmask0(4'b0011),
    .addr0(port0_addr),
    .din0(b_din),
    .dout0(b_dout0),
    .csb1(~voq_rd_en),
    .addr1(voq_rd_addr),
    .dout1(b_dout1)
  );

  assign voq_rd_data = {b_dout1[ENTRY_W-33:0], a_dout1};
  assign scrub_rd_data = {b_dout0[CODE_W-33:0], a_dout0};

endmodule
