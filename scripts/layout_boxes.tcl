# openroad -exit -no_init scripts/layout_boxes.tcl, with BOXES_ODB and BOXES_TXT set
read_db $::env(BOXES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(BOXES_TXT) w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set box [$inst getBBox]
    puts $file "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $file
