# detailed routes that still break an antenna rule get diodes in room made
# by taking the fill out, and are routed again before the fill goes back.
# Diodes only: after the detailed route the repair's jumpers inserted no cell
# in the second and third rounds of R17, and one net kept its violation
set round 0
set report $::env(REPORTS_DIR)/5_2_route_antennas.rpt
while { [check_antennas -report_file $report] > 0 && $round < $::env(ROUTE_ANTENNA_ROUNDS) } {
  incr round
  if { $round == 1 } {
    remove_fillers
  }
  repair_antennas -diode_only
  check_placement -verbose
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  set report $::env(REPORTS_DIR)/5_3_route_antennas_$round.rpt
}
