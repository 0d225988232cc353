source flow/xbar_top/setup.tcl

# The queue macros' and the slices' clock pins leave the clock net before the
# tree is built, so that the tree builder serves the top's registers and
# clock gates alone. It would otherwise put them on a macro tree of their own
# and pad the register tree by the slices' insertion, which reached 10 ns.
# clock.tcl hangs them back on feeds of their own, balanced by measurement.
# The clock gates stay on the tree, which then also buffers their outputs.
# Hung by hand on the nets above the leaves, 46 gates to a net, they left
# those nets and the gated nets at up to 0.83 ns of slew at tt once routed.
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
            continue
        }
    }
    foreach pin $pins {
        [$inst findITerm $pin] disconnect
        incr aside
    }
}
utl::info FLW 930 "clock: $aside clock pins of macros and slices set aside"

