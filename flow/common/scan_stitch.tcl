set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through buffers, inverters and gates
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 30} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 920 "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}

# scan flops by clock domain, with their places
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
        continue
    }
    set port [scan_clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        utl::error FLW 921 "scan: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Each chain takes an equal share of its domain's flops, in order of x, and
# runs through them column by column, up one column and down the next,
# starting at the column nearest its scan input.
set column_width 20.0
set report {}
foreach chain $scan_chains {
    lassign $chain index domain part parts
    if {![dict exists $domains $domain]} {
        utl::error FLW 922 "scan: no flops clocked from $domain"
    }
    set flops [lsort -real -index 1 [dict get $domains $domain]]
    set share [expr {int(ceil(double([llength $flops]) / $parts))}]
    set flops [lrange $flops [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]

    set input_net [scan_port_net $block "scan_in\[$index\]"]
    set input_pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
    set input_x [expr {double([[$input_pin getBBox] xMin]) / $dbu}]

    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {int(abs([lindex $flop 1] - $input_x) / $column_width)}] $flop
    }
    set ordered {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set members [lsort -real -index 2 [dict get $columns $column]]
        if {!$upward} {
            set members [lreverse $members]
        }
        lappend ordered {*}$members
        set upward [expr {!$upward}]
    }

    # a chain never ends on a synchronizer's first stage
    for {set tries 0} {[regexp {sync[./]first} [[lindex $ordered end 0] getName]]} {incr tries} {
        if {$tries >= [llength $ordered]} {
            utl::error FLW 923 "scan: chain $index holds only synchronizer stages"
        }
        set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
    }

    set previous $input_net
    foreach flop $ordered {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [scan_output_net $block $inst]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$output eq "NULL"} {
        utl::error FLW 924 "scan: no port scan_out\[$index\]"
    }
    set tie [$output getNet]
    $output disconnect
    $output connect $previous

    # the tie cell that held the output low goes once nothing else uses it
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
        set ties {}
        set loads 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbNet_destroy $tie
            foreach tie_cell $ties {
                set used 0
                foreach iterm [$tie_cell getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $tie_cell
                }
            }
        }
    }

    lappend report [format "chain %d  %s  %d flops  first %s  last %s" $index $domain [llength $ordered] \
        [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
}

set chain_report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $chain_report [join $report "\n"]
close $chain_report
foreach line $report {
    utl::info FLW 925 "scan: $line"
}
