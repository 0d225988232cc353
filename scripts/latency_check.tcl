source [file join [file dirname [info script]] flat_design.tcl]

# Loads of a pin's net with their clock arrivals, taken on the timing
# graph, so that the hierarchy does not matter.
proc entry_arrivals {pin} {
    set found {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                set load [$edge to_pin]
                dict set found [get_full_name $load] [rise_arrival $load]
            }
        }
        $edges finish
    }
    return $found
}

set corner [require_setting FLAT_CORNER]
set figures [require_setting LATENCY_FIGURES]
set stage [require_setting LATENCY_STAGE]

# The slice alone, as its sign-off times it: the source latency that its
# SDC states for this corner, and the arrival at the cells on its clock
# pin, which adds the driving cell and wire that the SDC gives the pin.
if {$stage eq "slice"} {
    read_corner_libraries $corner
    read_verilog [require_file [require_setting FLAT_SLICE_NETLIST]]
    link_design xbar_slice
    read_spef [require_file [require_setting FLAT_SLICE_SPEF]]
    check_annotation
    read_constraints [require_setting SLICE_SDC] func $corner

    file mkdir [file dirname $figures]
    set written $figures.sdc
    write_sdc -no_timestamp $written
    set channel [open $written]
    set stated {}
    foreach line [split [read $channel] "\n"] {
        if {![string match *set_clock_latency* $line]} {
            continue
        }
        if {![regexp {^set_clock_latency -source( -(rise|fall|min|max))* (-?[0-9.]+) \[get_clocks \{clk\}\]$} $line -> - - value]} {
            error "unparsed clock latency in the slice's constraints: $line"
        }
        lappend stated $value
    }
    close $channel
    if {![llength $stated]} {
        error "the slice's constraints state no source latency for clk at $corner"
    }

    set port [sta::get_port_pin [get_ports clk]]
    set entries [entry_arrivals $port]
    if {![dict size $entries]} {
        error "the slice's clock pin drives no cell"
    }
    set channel [open $figures w]
    puts $channel [list stated [lsort -real -unique $stated]]
    dict for {name arrival} $entries {
        puts $channel [list entry $name $arrival]
    }
    close $channel
    puts "slice at $corner: stated source latency [join [lsort -real -unique $stated] /] ns, [dict size $entries] cells on the clock pin"
    exit 0
}
if {$stage ne "flat"} {
    error "LATENCY_STAGE is $stage, not slice or flat"
}

set channel [open [require_file $figures]]
set stated {}
set entries {}
foreach line [split [read $channel] "\n"] {
    switch -- [lindex $line 0] {
        stated {set stated [lindex $line 1]}
        entry {dict set entries [lindex $line 1] [lindex $line 2]}
        "" {}
        default {error "unparsed line in $figures: $line"}
    }
}
close $channel
if {![llength $stated] || ![dict size $entries]} {
    error "$figures lacks the slice's stated latency or its clock cells"
}

set design [read_flat_design $corner]
read_constraints [require_setting FLAT_SDC] func $corner

# Both analyses are compared at the cells on each slice's clock pin.
set limit 0.3
set table {}
set failures {}
foreach slice [dict get $design slices] {
    set worst {}
    dict for {name alone} $entries {
        set flat [rise_arrival [get_pins $slice/$name]]
        if {![llength $worst] || abs($flat - $alone) > abs([lindex $worst 2] - [lindex $worst 1])} {
            set worst [list $name $alone $flat]
        }
    }
    lassign $worst name alone flat
    set difference [expr {$flat - $alone}]
    lappend table [list $slice [join [lmap value $stated {format %.3f $value}] /] [format %.3f $alone] [format %.3f $flat] [format %+.3f $difference]]
    if {abs($difference) > $limit} {
        lappend failures "$slice/$name flat [format %.3f $flat] ns, alone [format %.3f $alone] ns"
    }
}

set report [require_setting FLAT_REPORT]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Clock latency at each slice's clock pin, $corner corner"
puts $channel ""
set heading {instance "stated (ns)" "slice alone (ns)" "flat (ns)" "difference (ns)"}
set widths [lmap title $heading {string length $title}]
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts $channel $rule
puts $channel [join $heading "  "]
puts $channel $rule
foreach row $table {
    puts $channel [join [lmap cell $row width $widths {format %*s $width $cell}] "  "]
}
puts $channel $rule
puts $channel ""
puts $channel "Stated is the source latency in the slice's constraints. The arrivals are taken"
puts $channel "at the cells on the slice's clock pin ([join [dict keys $entries] {, }]), where the slice"
puts $channel "alone adds the driving cell and wire that its constraints give the pin."
close $channel

foreach row $table {
    puts [format "%s at %s: stated %s ns, slice alone %s ns, flat %s ns, difference %s ns" [lindex $row 0] $corner {*}[lrange $row 1 end]]
}
if {[llength $failures]} {
    puts "FAIL: clock latency at $corner differs by more than $limit ns: [join $failures {; }]"
    exit 1
}
