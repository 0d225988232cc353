proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path]} {
        error "missing file $path ($name)"
    }
    return $path
}

# Runs a command with its report captured, and fails on any warning or
# error in it that the allowed patterns do not match, since a name that the
# tool cannot match leaves a part of the design without its data.
proc clean {what command {allowed {}}} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$code} {
        error "$what: $result"
    }
    set problems {}
    foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $text] {
        set known 0
        foreach pattern $allowed {
            if {[string match $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            lappend problems $line
        }
    }
    if {[llength $problems]} {
        error "$what: [llength $problems] warnings, first: [lrange $problems 0 4]"
    }
    return $text
}

# loads of a driver, counted on the timing graph, across the hierarchy
proc load_count {pin} {
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
    }
    return $loads
}

proc milliwatts {watts} {
    return [format %.3f [expr {$watts * 1000.0}]]
}

# OpenSTA gives the clock's own activity, and not the simulated one, to
# pins that only a clock source reaches. That is right for a pin on the
# free-running part of a tree, reached through buffers and inverters alone,
# and wrong behind a clock gate.
proc free_running {pin} {
    global free_running_pins clock_sources
    set name [get_full_name $pin]
    if {[info exists free_running_pins($name)]} {
        return $free_running_pins($name)
    }
    if {[get_property $pin is_port]} {
        set free_running_pins($name) [expr {$name in $clock_sources}]
        return $free_running_pins($name)
    }
    set free_running_pins($name) 0
    set sources 0
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set role [$edge role]
            if {$role ne "wire" && $role ne "combinational"} {
                continue
            }
            set cell [get_property [$pin instance] liberty_cell]
            if {$role eq "combinational" && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
                $edges finish
                return 0
            }
            if {![free_running [[$edge from] pin]]} {
                $edges finish
                return 0
            }
            incr sources
        }
        $edges finish
    }
    set free_running_pins($name) [expr {$sources > 0}]
    return $free_running_pins($name)
}

# A cell's unit is the rtl instance path in its name, up to the last
# divider of the synthesized hierarchy, else its first instance or its
# register. Cells that the flow named are grouped by their name, numbers
# aside (placeN, clkbuf_N_clk).
proc unit_of {name} {
    set prefix ""
    if {[regexp {^(u_slice\d+)/(.*)$} $name -> slice name]} {
        set prefix $slice/
    }
    set name [string map {\\ {}} $name]
    set divider [string last "/" $name]
    if {$divider > 0} {
        set unit [string range $name 0 [expr {$divider - 1}]]
    } elseif {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    } elseif {[regexp {^([A-Za-z][A-Za-z0-9_]*?)[\[$]} $name -> unit]} {
    } else {
        set unit [regsub -all {[0-9]+} $name N]
    }
    return $prefix$unit
}

proc read_design {} {
    set liberty [input_file POWER_LIBERTY]
    read_liberty $liberty

    # OpenSTA reaches a macro's outputs only over its clock-to-output arcs,
    # which its activity propagation does not cross, so the read data and
    # the logic that only it feeds would get no activity at all. As empty
    # modules the macros leave those nets undriven, and their loads take the
    # simulated activity. The macros' own power and pin loads are left out.
    read_verilog [input_file POWER_MACRO_MODEL]
    read_verilog [input_file POWER_SLICE_NETLIST]
    read_verilog [input_file POWER_TOP_NETLIST]
    clean "link" {link_design xbar_top}

    set slices {}
    set macros {}
    set cells {}
    set others {}
    foreach cell [get_cells -hierarchical *] {
        set master [get_property $cell ref_name]
        set name [get_full_name $cell]
        if {[get_property $cell is_hierarchical]} {
            switch -- $master {
                xbar_slice {lappend slices $name}
                sky130_sram_2kbyte_1rw1r_32x512_8 {lappend macros $name}
                default {lappend others "$name ($master)"}
            }
        } elseif {[get_property $cell liberty_cell] ne "NULL" && [string match sky130_fd_sc_hd__* $master]} {
            lappend cells $cell
        } else {
            lappend others "$name ($master)"
        }
    }
    if {[llength $others]} {
        error "instances that are neither standard cells, slices nor queue macros: [lrange $others 0 9]"
    }
    set slices [lsort $slices]
    if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
        error "expected the slice netlist in u_slice0 to u_slice3, found: $slices"
    }
    if {[llength $macros] != 8} {
        error "expected 8 queue macros, found [llength $macros]"
    }
    puts "design: xbar_top, 4 slices, 8 queue macros (left out), [llength $cells] standard cells, [file tail $liberty]"

    # The constraints derate the queue macros' Liberty cell, which is not read.
    clean "constraints" {read_sdc [input_file POWER_SDC]} {"*cell 'sky130_sram_2kbyte_1rw1r_32x512_8' not found*"}
    clean "top parasitics" {read_spef [input_file POWER_TOP_SPEF]}
    foreach slice $slices {
        clean "$slice parasitics" {read_spef -path $slice [input_file POWER_SLICE_SPEF]}
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set heading ""
    set listed {}
    set counts {}
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count heading]} {
            dict set listed $heading {}
            dict set counts $heading $count
        } elseif {$heading ne "" && [regexp {^ +(\S+)$} $line -> name]} {
            dict lappend listed $heading $name
        } elseif {[string trim $line] ne ""} {
            error "unparsed line in the parasitic annotation report: $line"
        }
    }
    foreach heading {unannotated "partially unannotated"} {
        if {![dict exists $counts $heading] || [dict get $counts $heading] != [llength [dict get $listed $heading]]} {
            error "the parasitic annotation report does not list its $heading drivers"
        }
    }

    # Tie cells drive constants, and unused ports and the clock tree's
    # dummy loads drive nothing, so none of them needs parasitics.
    set missing [dict get $listed "partially unannotated"]
    foreach name [dict get $listed unannotated] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [sta::get_port_pin [get_ports -quiet $name]]
        } elseif {[string match sky130_fd_sc_hd__conb_* [get_property [$pin instance] ref_name]]} {
            continue
        }
        if {[load_count $pin] > 0} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        error "nets without parasitics: [llength $missing], first: [lrange $missing 0 9]"
    }
    puts "parasitics: every net but [dict get $counts unannotated] from tie cells and drivers without loads"
    return $cells
}

proc measure {cells window vcd scope} {
    set text [clean "$window activity" {read_vcd -scope $scope $vcd}]
    if {![regexp {Annotated (\d+) pin activities} $text -> annotated]} {
        error "$window activity: unparsed reader output: $text"
    }

    # Every pin of every standard cell, the clock trees' buffers and gates
    # included, must take its activity from the simulation, be held constant
    # by the constraints, or lie on a free-running clock net.
    set origins {}
    set missing {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "internal"} {
                continue
            }
            set origin [lindex [get_property $pin activity] 2]
            if {$origin eq "clock" && [free_running $pin]} {
                set origin "free-running clock"
            } elseif {$origin ne "vcd" && $origin ne "constant"} {
                lappend missing "[get_full_name $pin] ($origin)"
            }
            dict incr origins $origin
        }
    }
    if {[llength $missing]} {
        error "$window window: [llength $missing] standard cell pins have no simulated activity, first: [lrange $missing 0 9]"
    }
    puts "$window window: $annotated pins annotated; standard cell pins by the origin of their activity: $origins"

    set scene [sta::cmd_scene]
    set groups [sta::design_power $scene]
    if {[llength $groups] != 24} {
        error "$window window: unexpected design power list: $groups"
    }
    set power {}
    foreach {group offset} {total 3 register 7 combinational 11 clock 15 macro 19 pad 23} {
        dict set power $group [lindex $groups $offset]
    }
    if {[dict get $power macro] != 0.0 || [dict get $power pad] != 0.0} {
        error "$window window: power outside the standard cells: $power"
    }

    set units {}
    set instances {}
    foreach cell $cells {
        set watts [lindex [sta::instance_power $cell $scene] 3]
        set name [get_full_name $cell]
        set unit [unit_of $name]
        if {[dict exists $units $unit]} {
            dict set units $unit [expr {[dict get $units $unit] + $watts}]
        } else {
            dict set units $unit $watts
        }
        lappend instances [list $name [get_property $cell ref_name] $watts]
    }
    set sum [tcl::mathop::+ {*}[dict values $units]]
    if {abs($sum - [dict get $power total]) > 0.001 * [dict get $power total]} {
        error "$window window: the cells sum to [milliwatts $sum] mW, the design to [milliwatts [dict get $power total]] mW"
    }
    return [dict create power $power units $units instances $instances]
}

proc report {results limit} {
    set busy [dict get $results busy power]
    set idle [dict get $results idle power]
    puts ""
    puts [format "%-24s %12s %12s" "power, mW" busy idle]
    foreach {group label} {clock "clock network" register "registers" combinational "combinational" total "standard cells"} {
        puts [format "%-24s %12s %12s" $label [milliwatts [dict get $busy $group]] [milliwatts [dict get $idle $group]]]
    }
    set ratio [expr {[dict get $idle total] / [dict get $busy total]}]

    puts ""
    puts [format "%-56s %10s %10s %7s" "largest units when idle" "idle, mW" "busy, mW" "share"]
    set busy_units [dict get $results busy units]
    set order [lsort -real -decreasing -stride 2 -index 1 [dict get $results idle units]]
    foreach {unit watts} [lrange $order 0 39] {
        puts [format "%-56s %10s %10s %6.1f%%" $unit [milliwatts $watts] [milliwatts [dict get $busy_units $unit]] \
            [expr {100.0 * $watts / [dict get $idle total]}]]
    }

    puts ""
    puts [format "%-72s %-28s %10s" "largest cells when idle" "cell" "idle, mW"]
    set order [lsort -real -decreasing -index 2 [dict get $results idle instances]]
    foreach entry [lrange $order 0 9] {
        lassign $entry name master watts
        puts [format "%-72s %-28s %10s" $name $master [milliwatts $watts]]
    }

    puts ""
    set figures "idle [milliwatts [dict get $idle total]] mW, busy [milliwatts [dict get $busy total]] mW, ratio [format %.4f $ratio]"
    if {$ratio > $limit} {
        puts "IDLE POWER FAIL: $figures, over the limit of $limit"
        return 1
    }
    puts "IDLE POWER PASS: $figures, within the limit of $limit"
    return 0
}

if {[catch {
    set limit [setting POWER_LIMIT]
    if {![string is double -strict $limit] || $limit <= 0} {
        error "POWER_LIMIT is not a positive number: $limit"
    }
    set cells [read_design]
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set results {}
    foreach window {busy idle} {
        set vcd [setting POWER_WINDOWS]/$window.vcd
        if {![file isfile $vcd]} {
            error "missing file $vcd"
        }
        dict set results $window [measure $cells $window $vcd [setting POWER_SCOPE]]
    }
    set status [report $results $limit]
} message]} {
    puts "IDLE POWER ERROR: $message"
    exit 1
}
exit $status
