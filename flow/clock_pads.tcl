proc tap_arrivals { pins } {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  return $arrivals
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc clock_spread { clock taps label } {
  set all {}
  dict for {tap entry} $taps {
    lassign $entry input pins
    set arrivals [tap_arrivals $pins]
    lappend all {*}$arrivals
    utl::report [format "  %-56s %5d sinks, tap input %.3f ns, sinks %.3f to %.3f ns" $tap [llength $pins] \
      [get_property [get_pins $input] arrival_max_rise] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set latest [tcl::mathfunc::max {*}$all]
  set earliest [tcl::mathfunc::min {*}$all]
  utl::info FLW 960 [format "%s %s: insertion %.3f ns, skew %.3f ns over %d sinks" \
    $clock $label $latest [expr { $latest - $earliest }] [llength $all]]
}

# a chain of pad cells in front of the tap's clock input
proc pad_tap { tap input cell count } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set pin [sta::sta_to_db_pin [get_pins $input]]
  set box [$pin getBBox]
  set location [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  for { set i 0 } { $i < $count } { incr i } {
    set name ${tap}_pad_[incr ::clock_pad_count]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect [$pin getNet]
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
    $pin disconnect
    $pin connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
}
