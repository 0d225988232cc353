# The functional constraints with an uncertainty that no path can meet, in
# setup and in hold, which the flat timing check must refuse.
source constraints/xbar_top_func.sdc
set_clock_uncertainty -setup 11.0 [get_clocks clk]
set_clock_uncertainty -hold 3.0 [get_clocks clk]
