proc require_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file isfile $path]} {
        error "missing file $path"
    }
    return $path
}

# The sign-off's corners: the kit's Liberty, and typical only for the SRAM.
proc read_corner_libraries {corner} {
    set names {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95}
    if {![dict exists $names $corner]} {
        error "corner $corner is not slow or fast"
    }
    set kit [require_setting PDK_ROOT]/sky130A/libs.ref/sky130_fd_sc_hd/lib
    read_liberty [require_file $kit/[dict get $names $corner].lib]
    read_liberty [require_file [require_setting SRAM_LIB]]
}

# Loads of a driver, counted on the timing graph, whose wire edges cross
# the hierarchy.
proc load_count {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set port [get_ports -quiet $name]
        if {[llength $port] != 1} {
            error "the parasitic annotation report names $name, which is no pin or port"
        }
        set pin [sta::get_port_pin $port]
    }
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

# Every net with a load must carry parasitics. A net that loads nothing has
# no wire to extract.
proc check_annotation {} {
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
    set partial [dict get $listed "partially unannotated"]
    set missing {}
    foreach name [dict get $listed unannotated] {
        if {[load_count $name] > 0} {
            lappend missing $name
        }
    }
    if {[llength $missing] || [llength $partial]} {
        error "nets without parasitics: [llength $missing] loaded nets unannotated, [llength $partial] partially annotated; first: [lrange [concat $missing $partial] 0 9]"
    }
    puts "parasitics on every loaded net; [dict get $counts unannotated] drivers without loads have none"
}

# Both levels' final netlists, linked as one design, with each level's
# extracted parasitics. Returns the slice instances and the queue macros.
proc read_flat_design {corner} {
    read_corner_libraries $corner
    read_verilog [require_file [require_setting FLAT_SLICE_NETLIST]]
    read_verilog [require_file [require_setting FLAT_TOP_NETLIST]]
    link_design xbar_top

    # Taps and fill have no timing model. Any other black box would drop
    # its paths from the analysis, and so would a slice module left empty.
    set slices {}
    set memories {}
    set black_boxes {}
    set slice_cells {}
    foreach cell [get_cells -hierarchical *] {
        set master [get_property $cell ref_name]
        if {[get_property $cell is_hierarchical]} {
            if {$master eq "xbar_slice"} {
                lappend slices [get_full_name $cell]
            }
            continue
        }
        if {[regexp {^(u_slice[0-9]+)/} [get_full_name $cell] -> slice]} {
            dict incr slice_cells $slice
        }
        if {[get_property $cell liberty_cell] eq "NULL"} {
            if {![regexp {^sky130_fd_sc_hd__(tap|fill)} $master]} {
                dict lappend black_boxes $master [get_full_name $cell]
            }
        } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
            lappend memories [get_full_name $cell]
        }
    }
    if {[dict size $black_boxes]} {
        error "cells without a timing model: [dict keys $black_boxes]"
    }
    set slices [lsort $slices]
    if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
        error "expected the slice netlist in u_slice0 to u_slice3, found: $slices"
    }
    set sizes [lsort -unique [lmap slice $slices {expr {[dict exists $slice_cells $slice] ? [dict get $slice_cells $slice] : 0}}]]
    if {[llength $sizes] != 1 || $sizes == 0} {
        error "the slice instances hold different or no cells: $slice_cells"
    }
    if {[llength $memories] != 8} {
        error "expected 8 queue macros, found [llength $memories]"
    }
    puts "linked xbar_top with [llength $slices] slices of $sizes cells and [llength $memories] queue macros"

    read_spef [require_file [require_setting FLAT_TOP_SPEF]]
    set slice_spef [require_file [require_setting FLAT_SLICE_SPEF]]
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
    check_annotation
    return [dict create slices $slices memories [lsort $memories]]
}

# An SDC is read as sign-off reads it, with the tree built and the mode's
# and corner's variables set. The flow's switches for free scan pins and
# for the slice's timing views stay off.
proc read_constraints {sdc mode corner} {
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $corner] {
        set ::$name $value
        set ::env($name) $value
    }
    unset -nocomplain ::env(SCAN_PINS_FREE) ::env(SLICE_TIMING_VIEW)
    set ::clock_tree_built 1
    uplevel #0 [list source [require_file $sdc]]
    set_propagated_clock [all_clocks]
}

# The arrival of a rising clock edge at a pin, midway between early and
# late, so that the derates for on-chip variation cancel.
proc rise_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        error "no clock arrives at [get_full_name $pin]"
    }
    return [expr {($late + $early) / 2.0}]
}
