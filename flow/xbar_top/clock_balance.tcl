# Balance of the top's clock (clock_split.tcl builds its structure). The
# slices' pins should arrive at the arrival that the slice's constraints
# state, a little early; the top's registers and queue macro pins then
# arrive with the slices' registers (pin plus the slice's insertion), less
# slice_offset. Whatever arrives early gets delay stages: a slice's line in
# front of its pin's buffer, a tree or a queue pair in front of its root,
# which stands behind its gate, so that the stages stop with the gate. A
# leaf of a tree gets stages up to its tree's latest leaf, and a macro pin
# up to the target. clock.tcl balances on placement estimates once the
# tree is built; route.tcl balances again on the first global route, whose
# detours the estimates cannot see.

# A clock edge's arrival at a pin at the slow corner, without the derate
# for on-chip variation, as the project's flat clock report takes it
# (midway between the early and late arrivals of one corner); the slice's
# insertion in its timing view carries no derate either. The flow's session
# holds the slow and fast corners, so a pin's early arrival there is the
# fast corner's: the midway of the two, which this balance took from
# commit 5226555 on, put the slow corner's arrivals up to 2.6 ns later than
# it reckoned on the route of scratch run t3 (flat: latest 7.764 ns, skew
# 1.088 ns). The late arrival is the slow corner's, over the late derate
# that the level's constraints set (set_timing_derate -late 1.05).
set ::clock_late_derate 1.05
proc clock_arrival {pin} {
    return [expr {[get_property $pin arrival_max_rise] / $::clock_late_derate}]
}

# one stage more in front of an instance's input, placed beside it
proc clock_stage {inst master} {
    set block [ord::get_db_block]
    set stage [insert_buffer -buffer_cell sky130_fd_sc_hd__$master -load_pins [get_pins [$inst getName]/A] \
        -buffer_name clock_stage -net_name clock_stage_net]
    set stage [$block findInst [get_full_name $stage]]
    lassign [$inst getLocation] x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    return $stage
}

# the delay stages in front of an instance's input, nearest first: a chain
# of clock_stage cells, each alone on the net that it drives
proc clock_stages_before {inst} {
    set stages {}
    while 1 {
        set net [[$inst findITerm A] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clock_stage* [$driver getName]] || [llength [$net getITerms]] != 2} {
            return $stages
        }
        lappend stages $driver
        set inst $driver
    }
}

# a stage's nominal delay at ss, 0 for a cell that is no stage of this list
proc stage_delay_of {stage stage_delay} {
    set master [string map {sky130_fd_sc_hd__ ""} [[$stage getMaster] getName]]
    return [expr {[dict exists $stage_delay $master] ? [dict get $stage_delay $master] : 0.0}]
}

# one stage fewer: its load moves to its input net
proc clock_unstage {stage} {
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $stage} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
}

proc register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk] -edge_triggered] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            set total [expr {$total + [clock_arrival $pin]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# The slice's insertion, the mean of its view's shortest and longest clock
# tree paths at the slow corner, the arrival at its clock pin that its own
# constraints state for that corner, and its longest clock tree path.
proc slice_clock {} {
    set view [open $::env(SLICE_SLOW_LIB)]
    set text [read $view]
    close $view
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> earliest]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> latest]} {
        utl::error FLW 935 "clock: no clock tree path in $::env(SLICE_SLOW_LIB)"
    }
    # Views from the slice's global placement have no tree (up to 11.6 ns
    # on its unbuffered root net): the planned insertion stands instead.
    if {$latest - $earliest > 1.0} {
        if {![info exists ::env(CTS_SLICE_INSERTION)]} {
            utl::error FLW 967 "clock: the slice's view has no clock tree and CTS_SLICE_INSERTION is not set"
        }
        if {![info exists ::slice_view_warned]} {
            utl::warn FLW 968 [format "clock: the slice's view spans %.3f to %.3f ns, so its insertion is taken as %.3f ns" \
                $earliest $latest $::env(CTS_SLICE_INSERTION)]
            set ::slice_view_warned 1
        }
        set earliest $::env(CTS_SLICE_INSERTION)
        set latest $earliest
        set ::slice_pin_late [expr {[info exists ::env(CTS_SLICE_PIN_LATE)] ? $::env(CTS_SLICE_PIN_LATE) : 0.0}]
    }
    set sdc [open $::env(SLICE_SDC)]
    set text [read $sdc]
    close $sdc
    if {![regexp {dict get \{slow ([0-9.]+) } $text -> pin_arrival]} {
        utl::error FLW 937 "clock: no slow pin arrival in $::env(SLICE_SDC)"
    }
    return [list [expr {($earliest + $latest) / 2}] $pin_arrival $latest]
}

