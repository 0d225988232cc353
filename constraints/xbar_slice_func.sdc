source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 12.121 [get_ports clk]
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The top delivers the slice's clock pin early by the slice's own insertion.
# These planning figures for the pin's arrival stand until the flat extracted
# latency replaces them. A session that loads both corners takes the slow one.
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
}
set pin_arrival [dict get {slow 2.5 typical 1.7 fast 1.1} $corner_role]

# A timing view of the slice counts from its clock pin, so it is written
# with no source latency and no driver on the clock port, which would
# otherwise enter every arc.
set timing_view [info exists ::env(SLICE_TIMING_VIEW)]
if {!$timing_view} {
    set_clock_latency -source $pin_arrival [get_clocks clk]
}

# Functional mode holds the test pins low. The flow sets SCAN_PINS_FREE and
# times the shift enable as an input instead, so that shift paths get hold
# repair too. The test mode pin stays low there, because it is constant in
# every mode and its paths to the reset pins are never timed.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(SCAN_PINS_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drive and load at every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
if {!$timing_view} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

set outside [at_mean_arrival clk]

# lane, from and to the adjacent pcs through the top's port buffers
set lane_inputs [get_ports {rx_data* rx_valid tx_ready}]
set lane_outputs [get_ports {tx_data* tx_valid rx_ready}]
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_input_delay {*}$outside -max 5.2 $lane_inputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
set_output_delay {*}$outside -max 5.2 $lane_outputs

# Crossbar words, credits and reports pass the spine stations, which
# stand right under the overhang, so their registers leave 2.5 ns to arrive.
set spine_inputs [get_ports {xi_* credit_in_pulse* report_in_* own_locks* wake}]
set spine_outputs [get_ports {xo_* credit_pulse* report_valid report_count* report_parity* credit_want*}]
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_input_delay {*}$outside -max 2.5 $spine_inputs
set_output_delay {*}$outside -min 0.0 $spine_outputs
set_output_delay {*}$outside -max 7.0 $spine_outputs

# The locks pass no station. The top decodes the other outputs' locks from
# the lock pins of three slices and the receiving slice registers the result
# at its held_elsewhere pins, which it takes by 6.0 ns. The lock pins settle
# by 3.261 ns (12.121 - 8.5 - 0.36), so the top keeps 2.739 ns for the decode
# and the wire between the spine pins of a north and a south slice.
set_output_delay {*}$outside -min 0.0 [get_ports lock_*]
set_output_delay {*}$outside -max 8.5 [get_ports lock_*]
set_input_delay {*}$outside -min 0.0 [get_ports held_elsewhere*]
set_input_delay {*}$outside -max 6.0 [get_ports held_elsewhere*]

# route request and answer through the route table and its answer station
set_input_delay {*}$outside -min 0.0 [get_ports route_ans_*]
set_input_delay {*}$outside -max 2.5 [get_ports route_ans_*]
set_output_delay {*}$outside -min 0.0 [get_ports route_req_*]
set_output_delay {*}$outside -max 7.0 [get_ports route_req_*]

# queue memory ports, registered here and sampled by the macros at the next edge
set queue_outputs [get_ports {voq_wr_* voq_rd_en voq_rd_addr*}]
set_output_delay {*}$outside -min 0.0 $queue_outputs
set_output_delay {*}$outside -max 7.0 $queue_outputs

# The macro drives read data after the falling edge (6.06 ns), plus its
# clock-to-output of up to 0.53 ns with the 10% derate and the top's wire, so
# the read register here has the rest of the cycle.
set_input_delay {*}$outside -min 0.0 [get_ports voq_rd_data*]
set_input_delay {*}$outside -max 7.3 [get_ports voq_rd_data*]

# registers, counters, fault map and injection at the top
set control_inputs [get_ports {init_done fault_* inject_* peak_clear} -filter "direction == input"]
set control_outputs [get_ports {inject_fired credit_peak* ev_*}]
set_input_delay {*}$outside -min 0.0 $control_inputs
set_input_delay {*}$outside -max 3.0 $control_inputs
set_output_delay {*}$outside -min 0.0 $control_outputs
set_output_delay {*}$outside -max 7.0 $control_outputs

# The root gate's enable leaves for the top's gate controller, whose enable
# registers stand at the arms' ends and the hub, under 1,000 um from the
# pin. It comes through the activity detector from wake and the slice's
# busy terms, so it leaves the slice the larger share of the cycle.
set_output_delay {*}$outside -min 0.0 [get_ports active]
set_output_delay {*}$outside -max 3.0 [get_ports active]

# reset from the top's reset pipeline register
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]

# scan chains, idle here but timed as ports
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_input_delay {*}$outside -max 4.0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$outside -max 7.0 [get_ports scan_out*]
if {[info exists ::env(SCAN_PINS_FREE)]} {
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
    set_input_delay {*}$outside -max 4.0 [get_ports scan_en]
}
