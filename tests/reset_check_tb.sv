`timescale 1ns / 1ps

module reset_check_tb;

  localparam real CLK_NS = 12.121;
  localparam real PCLK_NS = 40.0;

  // minimum reset lengths, Atyrau-XBAR interface, Resets
  localparam int RESET_PCLK = 8;
  localparam int RESET_CLK = 16;

  localparam int RUN_CLK = 800;
  localparam int SHOWN = 10;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // every other input starts unknown, except the test pins of functional mode
  logic [35:0] rx_data [4];
  logic [3:0] rx_valid = 'x;
  logic [3:0] tx_ready = 'x;
  logic [11:0] apb_addr = 'x;
  logic apb_sel = 1'bx;
  logic apb_enable = 1'bx;
  logic apb_write = 1'bx;
  logic [31:0] apb_wdata = 'x;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [18:0] scan_in = 'x;

  logic [3:0] rx_ready;
  logic [35:0] tx_data [4];
  logic [3:0] tx_valid;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic [18:0] scan_out;

  always #(CLK_NS / 2) clk = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;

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

  // samples at each falling edge of either clock, once the resets are asserted
  logic checking = 1'b0;
  int errors = 0;
  int errors_after = 0;
  int problems = 0;
  logic released = 1'b0;
  int samples = 0;
  int idle_data_unknown = 0;
  int idle_rdata_unknown = 0;
  realtime ready_at = -1;

  task automatic flag(string name, string value);
    errors++;
    errors_after += released;
    if (errors <= SHOWN) begin
      $display("ERROR %0.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  task automatic sample();
    samples++;
    for (int lane = 0; lane < 4; lane++) begin
      if ($isunknown(rx_ready[lane])) flag($sformatf("rx%0d_ready", lane), $sformatf("%b", rx_ready[lane]));
      if ($isunknown(tx_valid[lane])) flag($sformatf("tx%0d_valid", lane), $sformatf("%b", tx_valid[lane]));
      if (tx_valid[lane] === 1'b1 && $isunknown(tx_data[lane])) flag($sformatf("tx%0d_data with valid", lane), $sformatf("%b", tx_data[lane]));
      if (tx_valid[lane] !== 1'b1 && $isunknown(tx_data[lane])) idle_data_unknown++;
    end
    if ($isunknown(apb_ready)) flag("apb_ready", $sformatf("%b", apb_ready));
    if ($isunknown(apb_slverr)) flag("apb_slverr", $sformatf("%b", apb_slverr));
    if (apb_ready === 1'b1 && $isunknown(apb_rdata)) flag("apb_rdata with ready", $sformatf("%b", apb_rdata));
    if (apb_ready !== 1'b1 && $isunknown(apb_rdata)) idle_rdata_unknown++;
    for (int chain = 0; chain < 19; chain++) begin
      if ($isunknown(scan_out[chain])) flag($sformatf("scan_out[%0d]", chain), $sformatf("%b", scan_out[chain]));
    end
    if (ready_at < 0 && rx_ready === 4'hf) ready_at = $realtime;
  endtask

  always @(negedge clk) if (checking) sample();
  always @(negedge pclk) if (checking) sample();

  task automatic apb_read(logic [11:0] address);
    int wait_cycles;
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = address;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (apb_ready === 1'b0 && wait_cycles < 200);
    if (apb_ready !== 1'b1) begin
      $display("ERROR %0.3f ns: the read of 0x%03h did not end (apb_ready %b)", $realtime, address, apb_ready);
      problems++;
    end
    $display("read 0x%03h at %0.3f ns: rdata %h, slverr %b", address, $realtime, apb_rdata, apb_slverr);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'bx;
    apb_addr = 'x;
  endtask

  realtime asserted_at;
  realtime released_at;

  initial begin
    // unknown inputs reach the state before any reset
    #(3 * PCLK_NS + 3.0);

    $display("control outputs unknown before the resets: rx_ready %b, tx_valid %b, apb_ready %b, apb_slverr %b",
             rx_ready, tx_valid, apb_ready, apb_slverr);

    // both resets asserted together for their minimum length
    rst_n = 1'b0;
    presetn = 1'b0;
    asserted_at = $realtime;
    $display("resets asserted at %0.3f ns", asserted_at);
    #1;
    checking = 1'b1;
    fork
      #(RESET_PCLK * PCLK_NS - 1.0);
      repeat (RESET_CLK) @(posedge clk);
    join

    // release, with idle lanes and apb master and unknown data
    rst_n = 1'b1;
    presetn = 1'b1;
    rx_valid = '0;
    tx_ready = '1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    released_at = $realtime;
    released = 1'b1;
    $display("resets released at %0.3f ns, after %0.3f ns", released_at, released_at - asserted_at);

    // an access in the first pclk cycle after the release, and one after initialization
    apb_read(12'h000);
    repeat (RUN_CLK) @(posedge clk);
    apb_read(12'h004);
    repeat (4) @(posedge pclk);

    if (ready_at < 0) begin
      $display("ERROR: rxN_ready never rose, so the run did not reach the end of initialization");
      problems++;
    end else begin
      $display("rxN_ready high from %0.3f ns", ready_at);
    end
    $display("%0d samples, %0d unknown control output values, %0d of them after the release", samples, errors, errors_after);
    $display("txN_data unknown while txN_valid is low: %0d lane samples; apb_rdata unknown while apb_ready is low: %0d samples",
             idle_data_unknown, idle_rdata_unknown);
    if (errors == 0 && problems == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule
