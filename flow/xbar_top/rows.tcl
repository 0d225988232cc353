# The row nearest to a point whose span covers its x, for cells placed by
# script beside a pin (ports.tcl, macro_pins.tcl, antenna_diodes.tcl), and
# the buffer at a macro's or slice's output pin that macro_pins.tcl and the
# top's ECO (eco_repairs.tcl) put in.
proc port_row {x y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $row $distance]
        }
    }
    return [lindex $best 0]
}

# a buffer (buf_6 unless another master is given) in front of every other
# pin of an output pin's net, or of the loads given, in the row nearest the
# pin
proc pin_buffer {iterm name {master sky130_fd_sc_hd__buf_6} {loads {}}} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set outer [odb::dbNet_create $block ${name}_net]
    if {![llength $loads]} {
        set loads [$net getITerms]
    }
    foreach load $loads {
        if {$load ne $iterm} {
            $load disconnect
            $load connect $outer
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $outer
    lassign [$iterm getAvgXY] found x y
    set row [port_row $x $y]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - [[$buffer getMaster] getWidth])}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [$row_box yMin]
    $buffer setPlacementStatus PLACED
}

# the Manhattan distance in dbu from a pin to its net's farthest other pin
proc pin_reach {iterm} {
    lassign [$iterm getAvgXY] found x0 y0
    set far 0
    foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm} {
            lassign [$other getAvgXY] found x y
            set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
        }
    }
    return $far
}
