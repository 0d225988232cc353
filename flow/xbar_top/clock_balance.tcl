# Balance of the top's clock: the top's registers, each queue macro pin and
# each slice's registers (its pin plus the insertion that its timing view
# gives) should arrive together. Whatever arrives early gets one delay stage
# more in each round: in front of its pin's buffer, or for the registers in
# front of the buffer that feeds the register tree (clock_port). clock.tcl
# balances on placement estimates once it has built the feed lines;
# route.tcl balances again on the first global route, whose detours the
# estimates cannot see (on the route of commit 07adfe5's flow the east
# slices' pins arrived 0.6 to 0.8 ns later than balanced).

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
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# The slice's insertion, the mean of its view's shortest and longest clock
# tree paths at the slow corner, and the arrival at its clock pin that its
# own constraints state for that corner.
proc slice_clock {} {
    set view [open $::env(SLICE_SLOW_LIB)]
    set text [read $view]
    close $view
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> earliest]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> latest]} {
        utl::error FLW 935 "clock: no clock tree path in $::env(SLICE_SLOW_LIB)"
    }
    set sdc [open $::env(SLICE_SDC)]
    set text [read $sdc]
    close $sdc
    if {![regexp {dict get \{slow ([0-9.]+) } $text -> pin_arrival]} {
        utl::error FLW 937 "clock: no slow pin arrival in $::env(SLICE_SDC)"
    }
    return [list [expr {($earliest + $latest) / 2}] $pin_arrival]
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

# parasitics: placement, or global_routing (the stages then route
# incrementally)
proc clock_balance {parasitics} {
    set block [ord::get_db_block]
    lassign [slice_clock] slice_insertion slice_pin
    # The common arrival is at least the slice's stated pin arrival plus its
    # insertion, so that no slice pin arrives early against the constraints
    # that its own sign-off read.
    set floor [expr {$slice_pin + $slice_insertion}]
    set sinks [clock_sinks]
    set port_buffer [$block findInst clock_port]
    if {$port_buffer eq "NULL"} {
        utl::error FLW 939 "clock: no clock_port buffer"
    }
    set stage_delay {clkdlybuf4s50_2 0.85 clkbuf_2 0.18}
    set tolerance 0.08
    for {set round 0} {$round < 20} {incr round} {
        estimate_parasitics -$parasitics
        set arrivals [dict create registers [register_arrival]]
        foreach sink $sinks {
            lassign $sink group pin buffer
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            if {$group eq "slices"} {
                set arrival [expr {$arrival + $slice_insertion}]
            }
            dict set arrivals $buffer $arrival
        }
        # On the global route, delay stages that the placement's balance put
        # in can come out again, so the common arrival is the latest that a
        # group reaches with all of its own stages out. On placement
        # estimates stages are only added, as before.
        set target $floor
        set stages [dict create]
        dict for {key arrival} $arrivals {
            if {$parasitics eq "global_routing"} {
                dict set stages $key [clock_stages_before [expr {$key eq "registers" ? $port_buffer : $key}]]
            } else {
                dict set stages $key {}
            }
            set removable 0.0
            foreach stage [dict get $stages $key] {
                set removable [expr {$removable + [stage_delay_of $stage $stage_delay]}]
            }
            set target [expr {max($target, $arrival - $removable)}]
        }
        if {$parasitics eq "global_routing"} {
            # Stages go in on placement estimates: on global-route
            # parasitics each insert_buffer reroutes its nets at once, which
            # took over ten minutes a stage on the congested top.
            estimate_parasitics -placement
            global_route -start_incremental
        }
        set added 0
        set removed 0
        dict for {key arrival} $arrivals {
            set gap [expr {$target - $arrival}]
            # A late group loses its nearest stage that is shorter than twice
            # its lateness, so that it then lies nearer the target; smaller
            # stages make up any difference in the next rounds.
            if {$gap < -$tolerance / 2} {
                foreach stage [dict get $stages $key] {
                    if {[stage_delay_of $stage $stage_delay] < -2 * $gap} {
                        clock_unstage $stage
                        incr removed
                        break
                    }
                }
                continue
            }
            set cell ""
            foreach {master delay} $stage_delay {
                if {$gap > $delay + $tolerance / 2} {
                    set cell $master
                    break
                }
            }
            if {$cell eq ""} {
                continue
            }
            if {$key eq "registers"} {
                clock_stage $port_buffer $cell
            } else {
                clock_stage $key $cell
            }
            incr added
        }
        utl::info FLW 931 [format "clock: %s round %d, target %.3f ns, registers %.3f ns, %d stages added, %d removed" \
            $parasitics $round $target [dict get $arrivals registers] $added $removed]
        if {$added + $removed > 0} {
            global_connect
            detailed_placement
        }
        if {$parasitics eq "global_routing"} {
            global_route -end_incremental
        }
        if {$added + $removed == 0} {
            break
        }
    }
    estimate_parasitics -$parasitics
    foreach sink $sinks {
        lassign $sink group pin
        utl::info FLW 932 [format "clock: %-40s %.3f ns" $pin [get_property [get_pins $pin] arrival_max_rise]]
    }
    utl::info FLW 933 [format "clock: top registers %.3f ns, slice insertion %.3f ns" [register_arrival] $slice_insertion]
}
