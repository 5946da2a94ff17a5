source [file join [file dirname [info script]] legalize.tcl]

# the repair after the global route reads SLEW_MARGIN, CAP_MARGIN and
# SETUP_SLACK_MARGIN; the stages before it keep none
foreach {name margin} {SLEW_MARGIN GRT_SLEW_MARGIN CAP_MARGIN GRT_CAP_MARGIN
                       SETUP_SLACK_MARGIN GRT_SETUP_SLACK_MARGIN} {
  if { [info exists ::env($margin)] } {
    set ::env($name) $::env($margin)
  }
}

# analog nets from their pads to the front end, drawn before the router
# takes them as obstructions
source [file join [file dirname [info script]] analog_wires.tcl]
