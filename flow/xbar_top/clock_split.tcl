source flow/xbar_top/setup.tcl

# The queue macros', the slices' and the clock gates' clock pins leave the
# clock net before the tree is built, so that the tree builder serves the
# top's registers alone. It would otherwise put them on a macro tree of
# their own and pad the register tree by the slices' insertion and the
# gates' subtrees in series, which reached 10 ns. clock.tcl hangs them back,
# the gates one level above the leaves, the macros and slices on feeds of
# their own, balanced by measurement.
set aside 0
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] {
        sky130_sram_2kbyte_1rw1r_32x512_8 {
            set pins {clk0 clk1}
        }
        xbar_slice {
            set pins {clk}
        }
        default {
            if {[string match *__sdlclkp* [[$inst getMaster] getName]]} {
                [$inst findITerm CLK] disconnect
                incr aside
            }
            continue
        }
    }
    foreach pin $pins {
        [$inst findITerm $pin] disconnect
        incr aside
    }
}
utl::info FLW 930 "clock: $aside clock pins of macros, slices and gates set aside"

