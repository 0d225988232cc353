# Repairs on the routed slice that the flow's stages leave: register clock
# pins hanging on a trunk net of the tree, ports with no buffer, and slew,
# capacitance and hold misses. Only the nets that change are routed again,
# and with no change the database is written as it was read.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_db $::env(ECO_IN)/6_1_fill.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# The routed database's own extraction at both corners: placement estimates
# had missed 111 slew and 26 capacitance misses and a setup miss of
# -0.40 ns that sign-off found (commit 428bcc0). Nets that the repairs add
# are estimated.
read_spef -corner slow $::env(ECO_IN)/6_final.spef
read_spef -corner fast $::env(ECO_IN)/6_final.spef

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
source flow/xbar_slice/route.tcl
global_route -start_incremental

# the repairs of repairs.tcl, whose nets lose their wiring
source flow/xbar_slice/repairs.tcl
set touched [concat [move_trunk_registers] [buffer_scan_ports 0] [recluster_far_sinks]]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# slew, capacitance, setup and hold
# The flow's own extraction reads lower than sign-off's slow corner. Margins
# of 10% and 0.05 ns left 7 slew and 2 capacitance misses at ss and -0.044 ns
# of setup at sign-off (commit e11d7d3); 20% and 0.15 ns left more (53, 9 and
# -0.268 ns), as the added buffers stood farther from their loads once
# legalized among locked cells.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 600
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.02

# Cells that kept their place and master are locked while the new and resized
# cells are legalized, so that no other net loses its wiring.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# every net whose pins moved or changed is routed again
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
utl::info FLW 942 "eco: $changed cells new, resized or moved, [llength $touched] nets reconnected"
if {$changed == 0 && [llength $touched] == 0} {
    file copy -force $::env(ECO_IN)/6_1_fill.odb $::env(ECO_OUT)/6_1_fill.odb
    file copy -force $::env(ECO_IN)/6_1_fill.sdc $::env(ECO_OUT)/6_1_fill.sdc
    utl::info FLW 944 "eco: nothing to repair, the routed database stands"
    exit
}
global_connect
global_route -end_incremental
detailed_route -droute_end_iter 30 -verbose 1 \
    -output_drc $::env(ECO_OUT)/eco_drc.rpt
# Long nets routed again can break the antenna rule: repair and route again.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    utl::info FLW 943 "eco: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} {
        break
    }
    repair_antennas -ratio_margin 30
    detailed_route -droute_end_iter 30 -verbose 1 \
        -output_drc $::env(ECO_OUT)/eco_drc.rpt
}
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement
write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc
