# The slice's constraints with a source latency beyond the insertion cap,
# which no flat arrival can match, so the latency check must refuse them.
source constraints/xbar_slice_func.sdc
set_clock_latency -source 9.0 [get_clocks clk]
