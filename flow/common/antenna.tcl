# Antenna repair with a margin, because macro and partition pins carry only
# the gate area that the run-time views add.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
