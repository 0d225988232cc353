# Trial global route of a placed or clock-tree database, to judge a
# floorplan or placement before the flow's own global route and repair.
#   TRIAL_DB      database to route (read only)
#   TRIAL_LEVEL   xbar_top or xbar_slice (its route.tcl sets layers and adjustments)
#   TRIAL_SDC     the level's functional SDC
#   TRIAL_ROUNDS  rip-up rounds (10 unless set)
#   TRIAL_REPORT  congestion report to write
# The clock nets' non-default rules are removed first, as the flow does one
# net at a time once congestion remains. Prints the overflow per layer and
# the functional setup slack with the global route's parasitics.
foreach name {TRIAL_DB TRIAL_LEVEL TRIAL_SDC TRIAL_REPORT} {
    if {![info exists ::env($name)]} {
        utl::error FLW 960 "trial_grt.tcl needs $name"
    }
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lib
if {$::env(TRIAL_LEVEL) eq "xbar_top"} {
    read_liberty build/xbar_slice/views/xbar_slice_slow.lib
}
read_db $::env(TRIAL_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
source $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
source [expr {[info exists ::env(TRIAL_ROUTE)] ? $::env(TRIAL_ROUTE) : "flow/$::env(TRIAL_LEVEL)/route.tcl"}]
set rounds [expr {[info exists ::env(TRIAL_ROUNDS)] ? $::env(TRIAL_ROUNDS) : 10}]
global_route -allow_congestion -congestion_iterations $rounds \
    -congestion_report_file $::env(TRIAL_REPORT)
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end
