# A copy of a routed database with one delay cell named as a hold buffer for
# every five instances, far above the limit, which the hold-area check must
# refuse.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set added [expr {[llength [$block getInsts]] / 5}]
for {set index 0} {$index < $added} {incr index} {
    odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
write_db $::env(BROKEN_ODB)
puts "$added hold buffers added"
