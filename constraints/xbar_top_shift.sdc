source /opt/signoff/sdc.tcl

# scan shift, 20 MHz on both clocks
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.36 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Shift mode holds the test mode high, so every clock gate is open and the
# reset synchronizers are bypassed. The scan enable is a tester input like
# the chains, so that its fall before a capture edge (setup) and its rise
# after it (hold) are timed at every scan flop, on clk and on pclk.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation, and 10% on the queue macros, whose Liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set queue_macro [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $queue_macro
set_timing_derate -late -cell_delay 1.10 $queue_macro

# drive and load at every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# tester budget: the apb ports and chain 18 on pclk, every other port on clk
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata* scan_in[18]}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr scan_out[18]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {![string match apb_* $name] && $name ni {scan_in[18] scan_mode rst_n presetn}} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![string match apb_* $name] && $name ne "scan_out\[18\]"} {
        lappend core_outputs $port
    }
}
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs

# The resets drive the flops directly in test mode. They stay still while the
# chains shift, so hold is not checked from them, and a change at a port
# must reach every flop within one shift period less the tester's budget
# of 10 ns, as each slice's shift constraints give its rst_n. A bound of
# one functional period instead failed flat on the signoff run of
# ce129c2's flow: rst_n reached u_slice1's registers after 13.2 ns (6.2 ns
# of the top's buffers, a hold buffer inside the slice) against 12.121.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency -from $reset_ports 40.0
set_false_path -hold -from $reset_ports

# No chain mixes the clocks, and functional paths between them cross as in
# functional mode, bounded by one period of the functional clk, with no hold
# check. Towards pclk, hold is left out only at the APB side's data pins, not
# at their scan enable pins, which the scan enable reaches from a port on
# clk (below).
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 12.121
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 12.121
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set apb_data_pins {}
foreach pin [all_registers -clock pclk -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SCE"} {
        lappend apb_data_pins $pin
    }
}
set_false_path -hold -from [get_clocks clk] -to $apb_data_pins

# The scan enable takes the tester's budget on clk, and also reaches the APB
# side's flops. Both clocks are the tester's shift clock in this mode, so
# its setup to them has one shift period instead of the crossings' bound,
# which counts from the clock arrival at clk's reference register, and its
# hold to them is timed from its 0.0 ns minimum on clk, as at every other
# flop. The chains are stitched in the layout, so before it scan_en reaches
# no flop.
if {[llength [get_pins -quiet -hierarchical */SCD]]} {
    set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk] 50.0
}
