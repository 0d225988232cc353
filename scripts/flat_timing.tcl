source [file join [file dirname [info script]] flat_design.tcl]

set mode [require_setting FLAT_MODE]
set corner [require_setting FLAT_CORNER]
read_flat_design $corner
read_constraints [require_setting FLAT_SDC] $mode $corner

# worst and total negative slack
set figures [list $mode $corner]
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) >= 1.0} {
        error "no $check check is constrained in $mode at $corner"
    }
    set total [sta::total_negative_slack_cmd $side]
    dict set slack $check [sta::time_sta_ui $worst]
    lappend figures [format %.3f [sta::time_sta_ui $worst]] [format %.3f [sta::time_sta_ui $total]]
}

# worst paths of each group
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew capacitance input_pin} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew capacitance input_pin} -digits 3
report_checks -path_delay max -group_path_count 20 -format end -digits 3
report_checks -path_delay min -group_path_count 20 -format end -digits 3
set paths [sta::redirect_string_end]
foreach side {max min} {
    if {![regexp "Path Type: $side" $paths]} {
        error "the path report has no $side path"
    }
}

# In shift mode the scan enable is a tester input on clk that reaches the
# scan flops of both clocks: its setup and hold to each must be timed.
set scan_enable_lines {}
if {$mode eq "shift"} {
    sta::redirect_string_begin
    foreach clock {clk pclk} {
        foreach {check side} {setup max hold min} {
            set found [find_timing_paths -path_delay $side -from [get_ports scan_en] -to [get_clocks $clock]]
            if {![llength $found]} {
                sta::redirect_string_end
                error "no $check path from scan_en to $clock is timed in $mode at $corner"
            }
            set worst [get_property [lindex $found 0] slack]
            lappend scan_enable_lines [format "scan_en to %s %s: worst slack %.3f ns" $clock $check $worst]
            report_checks -path_delay $side -from [get_ports scan_en] -to [get_clocks $clock] -format full_clock_expanded -digits 3
        }
    }
    append paths "\n" [sta::redirect_string_end]
}

set report [require_setting FLAT_REPORT]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "flat timing of xbar_top with its four slices, $mode mode, $corner corner"
puts $channel [format "setup WNS %s ns, TNS %s ns; hold WNS %s ns, TNS %s ns" {*}[lrange $figures 2 end]]
foreach line $scan_enable_lines {
    puts $channel $line
}
puts $channel ""
puts $channel $paths
close $channel
set channel [open [file rootname $report].row w]
puts $channel $figures
close $channel

puts [format "flat timing %s %s: setup WNS %s ns, TNS %s ns; hold WNS %s ns, TNS %s ns" {*}$figures]
foreach line $scan_enable_lines {
    puts $line
}
if {[dict get $slack setup] < 0 || [dict get $slack hold] < 0} {
    puts "FAIL: negative slack in $mode at $corner, paths in $report"
    exit 1
}
