# Buffers at macro and slice output pins, placed after global placement in
# the row nearest the pin; port_row comes from rows.tcl, through ports.tcl.
#
# A buf_6 at each queue macro's port 0 read data pin. The macro's Liberty
# allows 0.028 pF on dout0, and repair_design cut such a net all the way to
# about that size: on the global route of f3273be's flow (run record Top:
# long nets by resistance, the reset stages' clock and clock pin slew) the
# scrubber's read of u_qmem3.u_a ran through fourteen buf_6 and buf_8
# repeaters about 120 um apart, 3.3 ns, and missed setup by 0.70 ns on a
# path of half a cycle. Behind a buffer of its own the net is repeated at
# that buffer's limit.
#
# A buf_6 at each slice output pin whose loads reach more than 200 um from
# it. Neither the flow's repairs nor the ECO's buffer a net that a slice's
# pin drives: on the signoff run of d140843's route after its ECO, 14 such
# nets (the slices' report counts into the station, 1,629 ps at ss at
# u_station.report_count_q[44]) missed the 1.5 ns slew limit. With a buffer
# from 400 um (96 pins on the global placement of ce129c2's flow), 24 pins
# of nets reaching 200 to 400 um still missed it on that flow's signoff run
# (u_slice3/report_count[1] into the station, 1.749 ns).
#
# A receiver, a buf_8 with a diode at its input, at each slice output whose
# own wire inside the slice would put a register's D pin (0.126 um2 of gate)
# within 30% of the side-area limit on some layer, with the diffusion that
# the slice joins to the pin on that layer. The top's gates share that wire
# in the GDS, and the slice's abstract cannot state it: on the GDS of
# ba1d8f4, place8867/A read 5,694 against 2,778 on met3 behind
# u_slice0/voq_wr_data[9], which has 902 um2 of met3 of its own. The table
# comes with the slice's views (flow/common/views.py); a buf_8's 0.7425 um2
# with its diode takes up to about 1,440 um2 within the margin.
# pin_buffer and pin_reach come from rows.tcl, which ports.tcl sources.
source flow/xbar_top/antenna_diodes.tcl
set receiver_pins {}
set stream [open $::env(SLICE_PIN_WIRE)]
while {[gets $stream line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    if {[llength $line] != 4} {
        close $stream
        utl::error FLW 978 "macro pins: unread line in $::env(SLICE_PIN_WIRE): $line"
    }
    lassign $line pin layer area diffusion
    if {$area > 0.7 * 0.126 * [side_area_limit $diffusion]} {
        dict set receiver_pins $pin 1
    }
}
close $stream

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_buffers 0
set slice_buffers 0
set slice_receivers 0
set receivers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sky130_sram_2kbyte_1rw1r_32x512_8 xbar_slice}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 0} {
            continue
        }
        set name [string map {[ _ ] "" . _ / _} [$inst getName]_$pin]
        if {$master eq "xbar_slice"} {
            if {[$iterm isOutputSignal] && [dict exists $receiver_pins $pin]} {
                pin_buffer $iterm slice_receiver_$name sky130_fd_sc_hd__buf_8
                lassign [$iterm getAvgXY] found x y
                antenna_diode $net $x $y slice_receiver_diode_$name
                lappend receivers [$block findInst slice_receiver_$name]
                incr slice_receivers
            } elseif {[$iterm isOutputSignal] && [pin_reach $iterm] > 200 * $dbu} {
                pin_buffer $iterm slice_buffer_$name
                incr slice_buffers
            }
        } elseif {[regexp {^dout0\[\d+\]$} $pin]} {
            pin_buffer $iterm read_buffer_$name
            incr read_buffers
        }
    }
}
utl::info FLW 977 "macro pins: $read_buffers read data buffers at the queue macros' port 0, $slice_receivers receivers at slice outputs with long wires inside, $slice_buffers buffers at other far-reaching slice outputs"
global_connect

# Receivers keep their size, since the repairs would size them for delay.
# global_connect skips a cell once it is marked, so the mark comes last.
foreach receiver $receivers {
    $receiver setDoNotTouch 1
}
