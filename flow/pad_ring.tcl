source [file join [file dirname [info script]] pad_order.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# front end in the core's north-west corner, placed first because its analog
# pads face its pins
set frontend ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "coax_frontend" } {
    set frontend $inst
  }
}
if { $frontend == "" } {
  utl::error FLW 910 "the front end coax_frontend is missing"
}
$frontend setOrient R0
$frontend setLocation [$core xMin] [expr { [$core yMax] - [[$frontend getMaster] getHeight] }]
$frontend setPlacementStatus FIRM
set notch [$frontend getBBox]

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

proc port_pad { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 911 "port $port not found"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match "sg13g2_IOPad*" [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
  }
  utl::error FLW 912 "port $port has no pad"
}

proc pads_of_master { block master } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master } {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# position along a row: x on the north and south rows, y on the others
proc along { row x y } {
  return [expr { $row in {IO_NORTH IO_SOUTH} ? $x : $y }]
}

source [file join [file dirname [info script]] placed_point.tcl]

foreach {kind master} {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss
                       iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss} {
  set supply($kind) [pads_of_master $block $master]
}

# analog pads by the edge of their front-end pin, in the order of that pin
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  set analog($row) {}
}
foreach pad [pads_of_master $block sg13g2_IOPadAnalog] {
  set net [[[$block findInst $pad] findITerm pad] getNet]
  set pin_box ""
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] == $frontend } {
      set pin_box [$iterm getBBox]
    }
  }
  if { $pin_box == "" } {
    utl::error FLW 913 "analog pad $pad does not reach the front end"
  }
  set to_north [expr { [$notch yMax] - [$pin_box yMax] }]
  set to_west [expr { [$pin_box xMin] - [$notch xMin] }]
  if { min($to_north, $to_west) > 2 * $dbu } {
    utl::error FLW 914 "front-end pin of $pad is on neither its north nor its west edge"
  }
  set row [expr { $to_north < $to_west ? "IO_NORTH" : "IO_WEST" }]
  lappend analog($row) [list [along $row [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] \
                                     [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]] $pad]
}

set pad_width [[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]
set row_start [expr { round(($io_offset + $::env(IO_LENGTH)) * $dbu) }]
set row_end [expr { [[$block getDieArea] xMax] - $row_start }]
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  set pads {}
  set analog_pads [lsort -integer -index 0 $analog($row)]
  foreach entry $::pad_order($row) {
    set pin ""
    switch $entry {
      vdd - vss - iovdd - iovss {
        set supply($entry) [lassign $supply($entry) pad]
      }
      analog {
        set analog_pads [lassign $analog_pads pin_and_pad]
        lassign $pin_and_pad pin pad
      }
      default {
        set pad [port_pad $block $entry]
      }
    }
    if { $pad == "" } {
      utl::error FLW 915 "no pad left for $entry on $row"
    }
    lappend pads [list $pad $pin]
  }

  # analog pads with their core-side stub straight across from the pin, to
  # whole microns
  set anchors {}
  foreach entry $pads {
    lassign $entry pad pin
    if { $pin == "" } {
      continue
    }
    set inst [$block findInst $pad]
    place_pad -row $row -location [expr { round(double($pin - $pad_width / 2) / $dbu) }] $pad
    foreach mpin [[[$inst findITerm pad] getMTerm] getMPins] {
      set box [$mpin getBBox]
      if { [$box yMax] == [[$inst getMaster] getHeight] } {
        set stub [along $row {*}[placed_point $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMax]]]
      }
    }
    set shift [expr { round(double($pin - $stub) / $dbu) * $dbu }]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    if { $row in {IO_NORTH IO_SOUTH} } {
      $inst setLocation [expr { [$box xMin] + $shift }] [$box yMin]
    } else {
      $inst setLocation [$box xMin] [expr { [$box yMin] + $shift }]
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend anchors [list [along $row [$box xMin] [$box yMin]] [along $row [$box xMax] [$box yMax]]]
  }

  # the other pads evenly between the anchors and the row ends, so that an
  # I/O filler closes every gap
  set limits [concat [list [list $row_start $row_start]] $anchors [list [list $row_end $row_end]]]
  set segment {}
  set index 0
  foreach entry [concat $pads [list {"" end}]] {
    lassign $entry pad pin
    if { $pin == "" } {
      lappend segment $pad
      continue
    }
    set low [lindex $limits $index 1]
    set high [lindex $limits [incr index] 0]
    set count [llength $segment]
    if { $count > 0 } {
      set gap [expr { double($high - $low - $count * $pad_width) / $dbu / ($count + 1) }]
      if { $gap < 1.0 } {
        utl::error FLW 916 "$row has no room for I/O fillers between $segment"
      }
      set step 0
      foreach free_pad $segment {
        set location [expr { double($low) / $dbu + round(($step + 1) * $gap) + $step * $pad_width / $dbu }]
        place_pad -row $row -location $location $free_pad
        incr step
      }
    }
    set segment {}
  }
  utl::info FLW 917 "$row: [llength $pads] pads, [llength $anchors] of them across from front-end pins"
}
foreach kind [array names supply] {
  if { [llength $supply($kind)] > 0 } {
    utl::error FLW 918 "supply pads left unplaced: $supply($kind)"
  }
}

place_corners sg13g2_Corner

# the ring's abutting supply pins join the chip's supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

# bond pads, which also carry the chip's ports
set ring_pads {}
foreach inst [$block getInsts] {
  if { [string match "sg13g2_IOPad*" [[$inst getMaster] getName]] } {
    lappend ring_pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]] \
  $ring_pads
remove_io_rows