# the macro and slice clock pins, each with its group and the buffer that
# drives it
proc clock_sinks {} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        switch [[$inst getMaster] getName] {
            sky130_sram_2kbyte_1rw1r_32x512_8 {
                set group queues
                set pins {clk0 clk1}
            }
            xbar_slice {
                set group slices
                set pins {clk}
            }
            default {
                continue
            }
        }
        foreach name $pins {
            set net [[$inst findITerm $name] getNet]
            set buffer ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
            if {$buffer eq ""} {
                utl::error FLW 938 "clock: [$inst getName]/$name has no driver"
            }
            lappend sinks [list $group [$inst getName]/$name $buffer]
        }
    }
    return $sinks
}

# The top's register tree: the registers that one net of the tree drives
# form a leaf, and the tree builder left its leaves up to 0.9 ns apart at ss
# on the route of commit 8e9005c's flow (the route table's gated entries
# late, free leaves near the root early). Each leaf gets delay stages until
# it lies within the tolerance of the latest leaf: in front of its buffer
# when that buffer drives registers alone, else in front of its registers.
# Returns a dict: driving instance -> {register clock pins, latest arrival}.
proc register_leaves {} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk] -edge_triggered] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] getName] in {xbar_slice sky130_sram_2kbyte_1rw1r_32x512_8}} {
            continue
        }
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set arrival [clock_arrival $pin]
        if {[dict exists $leaves $driver]} {
            lassign [dict get $leaves $driver] pins latest
            dict set leaves $driver [list [concat $pins [list $pin]] [expr {max($latest, $arrival)}]]
        } else {
            dict set leaves $driver [list [list $pin] $arrival]
        }
    }
    return $leaves
}

# one stage in front of a leaf (its registers' clock pins)
proc leaf_stage {driver pins} {
    set block [ord::get_db_block]
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    set alone [expr {[llength [$net getITerms]] == [llength $pins] + 1}]
    set master [[$driver getMaster] getName]
    if {$alone && [regexp {__clkbuf_} $master] && [$driver findITerm A] ne "NULL"} {
        clock_stage $driver clkbuf_2
        return 1
    }
    # A stage that drives some of a leaf's registers stands at their middle,
    # and is a clkbuf_8: a clkbuf_4 at the leaf buffer's place drove five
    # registers up to 285 um away at 247 ps of slew at tt on the route of
    # scratch run t3, against the constraints' 150 ps on clock pins. A leaf
    # whose registers lie further apart takes one stage for each group of
    # them within 200 um: on the signoff run of d140843's route after its
    # ECO, one clkbuf_8 of the ECO's trim drove six APB registers from
    # x 132 to 778 um at up to 196 ps at tt.
    set groups [leaf_groups $pins 200]
    foreach group $groups {
        set stage [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $group \
            -buffer_name clock_stage -net_name clock_stage_net]
        set stage [$block findInst [get_full_name $stage]]
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $group {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
            set sum_x [expr {$sum_x + $pin_x}]
            set sum_y [expr {$sum_y + $pin_y}]
        }
        set x [expr {int($sum_x / [llength $group])}]
        set y [expr {int($sum_y / [llength $group])}]
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
    }
    return [llength $groups]
}

# A leaf's clock pins in groups whose bounding box spans at most this many
# um (width plus height), taken in order of x.
proc leaf_groups {pins span} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set placed {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend placed [list $x $y $pin]
    }
    set groups {}
    set group {}
    foreach entry [lsort -integer -index 0 $placed] {
        lassign $entry x y pin
        if {[llength $group]} {
            set wide [expr {(max($x_high, $x) - min($x_low, $x)) + (max($y_high, $y) - min($y_low, $y))}]
            if {$wide > $span * $dbu} {
                lappend groups $group
                set group {}
            }
        }
        if {![llength $group]} {
            lassign [list $x $x $y $y] x_low x_high y_low y_high
        }
        lappend group $pin
        lassign [list [expr {min($x_low, $x)}] [expr {max($x_high, $x)}] [expr {min($y_low, $y)}] [expr {max($y_high, $y)}]] \
            x_low x_high y_low y_high
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

# the delay stages that a leaf could lose, nearest first: a stage that
# drives the leaf's registers itself, then those in front of its buffer
proc leaf_stages {driver} {
    set stages {}
    if {[string match clock_stage* [$driver getName]]} {
        lappend stages $driver
    }
    return [concat $stages [clock_stages_before $driver]]
}


# the instance that drives an instance's clock input
proc clock_parent {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return ""
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    return [$other getInst]
                }
            }
            return ""
        }
    }
    return ""
}

