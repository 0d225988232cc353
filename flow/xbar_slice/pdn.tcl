# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1 and straps on met4, which are also the slice's supply pins.
# The top feeds them from its met5 straps, so the slice owns no met5. A strap
# stands every 27.14 um, VDD and VSS in turn.
define_pdn_grid -name slice -voltage_domains CORE -pins met4
add_pdn_stripe -grid slice -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid slice -layer met4 -width 1.6 -pitch 54.28 -offset 13.57
add_pdn_connect -grid slice -layers {met1 met4}
