# Repairs on the routed slice that the flow's stages leave: register clock
# pins hanging on a trunk net of the tree, ports with no buffer, and slew and
# capacitance misses on long nets. Only the nets that change are routed again.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_db $::env(ECO_IN)/6_1_fill.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
source flow/xbar_slice/route.tcl
global_route -start_incremental

# clock pins on trunks
# The tree builder left a few registers on a net that drives leaf buffers,
# where they arrive early and with a slow edge. Each moves to the net of its
# nearest leaf buffer.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend leaves [list [[$inst findITerm X] getNet] $x $y]
    }
}
set moved 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![regexp {__s?e?df} [[$inst getMaster] getName]]} {
        continue
    }
    set trunk 0
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            set trunk 1
        }
    }
    if {!$trunk} {
        continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set nearest [lindex [lsort -real -index 1 [lmap leaf $leaves {
        lassign $leaf net x y
        list $net [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    }]] 0 0]
    odb::dbWire_destroy [[$clock getNet] getWire]
    $clock disconnect
    $clock connect $nearest
    odb::dbWire_destroy [$nearest getWire]
    incr moved
}
utl::info FLW 940 "eco: $moved register clock pins moved to leaf nets"

# ports with no buffer
estimate_parasitics -placement
foreach name {scan_in scan_out} {
    foreach bterm [$block getBTerms] {
        if {![string match ${name}* [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        set buffered 0
        set iterms [$net getITerms]
        if {[llength $iterms] == 1} {
            set cell [[lindex $iterms 0] getInst]
            set buffered [expr {[$cell findITerm A] ne "NULL" && [$cell findITerm X] ne "NULL"
                && [llength [$cell getITerms]] == 6}]
        }
        if {!$buffered} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
                -buffer_name eco_port -net_name eco_port_net
            utl::info FLW 941 "eco: buffer at port [$bterm getName]"
        }
    }
}

# slew, capacitance and hold
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 600
repair_timing -hold -hold_margin 0.02
detailed_placement

# every net whose pins moved or changed is routed again
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_connect
global_route -end_incremental
detailed_route -droute_end_iter 30 -verbose 0 \
    -output_drc $::env(ECO_OUT)/eco_drc.rpt
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement
write_db $::env(ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_OUT)/6_1_fill.sdc
