# supplies: cells, queue macros (vccd1, vssd1) and slices (VDD, VSS)
add_global_connection -net VDD -pin_pattern {^(VPWR|VDD|vccd1)$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^(VGND|VSS|vssd1)$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1, met4 straps in the channels and met5 straps over everything.
# The chip's ring feeds the met5 straps at the west and east edges.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# The queue macros' met4 rings and the slices' met4 straps meet the met5
# straps that cross them.
define_pdn_grid -name queue_macros -voltage_domains CORE -macro \
    -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid queue_macros -layers {met4 met5}
define_pdn_grid -name slices -voltage_domains CORE -macro \
    -cells xbar_slice -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid slices -layers {met4 met5}
