# Extraction of a routed database at one of the kit's RC corners, as
# sign-off times them: the slow corner with maximum RC, the fast corner with
# minimum RC. The flow's own extraction uses nominal RC, which reads about
# 11% under sign-off's slow corner on long nets.
#   EXTRACT_DB    routed database
#   EXTRACT_RC    max or min
#   EXTRACT_SPEF  SPEF to write
foreach name {EXTRACT_DB EXTRACT_RC EXTRACT_SPEF} {
    if {![info exists ::env($name)]} {
        utl::error FLW 970 "extract.tcl needs $name"
    }
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(EXTRACT_RC).calibre
if {![file exists $rules]} {
    utl::error FLW 971 "extract.tcl: no extraction rules $rules"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
if {[info exists ::env(EXTRACT_LIBS)]} {
    foreach lib $::env(EXTRACT_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
