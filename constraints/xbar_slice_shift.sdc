source /opt/signoff/sdc.tcl

# scan shift clock, 20 MHz
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# clock pin arrival assumed at each corner, as in functional mode
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
}
set pin_arrival [dict get {slow 2.5 typical 1.7 fast 1.1} $corner_role]
set_clock_latency -source $pin_arrival [get_clocks clk]

# Shift mode holds the test mode high, so every clock gate is open. The scan
# enable is a tester input like the chains, so that its fall before a capture
# edge and its rise after it are timed.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load at every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

set outside [at_mean_arrival clk]

# tester budget on every other port
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_mode"} {
        lappend shift_inputs $port
    }
}
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_input_delay {*}$outside -max 10.0 $shift_inputs
set_output_delay {*}$outside -min 0.0 [all_outputs]
set_output_delay {*}$outside -max 10.0 [all_outputs]
