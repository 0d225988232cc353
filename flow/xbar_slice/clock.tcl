# The constraints are read again once the tree stands, so that port delays
# count from the mean arrival at the registers, then setup and hold are
# repaired against the propagated clock.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
