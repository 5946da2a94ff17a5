set worst [sta::worst_slack -max -corner slow]
set tns [sta::total_negative_slack -max -corner slow]
set report [open $::env(REPORTS_DIR)/3_placed_timing.rpt w]
puts $report [format "slow corner: worst setup slack %.3f ns, tns %.3f ns" $worst $tns]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $::env(REPORTS_DIR)/3_placed_timing.rpt
utl::info FLW 940 [format "slow corner: worst setup slack %.3f ns, tns %.3f ns" $worst $tns]

# legal rows, and a grid that reaches every placed cell
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_placed_grid_[string tolower $net].rpt
}

# a front-end sample path, with the macro's 3.5 ns launch
report_checks -path_delay max -corner slow -through [get_pins {u_frontend/sample0[5]}] -fields {slew cap fanout} \
  -digits 3 > $::env(REPORTS_DIR)/3_sample_path.rpt
