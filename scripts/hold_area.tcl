source [file join [file dirname [info script]] flat_design.tcl]

set level [require_setting HOLD_LEVEL]
set database [require_file [require_setting HOLD_ODB]]
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Hold repair names its buffers holdN, under the instance path of the
# module that it put them in.
set area [dict create cells 0.0 hold 0.0 fill 0.0 decap 0.0 tap 0.0 macro 0.0]
set count [dict create cells 0 hold 0 fill 0 decap 0 tap 0 macro 0]
set not_buffers {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {![regexp {__(fill|decap|tap)} $name -> group]} {
        set group [expr {[string match BLOCK* [$master getType]] ? "macro" : "cells"}]
    }
    if {$group eq "cells" && [regexp {(^|/)hold[0-9]+$} [$instance getName]]} {
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $name]} {
            lappend not_buffers "[$instance getName] ($name)"
        }
        dict set area hold [expr {[dict get $area hold] + $size}]
        dict incr count hold
    }
    dict set area $group [expr {[dict get $area $group] + $size}]
    dict incr count $group
}
if {[llength $not_buffers]} {
    error "instances named as hold buffers that are no buffers: [lrange $not_buffers 0 4]"
}
if {[dict get $count cells] == 0} {
    error "$database holds no standard cells"
}

# The flow's logs give the number that hold repair inserted, so that a
# change of naming cannot pass as a design without hold buffers.
set logs [lsearch -all -inline -not [glob -nocomplain -directory [require_setting HOLD_LOGS] *.log] *.tmp.log]
if {![llength $logs]} {
    error "no flow logs in $::env(HOLD_LOGS)"
}
set inserted 0
foreach log $logs {
    set channel [open $log]
    foreach {- number} [regexp -all -inline {Inserted (\d+) hold buffers} [read $channel]] {
        incr inserted $number
    }
    close $channel
}
if {$inserted > 0 && [dict get $count hold] == 0} {
    error "the flow's logs report $inserted hold buffers, but no instance of $database is named holdN"
}

set percent [expr {100.0 * [dict get $area hold] / [dict get $area cells]}]
set result [list $level [dict get $count cells] [format %.1f [dict get $area cells]] [dict get $count hold] [format %.1f [dict get $area hold]] [format %.2f $percent] $inserted]
set channel [open [require_setting HOLD_RESULT] w]
puts $channel $result
close $channel

puts [format "%s: %d hold buffers of %.1f um2 in %d standard cells of %.1f um2, %.2f%%" $level [dict get $count hold] [dict get $area hold] [dict get $count cells] [dict get $area cells] $percent]
puts [format "left out: %d fill, %d decap, %d tap cells, %d macros; the flow's logs report %d hold buffers inserted" [dict get $count fill] [dict get $count decap] [dict get $count tap] [dict get $count macro] $inserted]

# the specification's limit
set limit 8.0
if {$percent >= $limit} {
    puts "FAIL: hold buffers take [format %.2f $percent]% of the standard-cell area of $level, at or above $limit%"
    exit 1
}