# the root (clock_regs, clock_station, clock_free) above a leaf's driver,
# or "" for a driver under no root
proc clock_root_of {inst} {
    set seen 0
    while {$inst ne "" && $seen < 64} {
        if {[regexp {^clock_(regs|station|free|enable_\w+|u_slice\d+_reset)$} [$inst getName]]} {
            return $inst
        }
        set inst [clock_parent $inst]
        incr seen
    }
    return ""
}

# Leaves that arrive more than the tolerance before their tree's latest
# leaf get a stage; on the global route a late leaf also loses a stage that
# the placement's balance gave it, and the latest counts as the latest that
# a leaf reaches with its own stages out.
proc balance_leaves {parasitics} {
    set tolerance 0.1
    set stage_delay {clkdlybuf4s50_2 0.81 clkbuf_8 0.20 clkbuf_2 0.17}
    set rounds [expr {$parasitics eq "global_routing" ? 2 : 8}]
    set settled [dict create]
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -$parasitics
        set leaves [register_leaves]
        set tree [dict create]
        set found [dict create]
        set spread [dict create]
        dict for {driver leaf} $leaves {
            set root [clock_root_of $driver]
            set key [expr {$root eq "" ? "none" : [$root getName]}]
            dict set tree $driver $key
            set arrival [lindex $leaf 1]
            set removable 0.0
            if {$parasitics eq "global_routing"} {
                foreach stage [leaf_stages $driver] {
                    set removable [expr {$removable + [stage_delay_of $stage $stage_delay]}]
                }
            }
            set reach [expr {$arrival - $removable}]
            if {![dict exists $found $key] || $reach > [dict get $found $key]} {
                dict set found $key $reach
            }
            if {[dict exists $spread $key]} {
                lassign [dict get $spread $key] low high count
                dict set spread $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
            } else {
                dict set spread $key [list $arrival $arrival 1]
            }
        }
        # the targets are the first round's, so that a leaf that a stage
        # puts past them does not raise them for the others
        if {$round == 0} {
            set targets $found
        }
        # A leaf that a stage put more than 0.15 ns past its target loses
        # it again and keeps its arrival from then on.
        set early {}
        set late {}
        dict for {driver leaf} $leaves {
            set key [dict get $tree $driver]
            set name [get_full_name [lindex $leaf 0 0]]
            if {![dict exists $targets $key] || [dict exists $settled $name]} {
                continue
            }
            set gap [expr {[dict get $targets $key] - [lindex $leaf 1]}]
            if {$gap > $tolerance} {
                lappend early $driver
            } elseif {$gap < -$tolerance && ($parasitics eq "global_routing" || $gap < -0.15)} {
                # A stage that drives the leaf's registers itself stays while
                # stages stand in front of it: removed, it left a clkbuf_2
                # driving 7 to 10 registers' clock pins at up to 323 ps of
                # slew at tt on the route of 30a9963's flow (38 such stages
                # on the global route of 0f350d5's), against the
                # constraints' 150 ps.
                set stages [leaf_stages $driver]
                if {[llength $stages] > 1 && [lindex $stages 0] eq $driver} {
                    set stages [lrange $stages 1 end]
                }
                foreach stage $stages {
                    if {[stage_delay_of $stage $stage_delay] < -2 * $gap || $parasitics ne "global_routing"} {
                        lappend late $stage
                        dict set settled $name 1
                        break
                    }
                }
            }
        }
        dict for {key figures} $spread {
            lassign $figures low high count
            set target [expr {[dict exists $targets $key] ? [dict get $targets $key] : 0.0}]
            utl::info FLW 940 [format "clock: %s leaves round %d, %s: %d leaves from %.3f to %.3f ns, target %.3f ns" \
                $parasitics $round $key $count $low $high $target]
        }
        utl::info FLW 941 [format "clock: %s leaves round %d, %d early, %d late" $parasitics $round [llength $early] [llength $late]]
        if {[llength $early] + [llength $late] == 0} {
            break
        }
        if {$parasitics eq "global_routing"} {
            estimate_parasitics -placement
            global_route -start_incremental
        }
        # Stages go in before any comes out: insert_buffer refuses to run
        # once a removal has left parasitics to update (EST-0104).
        foreach driver $early {
            leaf_stage $driver [lindex [dict get $leaves $driver] 0]
        }
        foreach stage $late {
            clock_unstage $stage
        }
        global_connect
        detailed_placement
        if {$parasitics eq "global_routing"} {
            global_route -end_incremental
        }
    }
}

