# Atyrau-XBAR port slice partition: the specification's limits
kind = "block"
kit = "sky130hd"

# planned size: twice the estimate of 14,000 cells
cells = 28000

[limits]
# 3% per rail in all, shared with the top's 2.0%
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

# core clock, 82.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.36]

# scan shift, 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]
