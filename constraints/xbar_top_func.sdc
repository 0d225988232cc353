source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 12.121 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb clock, asynchronous to clk
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.36 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Functional mode holds the test pins low. The flow sets SCAN_PINS_FREE and
# times the shift enable as an input instead, so that shift paths get hold
# repair too. It leaves the test mode pin free as well, so that the flow's
# repairs buffer its net, which crosses the die to the four slices: held
# constant there, the net was left alone and its slew reached 10.42 ns at ss
# (sign-off of the route of commit 872fb34's flow). Its paths are not timed
# in the flow (below).
if {![info exists ::env(SCAN_PINS_FREE)]} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation, and 10% on the queue macros, whose Liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set queue_macro [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $queue_macro
set_timing_derate -late -cell_delay 1.10 $queue_macro

# drive and load at every port
# A timing view of the top counts from its clock pins, so it is written with
# no driver on the clock ports, which would otherwise enter every arc.
set timing_view [info exists ::env(TOP_TIMING_VIEW)]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
if {!$timing_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk pclk}]
}
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# lanes, from and to the adjacent pcs blocks
set lane_inputs [get_ports {rx*_data* rx*_valid tx*_ready}]
set lane_outputs [get_ports {tx*_data* tx*_valid rx*_ready}]
set_input_delay {*}$core_outside -min 0.0 $lane_inputs
set_input_delay {*}$core_outside -max 4.8 $lane_inputs
set_output_delay {*}$core_outside -min 0.0 $lane_outputs
set_output_delay {*}$core_outside -max 4.8 $lane_outputs

# apb, from the distant management processor
set_input_delay {*}$apb_outside -min 0.0 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb_outside -max 22.0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb_outside -min 0.0 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb_outside -max 22.0 [get_ports apb_* -filter "direction == output"]

# scan chains, idle here but timed as ports: 0 to 17 on clk, 18 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_input_delay {*}$core_outside -max 4.8 $core_scan_in
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_output_delay {*}$core_outside -max 4.8 $core_scan_out
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[18]}]
set_input_delay {*}$apb_outside -max 4.8 [get_ports {scan_in[18]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[18]}]
set_output_delay {*}$apb_outside -max 4.8 [get_ports {scan_out[18]}]
if {[info exists ::env(SCAN_PINS_FREE)]} {
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
    set_input_delay {*}$core_outside -max 4.8 [get_ports scan_en]

    # The flow times the shift enable only so that shift paths get hold
    # repair. Its setup is timed in the shift mode against the tester's
    # 10 ns, and functional sign-off holds it low.
    set_false_path -setup -from [get_ports scan_en]

    # The test mode pin is constant in every mode, set before a test starts
    # and held through it; sign-off holds it at 0 or 1 by mode. The flow
    # leaves it free only for the repair of its net's slew, and times no path
    # from it.
    set_false_path -from [get_ports scan_mode]
}

# The resets are asserted asynchronously and released through xbar_reset_sync
# in their own clocks, so the ports are bounded rather than timed to a clock
# edge, and hold is not checked from them.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency -from $reset_ports 12.121
set_false_path -hold -from $reset_ports

# The apb handshake passes request and acknowledge levels through xbar_sync,
# and the address, data and read data are held until the other side has seen
# its level, so one period of clk bounds every path between the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 12.121
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 12.121
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