# The slices' registers are balanced to arrive this much later than the
# top's registers and macro pins at ss. The lanes' ports drive the slices'
# pins directly, with no room for hold buffers, and both hold checks across
# the boundary carry the 5% derate on about 5.6 ns of clock: the lane
# outputs at ss need the slices later than the ports' reference register,
# the lane inputs at ff need them not much later. On the route of commit
# 8e9005c's flow, with the slices 0.23 to 0.44 ns later at ss and 0.06 to
# 0.13 ns at ff, the outputs passed at ss and the inputs missed by up to
# 0.047 ns at ff where the slices were 0.13 ns later; balanced together
# (the flow's trial q2), the outputs missed by 0.593 ns at ss on its global
# route.
set ::slice_offset 0.25
# The slices' pins are aimed at their stated arrival. The latency check
# allows 0.3 ns between the flat arrival at the slice's first cells and the
# slice alone, which adds its constraints' driving cell (about 0.17 ns at
# ss); at ff the flat arrivals came 0.19 to 0.23 ns early on the route of
# 8c91374's flow (run record Make signoff on the current flow).
set ::slice_pin_lead 0.0
# A view without a clock tree loads the pin more than the routed slice
# does, which makes the pin's buffer later (slice_clock); the arrivals of
# the slices' pins are taken less that much.
set ::slice_pin_late 0.0
proc slice_pin_arrival {pin} {
    return [expr {[clock_arrival [get_pins $pin]] - $::slice_pin_late}]
}

# the queue pairs' roots and the buffers at their macro pins
proc queue_trees {} {
    set block [ord::get_db_block]
    set trees [dict create]
    foreach sink [clock_sinks] {
        lassign $sink group pin buffer
        if {$group ne "queues"} {
            continue
        }
        set root $buffer
        while {$root ne "" && ![string match clock_qmem* [$root getName]]} {
            set root [clock_parent $root]
        }
        if {$root eq ""} {
            utl::error FLW 969 "clock: $pin stands under no queue pair root"
        }
        dict lappend trees [$root getName] [list $pin $buffer]
    }
    return $trees
}

# Delay stages in front of an instance until its gap is closed, largest
# first, each where the gap exceeds its delay less 0.08 ns; returns the
# number added.
proc close_gap {inst gap stage_delay {margin 0.08}} {
    set added 0
    foreach {master delay} $stage_delay {
        while {$gap > $delay - $margin} {
            clock_stage $inst $master
            set gap [expr {$gap - $delay}]
            incr added
        }
    }
    return $added
}

