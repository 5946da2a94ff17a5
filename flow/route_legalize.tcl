source [file join [file dirname [info script]] legalize.tcl]

# analog nets from their pads to the front end, drawn before the router
# takes them as obstructions
source [file join [file dirname [info script]] analog_wires.tcl]
