# The constraints are read again once the tree stands, so that port delays
# count from the mean arrival at the registers. Then the repairs of
# repairs.tcl, buffers on long nets, and setup and hold repair against the
# propagated clock.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source flow/xbar_slice/repairs.tcl
move_trunk_registers
buffer_scan_ports
estimate_parasitics -placement
report_clock_skew

# Long nets to the spine pins and from the input ports missed the slew and
# capacitance limits at sign-off (commit 028d1d5: 173 pins, worst 2.73 ns
# at ss, and 27 pins over their capacitance), once extracted. Nets over
# 600 um get buffers here, with some margin on both limits.
repair_design -max_wire_length 600 -slew_margin 10 -cap_margin 10
repair_timing_helper
detailed_placement
check_placement -verbose