# parasitics: placement, or global_routing (the stages then route
# incrementally)
proc clock_balance {parasitics} {
    set block [ord::get_db_block]
    balance_leaves $parasitics
    lassign [slice_clock] slice_insertion slice_pin
    set pin_target [expr {$slice_pin - $::slice_pin_lead}]
    set stage_delay {clkdlybuf4s50_2 0.85 clkbuf_2 0.18}
    # In front of a slice's pin inverter (0.038 pF of input) a clkbuf_2
    # took 0.37 to 0.63 ns at ss on the global route of run e of the
    # record, so a line takes a stage where it is 0.25 ns early and loses
    # one where it is 0.15 ns late. A clkbuf_8, which drives that input
    # faster, is the finer stage: with the clkbuf_2 alone, the global route
    # of d140843's flow left the slices' pins at 2.287 to 2.365 ns against
    # the target of 2.500 ns, and the flat latency check missed its 0.3 ns
    # at u_slice1 and u_slice3 after the ECO.
    set line_delay {clkdlybuf4s50_2 1.0 clkbuf_2 0.4 clkbuf_8 0.2}
    set roots [lmap name {clock_regs clock_station clock_free} {$block findInst $name}]
    if {"NULL" in $roots} {
        utl::error FLW 939 "clock: a tree root is missing"
    }
    # the local roots of the free-running registers far from clock_free
    foreach inst [$block getInsts] {
        if {[regexp {^clock_(enable_\w+|u_slice\d+_reset)$} [$inst getName]]} {
            lappend roots $inst
        }
    }
    # first the slices' lines, then the roots against the slices' registers,
    # then each macro pin: the roots balanced in the same rounds as the
    # lines followed the target that each line's stage moved, and took
    # stages in and out again (21 in, 25 out in the first three rounds on
    # the global route of run e of the record)
    foreach phase {slices roots pins} {
        for {set round 0} {$round < 12} {incr round} {
            estimate_parasitics -$parasitics
            set arrivals [dict create]
            set targets [dict create]
            set slice_registers {}
            foreach sink [clock_sinks] {
                lassign $sink group pin buffer
                if {$group eq "slices"} {
                    set arrival [slice_pin_arrival $pin]
                    lappend slice_registers [expr {$arrival + $slice_insertion}]
                    if {$phase eq "slices"} {
                        dict set arrivals $buffer $arrival
                        dict set targets $buffer $pin_target
                    }
                }
            }
            set target [expr {[tcl::mathop::+ {*}$slice_registers] / [llength $slice_registers] - $::slice_offset}]
            set leaves [register_leaves]
            foreach root $roots {
                set low 1e9
                set high -1e9
                dict for {driver leaf} $leaves {
                    if {[clock_root_of $driver] eq $root} {
                        set low [expr {min($low, [lindex $leaf 1])}]
                        set high [expr {max($high, [lindex $leaf 1])}]
                    }
                }
                if {$high < $low} {
                    utl::error FLW 972 "clock: [$root getName] drives no register"
                }
                if {$phase eq "roots"} {
                    dict set arrivals $root [expr {($low + $high) / 2}]
                    dict set targets $root $target
                }
            }
            dict for {name pins} [queue_trees] {
                set low 1e9
                set high -1e9
                foreach entry $pins {
                    lassign $entry pin buffer
                    set arrival [clock_arrival [get_pins $pin]]
                    set low [expr {min($low, $arrival)}]
                    set high [expr {max($high, $arrival)}]
                    if {$phase eq "pins"} {
                        dict set arrivals $buffer $arrival
                        dict set targets $buffer $target
                    }
                }
                if {$phase eq "roots"} {
                    dict set arrivals [$block findInst $name] [expr {($low + $high) / 2}]
                    dict set targets [$block findInst $name] $target
                }
            }
            if {$parasitics eq "global_routing"} {
                # Stages go in on placement estimates: on global-route
                # parasitics each insert_buffer reroutes its nets at once,
                # which took over ten minutes a stage on the congested top.
                estimate_parasitics -placement
                global_route -start_incremental
            }
            set added 0
            set unstaged {}
            set delays [expr {$phase eq "slices" ? $line_delay : $stage_delay}]
            set margin [expr {$phase eq "slices" ? 0.15 : 0.08}]
            dict for {inst arrival} $arrivals {
                set gap [expr {[dict get $targets $inst] - $arrival}]
                # A key more than 0.1 ns late loses its nearest stage that
                # is shorter than twice its lateness, or later than 0.15 ns
                # any stage, and smaller ones make up the difference in the
                # next rounds.
                if {$gap < ($phase eq "slices" ? -0.15 : -0.1)} {
                    foreach stage [clock_stages_before $inst] {
                        if {[stage_delay_of $stage $delays] < -2 * $gap || $gap < -0.15} {
                            lappend unstaged $stage
                            break
                        }
                    }
                    continue
                }
                incr added [close_gap $inst $gap $delays $margin]
            }
            # Stages come out after all have gone in: insert_buffer refuses
            # to run once a removal has left parasitics to update (EST-0104).
            foreach stage $unstaged {
                clock_unstage $stage
            }
            utl::info FLW 931 [format "clock: %s %s round %d, slices' pins target %.3f ns, sinks' target %.3f ns, %d stages added, %d removed" \
                $parasitics $phase $round $pin_target $target $added [llength $unstaged]]
            if {$added + [llength $unstaged] > 0} {
                global_connect
                detailed_placement
            }
            if {$parasitics eq "global_routing"} {
                global_route -end_incremental
            }
            if {$added + [llength $unstaged] == 0} {
                break
            }
        }
    }
    estimate_parasitics -$parasitics
    foreach sink [clock_sinks] {
        lassign $sink group pin
        utl::info FLW 932 [format "clock: %-40s %.3f ns" $pin [clock_arrival [get_pins $pin]]]
    }
    if {$::slice_pin_late != 0.0} {
        utl::info FLW 973 [format "clock: the slices' pins are taken %.3f ns earlier than above" $::slice_pin_late]
    }
    set spread [dict create]
    dict for {driver leaf} [register_leaves] {
        set root [clock_root_of $driver]
        set key [expr {$root eq "" ? "none" : [$root getName]}]
        set arrival [lindex $leaf 1]
        if {[dict exists $spread $key]} {
            lassign [dict get $spread $key] low high
            dict set spread $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
        } else {
            dict set spread $key [list $arrival $arrival]
        }
    }
    dict for {key figures} $spread {
        utl::info FLW 933 [format "clock: %s leaves %.3f to %.3f ns" $key {*}$figures]
    }
    utl::info FLW 934 [format "clock: top registers %.3f ns on average, slice insertion %.3f ns" [register_arrival] $slice_insertion]
}

