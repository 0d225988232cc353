# Repairs that the flow's own stages leave, shared by clock.tcl (after the
# tree, before timing repair) and eco.tcl (on the routed database, where
# each changed net also loses its wiring).

# The tree builder leaves a few registers on a net that drives leaf buffers,
# where they arrive early and with a slow edge (sign-off at commit 028d1d5:
# port skew 0.343 ns and a clock-pin slew of 254 ps on one such net). Each
# moves to the net of its nearest leaf buffer. Returns the nets changed.
proc move_trunk_registers {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend leaves [list [[$inst findITerm X] getNet] $x $y]
        }
    }
    set changed {}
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
        lappend changed [$clock getNet] $nearest
        $clock disconnect
        $clock connect $nearest
        utl::info FLW 940 "repair: [$inst getName] moved to the leaf net [$nearest getName]"
    }
    return [lsort -unique $changed]
}

# Scan ports are stitched after the flow buffers its ports, so a chain's end
# can meet a register or a gate directly (sign-off: scan_in[3], scan_out[1]).
# A port counts as buffered when a buffer or delay cell sits on its net;
# antenna diodes do not count. Returns the nets changed.
proc buffer_scan_ports {} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set changed {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} [[[$iterm getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
        if {!$buffered} {
            lappend changed $net
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
                -buffer_name port_buffer -net_name port_buffer_net
            utl::info FLW 941 "repair: buffer at port [$bterm getName]"
        }
    }
    return $changed
}
