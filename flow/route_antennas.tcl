source [file join [file dirname [info script]] bus_rebalance.tcl]

# detailed routes run longer than their global estimate, so diodes go in
# wherever a net comes within a fifth of the antenna ratio
repair_antennas -iterations 3 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt
