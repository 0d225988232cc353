# Timing and abstract views of the routed slice for the top, one corner per
# session, so that each view keeps its own corner's delays.
set corner $::env(VIEW_CORNER)
set libraries [dict create \
    slow sky130_fd_sc_hd__ss_100C_1v60.lib \
    typical sky130_fd_sc_hd__tt_025C_1v80.lib \
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib]
set results $::env(VIEW_RESULTS)

read_db $results/6_final.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner]
# each corner's RC: maximum at slow, minimum at fast (flow/common/extract.tcl)
read_spef $results/[dict get {slow 6_final_max.spef typical 6_final.spef fast 6_final_min.spef} $corner]

set ::env(SLICE_TIMING_VIEW) 1
set ::SIGNOFF_ROLE $corner
source constraints/xbar_slice_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name xbar_slice_$corner $::env(VIEW_DIR)/xbar_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/xbar_slice.lef
}
