source [file join [file dirname [info script]] flat_design.tcl]

set corner [require_setting FLAT_CORNER]
set design [read_flat_design $corner]
read_constraints [require_setting FLAT_SDC] func $corner

# Register clock pins, grouped by level and clock. Clock gates are no
# sinks, and the macros, which the timer counts as registers, are taken
# alone below.
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
        continue
    }
    set name [get_full_name $pin]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] != 1} {
        lappend unclocked "$name ($clocks)"
        continue
    }
    set level top
    regexp {^(u_slice[0-9]+)/} $name -> level
    dict lappend sinks "$level $clocks" $name [rise_arrival $pin]
}
if {[llength $unclocked]} {
    error "[llength $unclocked] register clock pins see no clock or several, first: [lrange $unclocked 0 4]"
}

# The macros register their inputs on the rising edge of clk0 and clk1.
set macro_pins {}
foreach memory [dict get $design memories] {
    foreach port {clk0 clk1} {
        set pin [get_pins $memory/$port]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {$clocks ne "clk"} {
            error "[get_full_name $pin] is clocked by '$clocks', not clk"
        }
        dict set macro_pins [get_full_name $pin] [rise_arrival $pin]
    }
}

set rows {}
foreach slice [dict get $design slices] {
    if {![dict exists $sinks "$slice clk"]} {
        error "no register of $slice is clocked by clk"
    }
    lappend rows "$slice registers" [dict get $sinks "$slice clk"]
}
foreach clock {clk pclk} {
    if {![dict exists $sinks "top $clock"]} {
        error "no top register is clocked by $clock"
    }
}
lappend rows "top registers" [dict get $sinks "top clk"]
dict for {pin arrival} $macro_pins {
    lappend rows $pin [list $pin $arrival]
}
set domain $macro_pins
dict for {key pins} $sinks {
    if {[lindex $key 1] eq "clk"} {
        lappend domain {*}$pins
    }
}
lappend rows "whole clk domain" $domain
lappend rows "pclk registers (top)" [dict get $sinks "top pclk"]

# one row a group: sinks, insertion and skew
set table {}
foreach {label pins} $rows {
    set arrivals [dict values $pins]
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend table [list $label [dict size $pins] [format %.3f $least] [format %.3f $mean] [format %.3f $most] [format %.3f [expr {$most - $least}]]]
}

# reStructuredText simple table
set heading {sinks pins "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"}
set widths {}
foreach column {0 1 2 3 4 5} {
    set width [string length [lindex $heading $column]]
    foreach row $table {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set lines [list $rule]
foreach row [concat [list $heading] $table] {
    set cells {}
    foreach cell $row width $widths column {0 1 2 3 4 5} {
        lappend cells [format [expr {$column == 0 ? "%-*s" : "%*s"}] $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} {
        lappend lines $rule
    }
}
lappend lines $rule

# latest and earliest sinks of clk
set ranked [lsort -real -stride 2 -index 1 -decreasing $domain]
set extremes {}
foreach {pin arrival} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
    lappend extremes [format "   %7.3f ns  %s" $arrival $pin]
}

set report [require_setting FLAT_REPORT]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Clock arrival at the $corner corner, functional mode, flat on extracted parasitics"
puts $channel ""
puts $channel [join $lines "\n"]
puts $channel ""
puts $channel "Latest and earliest sinks of clk:"
puts $channel ""
puts $channel [join $extremes "\n"]
puts $channel ""
close $channel
puts [join $lines "\n"]

# the specification's clock targets
set insertion_limit 6.0
set skew_limit 0.7
set failures {}
set late {}
dict for {key pins} $sinks {
    dict for {pin arrival} $pins {
        if {$arrival > $insertion_limit} {
            lappend late $pin $arrival
        }
    }
}
dict for {pin arrival} $macro_pins {
    if {$arrival > $insertion_limit} {
        lappend late $pin $arrival
    }
}
if {[llength $late]} {
    set late [lsort -real -stride 2 -index 1 -decreasing $late]
    lappend failures [format "%d clock pins later than %.1f ns, latest %s at %.3f ns" [expr {[llength $late] / 2}] $insertion_limit {*}[lrange $late 0 1]]
}
set domain_skew [lindex [lsearch -inline -index 0 $table "whole clk domain"] 5]
if {$domain_skew > $skew_limit} {
    lappend failures [format "clk skew %s ns above %.1f ns, earliest %s, latest %s" $domain_skew $skew_limit [lindex $ranked end-1] [lindex $ranked 0]]
}
if {[llength $failures]} {
    puts "FAIL: clock report at $corner: [join $failures {; }]"
    exit 1
}
puts "clock report at $corner: every clock pin within $insertion_limit ns, clk skew $domain_skew ns"
