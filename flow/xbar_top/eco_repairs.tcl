# Repairs of the top's ECO (flow/common/eco.tcl) that the resizer's own do
# not make, on the routed top's extraction. Each returns the nets whose pins
# it changed, for the ECO to route again; port_row and pin_buffer come from
# rows.tcl.

# Serial buffers on setup misses. The flow's repairs after global routing
# left chains of buffers that drive only the next buffer beside them: on
# run i1's route, four buf_6 within 6 um of one another (rebuffer10438,
# rebuffer10407, rebuffer9927, rebuffer9923) lay on the slices' active
# lines into the top's gate controller, 0.86 ns at ss, on the path that
# missed setup by 0.604 ns on the extraction; the ECO's repair_timing, whose
# buffer removal was enabled, left them (run record Top: the slices' clock
# lines, serial buffers and slow nets in the ECO). On each path that
# misses setup by more than the margin, a buffer whose only load is another
# buffer's input within 20 um is removed, where the hold slack at its input
# is at least the floor in ns, so that the delay it takes off cannot break a
# hold check. Clock nets, nets with a port and fixed cells are left alone.
proc remove_serial_buffers {margin hold_floor} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # The paths' pins are read first: a slack query during the walk starts
    # a new search, which frees the paths (a session on run i1's extraction
    # stopped on an assertion in the timer).
    set candidates {}
    set paths 0
    foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
        incr paths
        foreach pin [[$end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst getName] ni $candidates && [serial_buffer $inst $dbu]} {
                lappend candidates [$inst getName]
            }
        }
    }
    set remove [dict create]
    foreach name $candidates {
        set inst [$block findInst $name]
        if {[get_property [sta::find_pin $name/A] slack_min] < $hold_floor} {
            continue
        }
        # the driver of the buffer's input, whose net takes the load
        set driver ""
        foreach other [[[$inst findITerm A] getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [list [[$other getInst] getName] [[$other getMTerm] getName]]
            }
        }
        if {$driver ne ""} {
            dict set remove $name $driver
        }
    }
    if {[dict size $remove] == 0} {
        utl::info FLW 997 "eco: $paths paths within ${margin} ns of setup, no serial buffer on them"
        return {}
    }
    # The nets lose their wiring first: removing a buffer from a routed net
    # inside the ECO's incremental global route stopped it with GRT-0703 (no
    # segment at a pin's position).
    dict for {name driver} $remove {
        set inst [$block findInst $name]
        foreach pin {A X} {
            set net [[$inst findITerm $pin] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    remove_buffers {*}[dict keys $remove]
    set nets {}
    dict for {name driver} $remove {
        lassign $driver driver_name pin_name
        set inst [$block findInst $driver_name]
        if {$inst eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
        }
    }
    utl::info FLW 997 "eco: $paths paths within ${margin} ns of setup, [dict size $remove] serial buffers removed ([join [dict keys $remove] {, }])"
    return $nets
}

# a data buffer whose output drives one other data buffer's input within
# 20 um, neither fixed nor on a port's net nor placed by script
proc serial_buffer {inst dbu} {
    # the buffers that the flow places by script at ports and macro and
    # slice pins and the antenna receivers stay
    if {![regexp {__buf_\d+$} [[$inst getMaster] getName]] || [$inst isFixed] || [$inst isDoNotTouch]
        || [regexp {^(eco_slice|slice|read|port)_(buffer|receiver)} [$inst getName]] || [string match *antenna_* [$inst getName]]} {
        return 0
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        return 0
    }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set next [[lindex $loads 0] getInst]
    if {![regexp {__buf_\d+$} [[$next getMaster] getName]]} {
        return 0
    }
    lassign [$inst getLocation] x0 y0
    lassign [$next getLocation] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0) <= 20 * $dbu}]
}

# Nets over a slew limit in ns, below the constraints' own, at a pin: the
# timer's slew check with the limit set for it alone, then the level's
# constraints read again (reading each pin's slew property stopped a session
# on an assertion in the timer on run i1's extraction). Returns a dict: net
# name -> worst slew on it.
proc slow_nets {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    source $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
    set nets [dict create]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name - slew -]} {
            utl::error FLW 999 "eco: unread line of the slew check: $line"
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            set pin [sta::find_pin [string map [list {[} {\[} {]} {\]}] $name]]
        }
        if {$pin eq "NULL" || $pin eq ""} {
            if {[get_ports -quiet $name] ne ""} {
                continue
            }
            utl::error FLW 999 "eco: the slew check names $name, which is not found"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set key [$net getName]
        if {![dict exists $nets $key] || [dict get $nets $key] < $slew} {
            dict set nets $key $slew
        }
    }
    return $nets
}

# Buffers on the nets over a slew limit in ns that the resizer's repairs do
# not take:
# * a buf_6 at a slice output pin that drives such a net. Neither the flow's
#   repairs nor the ECO's buffer a net that a slice's pin drives, and
#   macro_pins.tcl buffers only the pins whose loads reach over 200 um after
#   global placement: on the signoff run of run i1's top, 18 slew pins at ss
#   were on nets of slice pins whose loads the later repairs took further
#   (u_slice3/report_count[1] into the station, 1.734 ns at place7949/A
#   against 1.5);
# * a buf_8 at the driver of any other such net, in front of its loads over
#   150 um away. The ECO's own split of long nets (eco.tcl) takes only nets
#   whose loads' middle lies over 250 um from the driver: on the ECO's result
#   of i1's route, u_regs/inject_bit_a[3] (a sdfrtp_4) drove four nearby
#   pins and two about 600 um away at u_slice2's pin, 1.605 ns at ss against
#   1.5, with its loads' middle 219 um away (run record Top: the slices'
#   clock lines, serial buffers and slow nets in the ECO).
# The buffers' own nets are then the resizer's to repair. Returns the nets
# whose pins changed.
proc buffer_slow_nets {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set changed {}
    set slice_names {}
    set split_names {}
    dict for {name slew} [slow_nets $limit] {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set label [string map {[ _ ] "" . _ / _ \\ ""} [$inst getName]_[[$driver getMTerm] getName]]
        if {$master eq "xbar_slice"} {
            pin_buffer $driver eco_slice_buffer_$label
            lappend changed $net [$block findNet eco_slice_buffer_${label}_net]
            lappend slice_names [format "%s/%s %.2f ns" [$inst getName] [[$driver getMTerm] getName] $slew]
            continue
        }
        if {[$inst isBlock] || [string match *clkbuf* $master] || [string match *clkinv* $master]} {
            continue
        }
        lassign [$driver getAvgXY] found x0 y0
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $x0) + abs($y - $y0) > 150 * $dbu} {
                lappend far $iterm
            }
        }
        if {![llength $far]} {
            continue
        }
        pin_buffer $driver eco_far_buffer_$label sky130_fd_sc_hd__buf_8 $far
        lappend changed $net [$block findNet eco_far_buffer_${label}_net]
        lappend split_names [format "%s %.2f ns, %d loads" $name $slew [llength $far]]
    }
    utl::info FLW 998 "eco: [llength $slice_names] slice outputs over ${limit} ns of slew buffered[expr {[llength $slice_names] ? " ([join $slice_names {, }])" : ""}]"
    utl::info FLW 998 "eco: [llength $split_names] other nets over ${limit} ns of slew with a buffer in front of their far loads[expr {[llength $split_names] ? " ([join $split_names {, }])" : ""}]"
    return $changed
}