# The clock pins of the registers whose data inputs the given pins reach,
# other than the macros', the slices' and the clock gates'.
proc capture_clock_pins {outputs} {
    set clock_pins {}
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {[$end is_top_level_port]} {
            continue
        }
        set inst [[sta::sta_to_db_pin $end] getInst]
        set master [[$inst getMaster] getName]
        if {$master in {xbar_slice sky130_sram_2kbyte_1rw1r_32x512_8} || [string match *clkp* $master]} {
            continue
        }
        foreach pin [get_pins -of_objects [$end instance]] {
            if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
                lappend clock_pins $pin
            }
        }
    }
    return [lsort -unique $clock_pins]
}

# The registers whose data arrive late in the cycle by design, as clock
# pins:
# * those that capture the half-cycle reads of port 0, whose data input a
#   queue macro's dout0 pin reaches (the scrubber's read_code);
# * those that the slices' active lines reach (the top's gate controller,
#   u_top_activity): a slice's constraints leave the top 3.0 ns of the
#   cycle for them, and on the ECO's result of run i1's route they missed
#   setup by up to 0.857 ns flat (run record Top: the slices' clock lines,
#   serial buffers and slow nets in the ECO); their own outputs run into the
#   clock gates' enables with about 7 ns to spare.
proc late_capture_pins {} {
    set reads {}
    set actives {}
    foreach inst [[ord::get_db_block] getInsts] {
        switch [[$inst getMaster] getName] {
            sky130_sram_2kbyte_1rw1r_32x512_8 {
                set reads [concat $reads [get_pins [$inst getName]/dout0*]]
            }
            xbar_slice {
                lappend actives [get_pins [$inst getName]/active]
            }
        }
    }
    if {![llength $reads]} {
        utl::error FLW 990 "clock: no queue macro's dout0 pin found"
    }
    if {![llength $actives]} {
        utl::error FLW 990 "clock: no slice's active pin found"
    }
    return [lsort -unique [concat [capture_clock_pins $reads] [capture_clock_pins $actives]]]
}

# A clkbuf_8 in front of the late capture registers (late_capture_pins), one
# for each group of them within 200 um on one leaf net, at the group's
# middle, so that they take delay stages of their own. Returns the number
# of buffers added.
proc capture_buffers {} {
    set block [ord::get_db_block]
    set by_net [dict create]
    foreach pin [late_capture_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match clock_capture* [$driver getName]]} {
            continue
        }
        dict lappend by_net [$net getName] $pin
    }
    set added 0
    dict for {net pins} $by_net {
        foreach group [leaf_groups $pins 200] {
            set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $group \
                -buffer_name clock_capture -net_name clock_capture_net]
            set buffer [$block findInst [get_full_name $buffer]]
            set sum_x 0.0
            set sum_y 0.0
            foreach pin $group {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
                set sum_x [expr {$sum_x + $pin_x}]
                set sum_y [expr {$sum_y + $pin_y}]
            }
            $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    return $added
}

