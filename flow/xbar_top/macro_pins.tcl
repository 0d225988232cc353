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
# pin_buffer and pin_reach come from rows.tcl, which ports.tcl sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_buffers 0
set slice_buffers 0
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
            if {[$iterm isOutputSignal] && [pin_reach $iterm] > 200 * $dbu} {
                pin_buffer $iterm slice_buffer_$name
                incr slice_buffers
            }
        } elseif {[regexp {^dout0\[\d+\]$} $pin]} {
            pin_buffer $iterm read_buffer_$name
            incr read_buffers
        }
    }
}
utl::info FLW 977 "macro pins: $read_buffers read data buffers at the queue macros' port 0, $slice_buffers buffers at far-reaching slice outputs"
global_connect
