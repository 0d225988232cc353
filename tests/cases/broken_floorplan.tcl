# Deliberately breaks a placed level for the floorplan check, which must then
# fail: a lane pin moves to the wrong edge, at the top a slice loses its
# mirror and a queue macro turns a quarter, and one scan flop takes its own
# output as its scan input, which cuts its chain.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

if {$::env(CHECK_LEVEL) eq "xbar_slice"} {
    place_pin -pin_name rx_valid -layer met2 -pin_size {0.14 1.0} -location {300.0 0.0} -force_to_die_boundary
} else {
    place_pin -pin_name rx0_valid -layer met3 -pin_size {0.30 1.0} -location {0.0 300.0} -force_to_die_boundary
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "xbar_slice" && [$inst getOrient] eq "MY"} {
            $inst setPlacementStatus PLACED
            $inst setOrient R0
        }
        if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [$inst getOrient] eq "MX"} {
            $inst setPlacementStatus PLACED
            $inst setOrient R90
        }
    }
}
foreach inst [$block getInsts] {
    if {[regexp {__sdf} [[$inst getMaster] getName]]} {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect [[$inst findITerm Q] getNet]
        break
    }
}
write_db $::env(BROKEN_ODB)