# The slices' lines on the extraction: the balance on the first global
# route stands the lines on that route's parasitics, and on run i1's route
# it went on taking a clkbuf_8 in and out of u_slice0's and u_slice2's lines
# for all twelve rounds, and ended with it in: flat, those pins came 0.24 ns
# after u_slice1's and u_slice3's at ss (2.796 and 2.789 ns against 2.552
# and 2.570), their registers up to 6.123 ns against the cap of 6.0, and the
# slices' active lines into the top's gate controller 0.4 ns worse than on
# the slice's views (run record Top: the slices' clock lines, serial
# buffers and slow nets in the ECO). A line whose pin is over 0.15 ns
# later than the slice's constraints state loses its stage nearest the pin
# where that stage is shorter than twice the lateness, as the balance's own
# rule for a late line has it. Returns a dict: the stage to remove -> its
# delay at ss on the extraction; the stages come out after the trim's
# insertions (clock_unstage_all), since insert_buffer refuses to run once a
# removal has left parasitics to update (EST-0104).
proc trim_slice_lines {} {
    lassign [slice_clock] - slice_pin
    set line_delay {clkdlybuf4s50_2 1.0 clkbuf_2 0.4 clkbuf_8 0.2}
    set removals [dict create]
    foreach sink [clock_sinks] {
        lassign $sink group pin buffer
        if {$group ne "slices"} {
            continue
        }
        set arrival [slice_pin_arrival $pin]
        set gap [expr {$slice_pin - $::slice_pin_lead - $arrival}]
        set removed ""
        if {$gap < -0.15} {
            foreach stage [clock_stages_before $buffer] {
                if {[stage_delay_of $stage $line_delay] < -2 * $gap} {
                    set delay [expr {[clock_arrival [get_pins [$stage getName]/X]] - [clock_arrival [get_pins [$stage getName]/A]]}]
                    dict set removals $stage $delay
                    set removed [format ", loses %s (%s, %.3f ns)" [$stage getName] \
                        [string map {sky130_fd_sc_hd__ ""} [[$stage getMaster] getName]] $delay]
                    break
                }
            }
        }
        utl::info FLW 995 [format "clock trim: %s at %.3f ns against %.3f ns%s" $pin $arrival [expr {$slice_pin - $::slice_pin_lead}] $removed]
    }
    return $removals
}

# the arrival that a slice's pin has once its line's planned removal is out
proc trimmed_slice_arrival {pin buffer removals} {
    set arrival [clock_arrival [get_pins $pin]]
    foreach stage [clock_stages_before $buffer] {
        if {[dict exists $removals $stage]} {
            set arrival [expr {$arrival - [dict get $removals $stage]}]
        }
    }
    return $arrival
}

