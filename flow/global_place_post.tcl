source [file join [file dirname [info script]] placement_checks.tcl]

# the spare stage's procs share its variables, so it runs at the global
# level rather than inside the flow's hook procedure
uplevel #0 [list source [file join [file dirname [info script]] spare_cells.tcl]]
