`timescale 1ns / 1ps
`include "settings.svh"

module scan_flush_tb;

  logic clk = 1'b0;
  logic [`CHAINS-1:0] scan_in = '0;
  wire [`CHAINS-1:0] scan_out;
  logic [`CHAINS-1:0] pattern [`CYCLES];

  // shift clock, 50 ns
  always #25 clk = ~clk;

  `include "dut.svh"

  // a new bit after each falling edge, the chain outputs just before the next rising edge
  initial begin
    $readmemb(`PATTERN, pattern);
    for (int cycle = 0; cycle < `CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #24;
      $display("SHIFT %0d %b", cycle, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
