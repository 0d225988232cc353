set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions and queue macros, found by their masters
set slices {}
set macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        xbar_slice {
            lappend slices $inst
        }
        sky130_sram_2kbyte_1rw1r_32x512_8 {
            lappend macros $inst
        }
    }
}
if {[llength $slices] != 4 || [llength $macros] != 8} {
    utl::error FLW 920 "expected 4 slices and 8 queue macros, found [llength $slices] and [llength $macros]"
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the net of an instance pin, and the pins of other instances on it
proc peers {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend found $iterm
        }
    }
    return $found
}

# A slice's index is its lane's: the top port on its rx_data[0].
set slice_of {}
foreach slice $slices {
    set net [[$slice findITerm {rx_data[0]}] getNet]
    foreach bterm [$net getBTerms] {
        if {[regexp {^rx(\d)_data} [$bterm getName] -> index]} {
            dict set slice_of $index $slice
        }
    }
}

# A macro belongs to the slice that its read data feeds: macro a holds
# queue entry bits 31 to 0, macro b bits 44 to 32.
set macro_of {}
foreach macro $macros {
    foreach iterm [peers $macro {dout1[0]}] {
        if {[regexp {^voq_rd_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            dict for {index slice} $slice_of {
                if {[$iterm getInst] eq $slice} {
                    dict set macro_of $index [expr {$bit < 32 ? "a" : "b"}] $macro
                }
            }
        }
    }
}

# outline
# Each row holds two slices 35 um apart at most. Under each slice stand its
# macros, with a channel as wide between them, and the slice overhangs the
# spine between the pairs. The middle channel between the macro rows holds
# the memory muxes, the scrubber and the apb slave. Gaps are planned at 34 um
# because place_macro snaps each instance to the site and track grid. The
# middle channel also holds the route table (see fences below). At 100 and
# 140 um it had no room for the table, and its wires overflowed.
set slice_master [[lindex $slices 0] getMaster]
set macro_master [[lindex $macros 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set gap 34.0
set side 35.0
set lane_edge 20.0
set middle 320.0

set die_width [expr {2 * $side + 2 * $slice_width + $gap}]
set die_height [expr {2 * $lane_edge + 2 * ($slice_height + $gap + $macro_height) + $middle}]
utl::info FLW 921 [format "top: %.1f x %.1f um" $die_width $die_height]
set core_margin 5.0
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# slices, mirrored so that the spine end and the inner edge face the spine
# and the macros
set north_row [expr {$die_height - $lane_edge - $slice_height}]
set south_row $lane_edge
set east_column [expr {$side + $slice_width + $gap}]
set slice_place [dict create \
    0 [list $side $north_row R0] \
    1 [list $east_column $north_row MY] \
    2 [list $side $south_row MX] \
    3 [list $east_column $south_row R180]]
dict for {index spot} $slice_place {
    lassign $spot x y orient
    place_macro -macro_name [[dict get $slice_of $index] getName] -location [list $x $y] -orientation $orient
}

# Macros keep their own orientation family, so that their vertical met4 rings
# meet the horizontal met5 straps. The read port faces the slice. A macro's
# read edge lies 0.8 um above a multiple of 6.9 um, which routed where other
# offsets overflowed, and as far from its slice as the 35 um limit allows:
# planned at 34 um, the north gaps came out at 27.9 um against 34.1 in the
# south, and the flow's global route overflowed almost only there (891).
proc pin_edge {limit direction} {
    set step 6.9
    set grid [expr {floor(($limit - 0.8) / $step) * $step + 0.8}]
    if {$direction > 0 && $grid < $limit} {
        set grid [expr {$grid + $step}]
    }
    return $grid
}
set channel_limit 35.0
set north_macros [expr {[pin_edge [expr {$north_row - $channel_limit}] 1] - $macro_height}]
set south_macros [pin_edge [expr {$south_row + $slice_height + $channel_limit}] -1]
set west_pair $side
set east_pair [expr {$die_width - $side - 2 * $macro_width - $gap}]
set macro_place [dict create \
    0 [list $west_pair $north_macros R0] \
    1 [list $east_pair $north_macros MY] \
    2 [list $west_pair $south_macros MX] \
    3 [list $east_pair $south_macros R180]]
dict for {index spot} $macro_place {
    lassign $spot x y orient
    set a_first [expr {$orient in {R0 MX}}]
    set near_x [expr {$x + $macro_width + $gap}]
    set a_x [expr {$a_first ? $x : $near_x}]
    set b_x [expr {$a_first ? $near_x : $x}]
    place_macro -macro_name [[dict get $macro_of $index a] getName] -location [list $a_x $y] -orientation $orient
    place_macro -macro_name [[dict get $macro_of $index b] getName] -location [list $b_x $y] -orientation $orient
}

# pins, each snapped to its track
suppress_message PPL 70

proc spread {ports edge from to layer} {
    set count [llength $ports]
    set step [expr {($to - $from) / max(1, $count - 1)}]
    foreach port $ports {
        set at [expr {$edge eq "west" ? [list 0 $from] : [list $from $edge]}]
        place_pin -pin_name $port -layer $layer -pin_size {0.30 1.0} -location $at -force_to_die_boundary
        set from [expr {$from + $step}]
    }
}

proc names {pattern} {
    set found {}
    foreach port [get_ports $pattern] {
        lappend found [get_full_name $port]
    }
    return $found
}

# Lane pins stand straight over or under the slice pins that they feed.
foreach bterm [$block getBTerms] {
    if {![regexp {^(rx|tx)\d_} [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "xbar_slice"} {
            continue
        }
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {[[$inst getBBox] yMin] > [[$block getDieArea] yMax] / 2 ? $die_height : 0.0}]
        place_pin -pin_name [$bterm getName] -layer met2 -pin_size {0.30 1.0} -location [list $x $y] -force_to_die_boundary
    }
}

# West edge: apb, clocks and resets at the middle channel, with the clock
# at its centre, each slice's scan chains beside it, and the top's chains
# and test pins at the middle too.
set middle_low [expr {$south_macros + $macro_height}]
set middle_high $north_macros
set apb_inputs [names {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [names {apb_rdata* apb_ready apb_slverr}]
set top_test [names {scan_en scan_mode scan_in[16] scan_in[17] scan_in[18] scan_out[16] scan_out[17] scan_out[18]}]
spread [concat $apb_inputs pclk presetn clk rst_n $apb_outputs $top_test] west \
    [expr {$middle_low + 2.0}] [expr {$middle_high - 2.0}] met3
dict for {index spot} $slice_place {
    lassign $spot x y
    set chains {}
    for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
        lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set low [expr {$y + ($index % 2) * $slice_height / 2 + 10.0}]
    spread $chains west $low [expr {$low + $slice_height / 2 - 20.0}] met3
}

# lane strips
# The lane port buffers stand in the lane strips, at their pins (ports.tcl).
# A strip keeps the rows that stand 5 um or more from its slices: the
# slices' power grid keeps a halo of up to 5.04 um round them (pdn.tcl),
# where the rails are cut. The rails of the rows kept are fed through the
# met4 straps in the margins and between the slices. Global placement keeps
# other cells out of the strips (below).
set strip_clearance 5.0
set strip_south [expr {$south_row - $strip_clearance}]
set strip_north [expr {$north_row + $slice_height + $strip_clearance}]
foreach row [$block getRows] {
    set low [microns [[$row getBBox] yMin]]
    set high [microns [[$row getBBox] yMax]]
    if {($high <= $south_row && $high > $strip_south) || ($low >= $north_row + $slice_height && $low < $strip_north)} {
        odb::dbRow_destroy $row
    }
}

# channels kept clear
# Global placement keeps the top's cells out of the narrow channels: the
# margins and the gaps beside the macros and between the slices of a row.
# Those channels carry the wires between the slices, the macros and the
# middle channel. Each is a region that holds no group, which the placer
# keeps clear while the legalizer may still put repair buffers there, as
# with a soft blockage. The placer counts every blockage against a fence's
# free area, so blockages would leave the fences below no room.
proc keep_clear {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block channel_[llength [$block getRegions]]]
    odb::dbBox_create $region [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}] [expr {int($x2 * $dbu)}] [expr {int($y2 * $dbu)}]
}
keep_clear $side 0 [expr {$die_width - $side}] $south_row
keep_clear $side [expr {$north_row + $slice_height}] [expr {$die_width - $side}] $die_height
foreach {low high} [list 0 $middle_low $middle_high $die_height] {
    keep_clear 0 $low $side $high
    keep_clear [expr {$die_width - $side}] $low $die_width $high
}
foreach y [list $north_row $south_row] {
    keep_clear [expr {$side + $slice_width}] $y $east_column [expr {$y + $slice_height}]
}
foreach y [list $north_macros $south_macros] {
    keep_clear [expr {$west_pair + $macro_width}] $y [expr {$west_pair + $macro_width + $gap}] [expr {$y + $macro_height}]
    keep_clear [expr {$east_pair + $macro_width}] $y [expr {$east_pair + $macro_width + $gap}] [expr {$y + $macro_height}]
}
set spine_west [expr {$west_pair + 2 * $macro_width + $gap}]
foreach {low high} [list [expr {$north_macros + $macro_height}] $north_row [expr {$south_row + $slice_height}] $south_macros] {
    keep_clear 0 $low $spine_west $high
    keep_clear $east_pair $low $die_width $high
}

# fences
source flow/xbar_top/fences.tcl
# The route table is fenced into the middle channel, centred on the spine,
# where its lookups meet the four stations and the registers. Its 15,000
# cells are the densest wiring at the top and need a compact block. Left
# free, the table spread along the middle channel. Fenced into the spine
# alone, its wires needed more vertical tracks than the spine has, and in a
# cross along the spine and the channel they overflowed both. The fence has
# 3.2 times the table's synthesized cell area, so that the table fills about
# a third of it once its flops are scan flops: the fence bounds the table,
# and the placement density sets its spread. At 2.2 times, global routing
# overflowed along the fence's west edge (5,424 after 10 rounds, against
# 2,580 at 3.2 times, both from the clock tree's database). setup.tcl tops
# up its group ahead of global placement and removes it after.
set row [lindex [$block getRows] 0]
set site_width [microns [[$row getSite] getWidth]]
set core [$block getCoreArea]
set table_area 0.0
foreach inst [$block getInsts] {
    if {[fence_member u_route_table [$inst getName]]} {
        set master [$inst getMaster]
        set table_area [expr {$table_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
proc snap {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}
# A corridor at the clock port's height crosses the fence with no cell in
# it. Every wire between the channel's west half and the spine crosses the
# table: at its west edge, 690 to 760 nets' boxes crossed the channel's
# 300 um height on the route of commit 8e9005c's flow, against 230 east of
# it, and the global router took the clock's feed lines round a slice
# (3,500 um for 1,500), late by up to 0.9 ns at ss.
# TABLE_CORRIDOR (config.mk) gives its height in um; 0 leaves it out, as in
# the flow of commit 8e9005c.
set corridor [expr {[info exists ::env(TABLE_CORRIDOR)] ? double($::env(TABLE_CORRIDOR)) : 0.0}]
lassign [[[$block findBTerm clk] getBBox] ll] - clock_port_y
set corridor_low [snap [expr {[microns $clock_port_y] - $corridor / 2}] [microns [$core yMin]] 2.72]
set corridor_high [expr {$corridor_low + $corridor}]
set table_width [expr {3.2 * $table_area / ($middle_high - $middle_low - $corridor)}]
set spine_centre [expr {($spine_west + $east_pair) / 2}]
set table_west [snap [expr {$spine_centre - $table_width / 2}] [microns [$core xMin]] $site_width]
set table_east [snap [expr {$spine_centre + $table_width / 2}] [microns [$core xMin]] $site_width]
set region [odb::dbRegion_create $block u_route_table]
$region setRegionType EXCLUSIVE
set boxes [expr {$corridor > 0 ? [list $middle_low $corridor_low $corridor_high $middle_high] : [list $middle_low $middle_high]}]
foreach {low high} $boxes {
    odb::dbBox_create $region [expr {int($table_west * $dbu)}] [expr {int($low * $dbu)}] \
        [expr {int($table_east * $dbu)}] [expr {int($high * $dbu)}]
}
# The corridor's rows are cut at the fence's edges, so that no cell, tap or
# repair buffer can stand in it. As a region that held no group (3d07b31,
# scratch run r3) it was not kept clear: global placement put cells on 83%
# of its area and the placed top had them on 76%, against 47% of the same
# band without a corridor (p1, 8e9005c). As a placement blockage the taps
# stood in it and failed the legalizer's row check.
if {$corridor > 0} {
    set cut_low [expr {int($corridor_low * $dbu)}]
    set cut_high [expr {int($corridor_high * $dbu)}]
    set cut_west [expr {int($table_west * $dbu)}]
    set cut_east [expr {int($table_east * $dbu)}]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $cut_low || [$box yMax] > $cut_high || [$box xMax] <= $cut_west || [$box xMin] >= $cut_east} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        lassign [$row getOrigin] x0 y0
        set x1 [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($cut_west - $x0) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $x0 $y0 $orient $direction $west_sites $step
        }
        set east_origin [expr {$x0 + (($cut_east - $x0 + $step - 1) / $step) * $step}]
        set east_sites [expr {($x1 - $east_origin) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_origin $y0 $orient $direction $east_sites $step
        }
        incr cut
    }
    if {$cut == 0} {
        utl::error FLW 928 "no row lies in the corridor [format %.1f $corridor_low] to [format %.1f $corridor_high] um"
    }
    utl::info FLW 929 "corridor: $cut rows cut from [format %.1f $table_west] to [format %.1f $table_east] um"
}
set group [odb::dbGroup_create $region u_route_table]
foreach inst [$block getInsts] {
    if {[fence_member u_route_table [$inst getName]]} {
        $group addInst $inst
    }
}
utl::info FLW 926 [format "route table fence %.1f to %.1f um, %.0f um2 of cells, corridor %.1f to %.1f um" $table_west $table_east $table_area $corridor_low $corridor_high]
