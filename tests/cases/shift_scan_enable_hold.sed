# Test input of make stachecks-selftest: the top's shift constraints with the
# hold false path between the clocks taken back to every pclk pin, so that
# the scan enable's hold to the APB side's scan flops is no longer timed.
s/^set_false_path -hold -from \[get_clocks clk\] -to \$apb_data_pins$/set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]/
