# resistance is the extraction rules' own: 0.44 ohm/um at minimum width on
# Metal2 to Metal5 and 20 ohm a cut on Via1 to Via4, where the platform's
# values are up to six times higher on the wires and ten times lower on the
# vias. capacitance is fitted to the routed extraction with coupling counted
# as ground, which on Metal5 is twice the platform's value.

# nominal RC in kohm/um and pF/um
set wire_resistance {
  Metal1 6.875e-04
  Metal2 4.40e-04
  Metal3 4.40e-04
  Metal4 4.40e-04
  Metal5 4.40e-04
}
# Metal1 carries no signal route, so it takes Metal2's capacitance
set wire_capacitance {
  Metal1 1.229e-04
  Metal2 1.229e-04
  Metal3 1.719e-04
  Metal4 1.465e-04
  Metal5 1.688e-04
}
set via_resistance {
  Via1 2.0e-02
  Via2 2.0e-02
  Via3 2.0e-02
  Via4 2.0e-02
  TopVia1 4.0e-03
  TopVia2 2.2e-03
}

# placement estimate, wires of over 200 um with their vias
set estimate_resistance 1.03e-03
set estimate_capacitance 1.597e-04

# the slow corner takes the maximum RC and the fast corner the minimum, as
# sign-off's extraction does; only capacitance moves between them
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set rc_corners {}
if { [info exists ::env(CORNERS)] } {
  set rc_corners $::env(CORNERS)
}

foreach corner [expr {$rc_corners eq "" ? "slow" : $rc_corners}] {
  if { ![dict exists $capacitance_scale $corner] } {
    error "layer_rc.tcl: no RC corner for $corner"
  }
  set scale [dict get $capacitance_scale $corner]
  set corner_option [expr {$rc_corners eq "" ? {} : [list -corner $corner]}]

  dict for {layer resistance} $wire_resistance {
    set_layer_rc -layer $layer {*}$corner_option -resistance $resistance \
      -capacitance [expr {[dict get $wire_capacitance $layer] * $scale}]
  }
  dict for {via resistance} $via_resistance {
    set_layer_rc -via $via {*}$corner_option -resistance $resistance
  }
  foreach kind {-signal -clock} {
    set_wire_rc $kind {*}$corner_option -resistance $estimate_resistance \
      -capacitance [expr {$estimate_capacitance * $scale}]
  }
}
