set ::metal_eco_dir [file dirname [file normalize [info script]]]
source [file join $::metal_eco_dir wiring.tcl]
foreach {name value} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $value
  }
}

# a held net: its shapes as special wiring, its own wire detached, returned
proc hold_net { net } {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set swire [odb::dbSWire_create $net FIXED]
    foreach shape [wire_shapes $wire] {
      lassign $shape name xmin ymin xmax ymax
      set layer [[[ord::get_db] getTech] findLayer $name]
      if { $layer != "NULL" } {
        odb::dbSBox_create $swire $layer $xmin $ymin $xmax $ymax NONE
        continue
      }
      set via [[[ord::get_db] getTech] findVia $name]
      if { $via == "NULL" } {
        set via [[ord::get_db_block] findVia $name]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr { $xmin - [$box xMin] }] [expr { $ymin - [$box yMin] }] NONE
    }
    $wire detach
  }
  $net clearGuides
  $net setSpecial
  return $wire
}

# The named nets' wires are destroyed and routed again on Metal2 to Metal5,
# with Metal1 for pin access. Every other net is made special for the time of
# the route, with its shapes as special wires, so that both routers take it
# as fixed; its own wire is detached meanwhile and attached again afterwards,
# unchanged, because the detailed router destroys the wires of special nets
# too. Returns the router's and the antenna check's violations on the routed
# nets, reported in LABEL_route_drc.rpt and LABEL_antennas.rpt of
# METAL_OUTPUT_DIR. The router keeps state between calls in one session, and
# a second call stops on a net that the first held (DRT-0218), so a session
# routes once.
proc held_route { names label } {
  set block [ord::get_db_block]
  set start [clock seconds]
  set routed {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 1201 "held route: net $name is not in the database"
    }
    if { [$net isSpecial] } {
      utl::error FLW 1202 "held route: $name is special wiring, which this route does not draw"
    }
    dict set routed $name $net
  }

  # The router's writer stops on the access points that an earlier route
  # left in the database (a crash in dbITerm::setAccessPoint), so they are
  # taken out; the router finds them again for the pins that it routes.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  # held nets; a routed net with fewer than two pins has nothing to route and
  # is held too, so that the router does not look for its guide
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [dict exists $routed [$net getName]] } {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      $net clearGuides
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
        continue
      }
    }
    lappend held $net [hold_net $net]
  }
  utl::info FLW 1203 "held route $label: [dict size $routed] nets to route, [expr { [llength $held] / 2 }] held"

  source [file join $::metal_eco_dir .. .. flow fastroute.tcl]
  global_route -congestion_report_file $::env(METAL_OUTPUT_DIR)/${label}_congestion.rpt
  # A violation against held wiring never clears, since that wiring is fixed,
  # and the next round routes the held net again; the router's search past
  # its twentieth pass only adds minutes.
  set route_args [list -verbose 1 -droute_end_iter 20 -output_drc $::env(METAL_OUTPUT_DIR)/${label}_route_drc.rpt]
  if { [info exists ::env(OR_SEED)] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  set violations [drt::detailed_route_num_drvs]

  # only the routed nets are regular nets now, so the check sees them alone
  set report $::env(METAL_OUTPUT_DIR)/${label}_antennas.rpt
  set antennas [check_antennas -report_file $report]

  foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    if { $wire != "NULL" } {
      $wire attach $net
    }
  }
  set unrouted {}
  dict for {name net} $routed {
    if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      lappend unrouted $name
    }
  }
  if { [llength $unrouted] } {
    utl::error FLW 1205 "held route $label: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
  }
  utl::info FLW 1206 "held route $label: routed in [expr { [clock seconds] - $start }] s, $violations router and $antennas antenna violations"
  return [list $violations $antennas]
}

# The held nets that the router's violations name. A spare's output pin has
# no access reserved, so a held wire may pass over it and leave the router a
# short or spacing violation against that net; such a net is then routed
# again with the change.
proc held_route_blockers { label names } {
  set blockers {}
  set file [open $::env(METAL_OUTPUT_DIR)/${label}_route_drc.rpt]
  while { [gets $file line] >= 0 } {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if { $net != "NULL" && ![$net isSpecial] && $name ni $names && $name ni $blockers } {
        lappend blockers $name
      }
    }
  }
  close $file
  return $blockers
}
