# Setup repair on the placed design, ahead of legalization. Hold waits for
# the clock tree, on whose skew it depends.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
