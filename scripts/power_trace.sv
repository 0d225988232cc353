// The bench may not write files, so this second top module starts the
// trace that the power analysis reads.
module power_trace;
  string file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file)) begin
      $fatal(1, "power_trace: no +power_vcd file given");
    end
    $dumpfile(file);
    $dumpvars(0, xbar_tb.dut);
  end
endmodule
