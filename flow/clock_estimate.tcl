# Clock-net parasitics before routing, from a global route of the whole
# design, for the tree stage's tap padding and the clock report's tree mode.
#
# The placement estimate runs every clock wire straight, but a net from a
# band tap to a buffer across an SRAM row is routed round the row's end, and
# in R69 such leaves came up to 0.29 ns later than estimated. The global route
# sees those detours.
#
# Its wires are longer than the detailed route's, and layer_rc.tcl's
# capacitance was fitted to dense signal routing, so each net class takes its
# own factor on the layer values. Against sign-off's slow extraction of R75 the
# double-spaced nets (the trunk and the tree builder's upper levels) carry 0.60
# of the raw estimate's capacitance, the nets into register clock pins 0.82
# and the other clock nets 0.70. The resistance factors are R69's fit, since
# the extracted resistance alone does not reproduce the routed wire delays.
#
# Three cases stay beyond the estimate: a padding chain that legalization
# spreads beside an SRAM's clock pin, whose nets lie inside one routing cell
# and get no wire, a leaf net that the detailed route takes round a crowded
# region, and a branch hung on a trunk node over 1 mm away, which routed up
# to 0.3 ns later than estimated in R78.
#
# The first call routes every net and the later ones only the nets that
# changed since, as an incremental route, since a second full route in the
# same session left some nets unrouted.

proc estimate_clock_parasitics {} {
  if { ![info exists ::env(MIN_ROUTING_LAYER)] } {
    set ::env(MIN_ROUTING_LAYER) Metal2
  }
  if { ![info exists ::env(MAX_ROUTING_LAYER)] } {
    set ::env(MAX_ROUTING_LAYER) Metal5
  }
  uplevel #0 [list source $::clock_estimate_dir/layer_rc.tcl]

  # the route is made with the spaced nets' factors in place, as in the
  # fits, because its layer assignment reads the layer RC
  clock_estimate_layer_rc {*}[dict get $::clock_estimate_factors spaced]
  if { [info exists ::clock_estimate_routed] } {
    global_route -end_incremental -allow_congestion
  } else {
    uplevel #0 [list source $::clock_estimate_dir/fastroute.tcl]
    global_route -allow_congestion -congestion_iterations 30
    set ::clock_estimate_routed 1
  }

  # Each corner's estimate is written once with each class's factors and
  # read back as one SPEF that takes every net from its own class's file.
  # A SPEF read into a session with several corners replaces that corner's
  # estimate of every net, not only of the nets that it holds.
  set files {}
  dict for {class factors} $::clock_estimate_factors {
    clock_estimate_layer_rc {*}$factors
    dict set files $class [clock_estimate_spef]
  }
  set classes [clock_estimate_classes]
  dict for {corner path} [dict get $files spaced] {
    set corner_files [dict map {class by_corner} $files { dict get $by_corner $corner }]
    set merged [clock_estimate_merge $classes $corner_files]
    read_spef {*}[expr { $corner eq "" ? {} : [list -corner $corner] }] $merged
    file delete {*}[dict values $corner_files] $merged
  }

  # opened after the estimate, since a route left with some overflow gives no
  # estimate while an incremental route is open (EST-0005)
  global_route -start_incremental
}

set ::clock_estimate_dir [file dirname [file normalize [info script]]]

# resistance and capacitance factors by net class
set ::clock_estimate_factors {
  spaced {1.3 0.60}
  leaf {1.2 0.82}
  other {1.2 0.70}
}

# layer_rc.tcl's wire values, scaled, for each RC corner that it set
proc clock_estimate_layer_rc { resistance_factor capacitance_factor } {
  set corners [expr { $::rc_corners eq "" ? "slow" : $::rc_corners }]
  foreach corner $corners {
    set corner_option [expr { $::rc_corners eq "" ? {} : [list -corner $corner] }]
    set scale [dict get $::capacitance_scale $corner]
    dict for {layer resistance} $::wire_resistance {
      set_layer_rc -layer $layer {*}$corner_option -resistance [expr { $resistance * $resistance_factor }] \
        -capacitance [expr { [dict get $::wire_capacitance $layer] * $scale * $capacitance_factor }]
    }
  }
}

# the estimate as SPEF, one file a corner, named after the corner when the
# session has several
proc clock_estimate_spef {} {
  set handle [file tempfile path .spef]
  close $handle
  estimate_parasitics -global_routing -spef_file $path
  set files {}
  foreach file [glob -nocomplain [file rootname $path]_*.spef] {
    dict set files [string range [file rootname $file] [string length [file rootname $path]_] end] $file
  }
  if { [dict size $files] == 0 } {
    dict set files "" $path
  } else {
    file delete $path
  }
  return $files
}

# each net's class: spaced for a net with a non-default rule (the trunk's
# clock_trunk and the tree builder's CTS_NDR rules, both double spaced), leaf
# for a clock net whose loads are all register or macro clock pins, and
# other for the rest, signal nets included
proc clock_estimate_classes {} {
  set classes {}
  set spaced 0
  foreach net [[ord::get_db_block] getNets] {
    # a trunk node whose loads all moved up has no wire until it is removed
    if { [$net getNonDefaultRule] != "NULL" && [clock_estimate_loads $net] == 0 } {
      continue
    }
    if { [$net getNonDefaultRule] != "NULL" } {
      dict set classes [$net getName] spaced
      incr spaced
    } elseif { [$net getSigType] == "CLOCK" && [clock_estimate_leaf $net] } {
      dict set classes [$net getName] leaf
    }
  }
  if { $spaced == 0 } {
    utl::error FLW 990 "clock estimate: no net carries a non-default rule"
  }
  return $classes
}

proc clock_estimate_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc clock_estimate_leaf { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" && [[$output getNet] getSigType] == "CLOCK" } {
        return 0
      }
    }
  }
  return [expr { $loads > 0 }]
}

# one SPEF with each net's section taken from its class's file
proc clock_estimate_merge { classes files } {
  foreach {class path} $files {
    set input [open $path]
    set text($class) [read $input]
    close $input
  }
  set sections {}
  set found {}
  foreach class {spaced leaf} {
    set start [string first "*D_NET " $text($class)]
    while { [set at [string first "*D_NET " $text($class) $start]] >= 0 } {
      set end [expr { [string first "*END" $text($class) $at] + 4 }]
      set section [string range $text($class) $at [expr { $end - 1 }]]
      set name [lindex $section 1]
      if { [dict exists $classes $name] && [dict get $classes $name] eq $class } {
        dict set sections $name $section
        dict incr found $class
      }
      set start $end
    }
  }
  dict for {name class} $classes {
    if { ![dict exists $sections $name] } {
      utl::error FLW 991 "clock estimate: $class net $name not found in the estimate"
    }
  }

  set output [file tempfile merged_path .spef]
  set start [string first "*D_NET " $text(other)]
  puts -nonewline $output [string range $text(other) 0 [expr { $start - 1 }]]
  while { [set at [string first "*D_NET " $text(other) $start]] >= 0 } {
    set end [expr { [string first "*END" $text(other) $at] + 4 }]
    set section [string range $text(other) $at [expr { $end - 1 }]]
    set name [lindex $section 1]
    puts $output [expr { [dict exists $sections $name] ? [dict get $sections $name] : $section }]
    puts $output ""
    set start $end
  }
  close $output
  return $merged_path
}
