# cells are not placed yet, so only the grid, the macros and the pads count
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning \
    -error_file $::env(REPORTS_DIR)/2_grid_[string tolower $net].rpt
}