# Trim of the clock on a routed top, on its extraction (flow/common/eco.tcl
# with ECO_CLOCK_TRIM): the balance above works on estimates, and on the
# route of scratch run u1 the extraction put the top's register leaves at
# 5.190 to 5.727 ns and the queue macros' pins at 5.175 to 5.684 ns at ss,
# against about 5.43 to 5.54 ns on the global route (flat clock report,
# skew 0.794 ns). Stages only go in, in front of a leaf's registers, a
# macro pin's buffer or a half-cycle capture buffer, up to the median of the top's leaves and macro pins
# or the latest slice's registers less slice_offset. A slice's line loses
# its stage nearest the pin where the pin is late (trim_slice_lines). slice_clock reads SLICE_SLOW_LIB and SLICE_SDC. The new stages' nets have no extraction, so
# the arrivals after a round are estimates. The nets whose pins the removed
# stages changed are left in ::trim_touched, for the ECO to route again.
proc clock_trim {rounds} {
    set tolerance 0.1
    set stage_delay {clkdlybuf4s50_2 0.81 clkbuf_8 0.20 clkbuf_2 0.17}
    # The half-cycle reads of port 0 into the scrubber cross about 1,700 um
    # from the macros at the die's ends: on the signoff run of ce129c2's
    # flow the read of u_qmem3.u_a into u_scrubber/read_code[15] took 3.6 ns
    # from the read buffer, and its capture register's clock arrived at
    # 5.09 ns, 0.47 ns before the macro's clk0 and 0.84 ns before the latest
    # sink (-0.576 ns). The capture registers take their own leaf buffers
    # and stages up to the latest sink less 0.15 ns; their own outputs into
    # the scrubber's check had 2.35 ns of slack or more there. The gate
    # controller's registers, which the slices' active lines reach, take
    # the same (late_capture_pins).
    set removals [trim_slice_lines]
    set added [capture_buffers]
    utl::info FLW 991 "clock trim: $added buffers in front of the late capture registers (half-cycle reads, slices' active lines)"
    for {set round 0} {$round < $rounds} {incr round} {
        set leaves [register_leaves]
        set arrivals [dict create]
        dict for {driver leaf} $leaves {
            # The slices' reset registers drive each slice's reset tree, whose
            # recovery paths end at the slice's registers: a later clock only
            # takes from them. On run i1's route the trim put two clkbuf_2
            # (0.34 ns) in front of clock_u_slice1_reset, and flat recovery
            # into u_slice1 missed by 0.271 ns at ss (make stachecks on i1).
            set root [clock_root_of $driver]
            if {$root ne "" && [regexp {^clock_u_slice\d+_reset$} [$root getName]]} {
                continue
            }
            if {[string match clock_capture* [$driver getName]]} {
                dict set arrivals [list capture $driver] [lindex $leaf 1]
            } else {
                dict set arrivals [list leaf $driver] [lindex $leaf 1]
            }
        }
        set sink_pins [dict create]
        foreach sink [clock_sinks] {
            lassign $sink group pin buffer
            if {$group eq "queues"} {
                dict set arrivals [list pin $buffer] [clock_arrival [get_pins $pin]]
                dict set sink_pins [list pin $buffer] $pin
            }
        }
        set earliest 1e9
        dict for {key arrival} $arrivals {
            set earliest [expr {min($earliest, $arrival)}]
        }
        # The target is the first round's median sink, or the latest slice's
        # registers less slice_offset if that is later: the later half keeps
        # its arrival, and the top's registers come no earlier against the
        # slices than the balance meant. Up to the latest sink instead, 566
        # of 702 leaves and pins took a stage in the first round on u1's
        # route; up to the median alone, u2's registers would have stayed
        # about 0.4 ns before its slices (flat report, skew 0.918 ns).
        if {$round == 0} {
            set sorted [lsort -real [dict values $arrivals]]
            set goal [lindex $sorted [expr {[llength $sorted] / 2}]]
            set insertion [lindex [slice_clock] 0]
            foreach sink [clock_sinks] {
                lassign $sink group pin buffer
                if {$group eq "slices"} {
                    set goal [expr {max($goal, [trimmed_slice_arrival $pin $buffer $removals] + $insertion - $::slice_offset)}]
                }
            }
        }
        # A queue macro's clk0 launches the half-cycle reads of port 0 (the
        # scrubber's and the egress reads), so a stage in front of it comes
        # off their half cycle: on the signoff run of d140843's route, two
        # clkbuf_2 stages of this trim (0.41 ns) in front of u_qmem3.u_a's
        # clk0 left its read into u_scrubber/read_code[23] 0.063 ns short.
        # Such a pin is only brought within 0.5 ns of the latest sink (the
        # skew limit of 0.7 ns less a margin for the new stages' nets; at
        # 0.55 ns the signoff run of ce129c2's flow found u_qmem0.u_a's clk0
        # 0.713 ns before the latest sink).
        if {$round == 0} {
            set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
            lassign [slice_clock] - - slice_latest
            foreach sink [clock_sinks] {
                lassign $sink group pin buffer
                if {$group eq "slices"} {
                    set latest [expr {max($latest, [trimmed_slice_arrival $pin $buffer $removals] + $slice_latest)}]
                }
            }
            set read_goal [expr {min($goal, $latest - 0.5)}]
            set capture_goal [expr {$latest - 0.15}]
        }
        set stages 0
        dict for {key arrival} $arrivals {
            lassign $key kind inst
            set gap [expr {$goal - $arrival}]
            if {$kind eq "pin" && [string match */clk0 [dict get $sink_pins $key]]} {
                set gap [expr {$read_goal - $arrival}]
            }
            if {$kind eq "capture"} {
                set gap [expr {$capture_goal - $arrival}]
            }
            if {$gap <= $tolerance} {
                continue
            }
            if {$kind eq "leaf"} {
                incr stages [leaf_stage $inst [lindex [dict get $leaves $inst] 0]]
                continue
            }
            set cell ""
            foreach {master delay} $stage_delay {
                if {$master ne "clkbuf_8" && $gap > $delay - 0.08} {
                    set cell $master
                    break
                }
            }
            if {$cell ne ""} {
                clock_stage $inst $cell
                incr stages
            }
        }
        utl::info FLW 953 [format "clock trim round %d: %d sinks from %.3f ns, target %.3f ns (clk0 pins %.3f ns, late captures %.3f ns), %d stages added" \
            $round [dict size $arrivals] $earliest $goal $read_goal $capture_goal $stages]
        incr added $stages
        if {$stages == 0} {
            break
        }
    }
    set ::trim_touched {}
    dict for {stage delay} $removals {
        lappend ::trim_touched [[$stage findITerm A] getNet]
        clock_unstage $stage
    }
    utl::info FLW 996 "clock trim: [dict size $removals] stages out of the slices' lines"
    return $added
}
