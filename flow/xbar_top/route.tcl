source flow/xbar_top/setup.tcl

# layer adjustments
# The top's congestion stands at the four mouths of the spine, where the
# gaps under the slices meet it, and in a few spots of the middle channel;
# most of the die is nearly empty, and only met5 crosses the macros and
# slices. A reserve of 0.1 on met2 to met5 gives those spots the tracks that
# they lack: a trial global route of the same clock tree's database
# overflowed 1,486 with it against 2,602 with the kit's 0.2 (10 rounds
# each). met1 keeps 0.2, since its pin access is the hardest for the
# detailed router.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2-met5 0.1

# The global router relaxes the tree's non-default rule one net at a time,
# with 30 more rounds each, while overflow remains (the slice's route.tcl
# met the same). The clock nets route at the default width and spacing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# The flow's incremental global routes after the first one run without
# -allow_congestion, so the last overflow that the first one leaves to the
# detailed router (config.mk) stops them with GRT-0116 even where nothing
# changed. They get the flag too.
#
# In the flow's global route stage (CLOCK_BALANCE_ON_ROUTE, config.mk), the
# first global route is followed by a second balance of the clock on its
# parasitics (clock_balance.tcl), with the constraints read again, since
# port delays count from the mean arrival of the registers.
source flow/xbar_top/clock_balance.tcl
if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::global_route_stock {*}$args]
        if {"-start_incremental" ni $args && "-end_incremental" ni $args
            && [info exists ::env(CLOCK_BALANCE_ON_ROUTE)] && $::env(CLOCK_BALANCE_ON_ROUTE)} {
            clock_balance global_routing
            set ::clock_tree_built 1
            source $::env(LEVEL_SDC)
            set_propagated_clock [all_clocks]
        }
    }
}

# Antenna repair after global routing moves a net's wires to another layer
# (jumpers) and routes them incrementally. That route stopped with GRT-0232
# on the overflow that the first global route leaves to the detailed router,
# so it gets -allow_congestion too, and a margin of 30% on the ratio. Diodes
# are left out: 10,083 of them, most at the spine's mouths, kept the
# detailed route there at 10,745 violations after seven passes.
if {[info commands ::repair_antennas_stock] eq ""} {
    rename ::repair_antennas ::repair_antennas_stock
    proc ::repair_antennas {args} {
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        if {"-ratio_margin" ni $args} {
            lappend args -ratio_margin 30
        }
        if {"-diode_only" ni $args && "-jumper_only" ni $args} {
            lappend args -jumper_only
        }
        uplevel 1 [list ::repair_antennas_stock {*}$args]
    }
}

# Inputs other than the lanes and clocks that reach loads far from their
# port get a buffer at the port, which the flow's repair after global
# routing then follows with a tree. The flow buffers no port (config.mk),
# so scan_mode drove the four slices' pins and the top's test logic across
# the die unbuffered: 12.32 ns of slew at ss on the route of commit
# 07adfe5's flow, against 1.5.
set inserted 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
        || [regexp {^(rx|tx)\d_|^(clk|pclk)$} [$bterm getName]]} {
        continue
    }
    set port_x [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]
    set port_y [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin]
    set far 0
    set buffered 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set far [expr {max($far, abs($x - $port_x) + abs($y - $port_y))}]
        if {[regexp {__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered || $far < 200 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_buffer_net
    utl::info FLW 951 [format "route: buffer at port %s, loads up to %.0f um away" [$bterm getName] \
        [expr {double($far) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    incr inserted
}
if {$inserted} {
    detailed_placement
}
