set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The slice spans its queue macro pair (two 683.1 um macros and a 35 um
# channel) and overhangs the spine by 200 um, which holds the crossbar,
# lock, credit, route, configuration and event pins. Its height gives the
# starting utilization of SLICE_UTILIZATION (config.mk), with every flop
# counted at the area of its scan twin.
set pair_width [expr {2 * 683.1 + 35.0}]
set overhang 200.0
set die_width [expr {$pair_width + $overhang}]
set margin 5.0
set row_height 2.72

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
    set cell_area [expr {$cell_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
}
set core_width [expr {$die_width - 2 * $margin}]
set starting_utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set rows [expr {int(ceil($cell_area / $starting_utilization / $core_width / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
utl::info FLW 910 [format "slice: %.0f um2 of cells in %.1f x %.1f um" $cell_area $die_width $die_height]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# pins
# The inner (south) edge faces the macros and the spine, the outer (north)
# edge the lane. Each group is spread evenly over its stretch of edge.
suppress_message PPL 70

proc spread {ports edge from to layer} {
    set count [llength $ports]
    set step [expr {($to - $from) / max(1, $count - 1)}]
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -pin_size {0.14 1.0} \
            -location [list $from $edge] -force_to_die_boundary
        set from [expr {$from + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set south 0.0
set north $die_height

# read data under the dout1 pins of macro a and macro b
spread [bus voq_rd_data 32] $south 143.5 530.4 met2
spread [lrange [bus voq_rd_data 45] 32 end] $south [expr {718.1 + 143.5}] [expr {718.1 + 292.4}] met2

# read address beside the address pins of macro a
spread [concat voq_rd_en [bus voq_rd_addr 9]] $south 560.0 675.0 met2

# clock, reset and test over the channel between the macros
spread [concat [bus scan_in 4] rst_n scan_en] $south 686.0 698.0 met2
spread clk $south 700.6 700.6 met2
spread [concat scan_mode [bus scan_out 4]] $south 703.0 715.0 met2

# write port, down the channel to the memory muxes
spread [concat voq_wr_en [bus voq_wr_addr 9] [bus voq_wr_data 45]] $south 722.0 855.0 met2

# Crossbar, lock, credit, route, configuration and event pins drop
# straight into the spine from the overhang, on met2 and met4 tracks in turn
# from the spine's edge on, spread over the whole overhang. Met4 pins keep
# clear of the straps of pdn.tcl, which are 1.6 um wide every 27.14 um from
# 13.57. At 150 um the first of them stood 15 um short of the spine's edge,
# and the top's global route overflowed where the gaps under the slices
# meet the spine. The wider overhang widens the spine by 100 um.
set placed {}
foreach pattern {voq_* scan_* clk rst_n rx_* tx_*} {
    foreach port [get_ports $pattern] {
        lappend placed [get_full_name $port]
    }
}
set crossbar {}
foreach pattern {xo_* lock_* credit_pulse* report_valid report_count* report_parity* credit_want* wake held_elsewhere* own_locks* credit_in_pulse* report_in_* xi_valid* xi_code*} {
    foreach port [get_ports $pattern] {
        lappend crossbar [get_full_name $port]
    }
}

# Route, configuration and event pins, and any port not named above, take
# the overhang's west end, nearest the ingress and the scheduler. Over
# macro b the top's nets reached them only along the gap between the slice
# and its macros. They are found by name, so that a new port joins them.
set control {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $placed && $name ni $crossbar} {
        lappend control $name
    }
}
set spine [concat $control $crossbar]

set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set slots {}
set first [expr {int(ceil(($pair_width + 1.0 - 0.46) / 0.92))}]
for {set x [expr {0.46 + 0.92 * $first}]} {$x < $die_width - 1.0} {set x [expr {$x + 0.92}]} {
    set phase [expr {fmod($x - $core_left - 13.57 + 1.6, 27.14)}]
    if {$phase > 3.2} {
        lappend slots [list $x met4]
    }
    lappend slots [list [expr {$x + 0.23}] met2]
}
if {[llength $slots] < [llength $spine]} {
    utl::error FLW 911 "[llength $spine] spine pins for [llength $slots] slots"
}
utl::info FLW 912 "slice: [llength $spine] spine pins spread over [llength $slots] overhang slots"
set index 0
foreach port $spine {
    lassign [lindex $slots [expr {int($index * [llength $slots] / double([llength $spine]))}]] x layer
    place_pin -pin_name $port -layer $layer -pin_size {0.30 1.0} \
        -location [list $x $south] -force_to_die_boundary
    incr index
}

# lane: receive nearer the ingress, transmit nearer the crosspoints
spread [concat [bus rx_data 36] rx_valid rx_ready] $north 400.0 750.0 met2
spread [concat [bus tx_data 36] tx_valid tx_ready] $north 1000.0 1350.0 met2

# blockages
# A soft blockage under the overhang's pin rows keeps the placer's cells a
# little away from them, which leaves room to reach the pins.
set band [odb::dbBlockage_create $block \
    [expr {int($pair_width * $dbu)}] 0 \
    [expr {int($die_width * $dbu)}] [expr {int(($margin + 10.0) * $dbu)}]]
$band setSoft

