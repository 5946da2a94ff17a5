set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# no figure is given for the front end's analog supplies, so each supply
# pin is sized for the whole 20 mA that the front end draws from core VDD.
# The coax pins carry signal current only and keep the pin's width.
array set design_current {avdd 20.0 avss 20.0}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc box_text { box } {
  lassign $box xmin ymin xmax ymax
  return [format "(%.3f %.3f) (%.3f %.3f)" [um $xmin] [um $ymin] [um $xmax] [um $ymax]]
}

proc overlaps { a b } {
  return [expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                 && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }]
}

proc contains { outer inner } {
  return [expr { [lindex $outer 0] <= [lindex $inner 0] && [lindex $outer 1] <= [lindex $inner 1]
                 && [lindex $outer 2] >= [lindex $inner 2] && [lindex $outer 3] >= [lindex $inner 3] }]
}

proc bloat { box margin } {
  lassign $box xmin ymin xmax ymax
  return [list [expr { $xmin - $margin }] [expr { $ymin - $margin }] [expr { $xmax + $margin }] [expr { $ymax + $margin }]]
}

proc rect_list { rect } {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

source [file join [file dirname [info script]] placed_point.tcl]

# a master's box at its placed instance
proc placed_box { inst box } {
  lassign [placed_point $inst [$box xMin] [$box yMin]] x1 y1
  lassign [placed_point $inst [$box xMax] [$box yMax]] x2 y2
  return [list [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] [expr { max($x1, $x2) }] [expr { max($y1, $y2) }]]
}

proc pin_shapes { iterm } {
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend shapes [list [$layer getName] [rect_list $rect]]
  }
  return $shapes
}

# the kit's DC limit in mA per um of width
proc current_density { layer_name } {
  if { ![info exists ::env(TECH_LEF)] || ![file readable $::env(TECH_LEF)] } {
    utl::error FLW 941 "the technology LEF cannot be read for the DC current density of $layer_name"
  }
  set channel [open $::env(TECH_LEF)]
  set lef [read $channel]
  close $channel
  if { ![regexp "\nLAYER\\s+$layer_name\\s(.*?)\nEND\\s+$layer_name\\s" $lef -> body]
       || ![regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $body -> density] } {
    utl::error FLW 941 "no DC current density for $layer_name in $::env(TECH_LEF)"
  }
  return $density
}

# the grid must be there to be checked against, and nothing routed yet
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" || [llength [$net getSWires]] == 0 } {
    utl::error FLW 942 "$net_name has no grid yet, so the analog wires cannot be checked against it"
  }
}
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    utl::error FLW 942 "[$net getName] is routed already, and the analog wires must come before routing"
  }
}

set frontend ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "coax_frontend" } {
    set frontend $inst
  }
}
if { $frontend == "" } {
  utl::error FLW 943 "the front end coax_frontend is missing"
}
set frontend_box [rect_list [$frontend getBBox]]
set core [rect_list [$block getCoreArea]]
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  lappend blockage_boxes [rect_list [$blockage getBBox]]
}

# one straight wire for each layer of the front-end pin, as wide as the pin
# where it faces the pad's core-side stub
set wires {}
set pads {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_IOPadAnalog" } {
    continue
  }
  lappend pads $inst
  set pad_pin [$inst findITerm pad]
  set net [$pad_pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 943 "analog pad [$inst getName] has no net on its pad pin"
  }
  set frontend_pin ""
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] == $frontend } {
      set frontend_pin $iterm
    }
  }
  if { $frontend_pin == "" } {
    utl::error FLW 943 "[$net getName] does not reach the front end"
  }
  if { [llength [$net getSWires]] > 0 } {
    utl::error FLW 943 "[$net getName] has special wiring already"
  }
  set pad_box [rect_list [$inst getBBox]]
  set swire [odb::dbSWire_create $net ROUTED]

  foreach pin_shape [pin_shapes $frontend_pin] {
    lassign $pin_shape layer_name pin_box
    set stub ""
    set gap ""
    foreach pad_shape [pin_shapes $pad_pin] {
      lassign $pad_shape pad_layer pad_box_on_layer
      if { $pad_layer != $layer_name } {
        continue
      }
      set distance [expr { max([lindex $pad_box_on_layer 0] - [lindex $pin_box 2], [lindex $pin_box 0] - [lindex $pad_box_on_layer 2], 0)
                           + max([lindex $pad_box_on_layer 1] - [lindex $pin_box 3], [lindex $pin_box 1] - [lindex $pad_box_on_layer 3], 0) }]
      if { $gap == "" || $distance < $gap } {
        set gap $distance
        set stub $pad_box_on_layer
      }
    }
    if { $stub == "" } {
      utl::error FLW 944 "[$inst getName] has no pad pin shape on $layer_name, the layer of [[$frontend_pin getMTerm] getName]"
    }

    # across: from the stub's far edge to the pin's far edge, along: where both face each other
    lassign $stub sx1 sy1 sx2 sy2
    lassign $pin_box px1 py1 px2 py2
    set x_overlap [expr { min($sx2, $px2) - max($sx1, $px1) }]
    set y_overlap [expr { min($sy2, $py2) - max($sy1, $py1) }]
    if { $x_overlap > 0 && $y_overlap <= 0 } {
      set wire_box [list [expr { max($sx1, $px1) }] [expr { min($sy1, $py1) }] [expr { min($sx2, $px2) }] [expr { max($sy2, $py2) }]]
      set width $x_overlap
      set length [expr { [lindex $wire_box 3] - [lindex $wire_box 1] }]
      set low [expr { $sy1 < $py1 ? [lindex $pad_box 3] : [lindex $frontend_box 3] }]
      set high [expr { $sy1 < $py1 ? [lindex $frontend_box 1] : [lindex $pad_box 1] }]
      set segment [list [lindex $wire_box 0] $low [lindex $wire_box 2] $high]
    } elseif { $y_overlap > 0 && $x_overlap <= 0 } {
      set wire_box [list [expr { min($sx1, $px1) }] [expr { max($sy1, $py1) }] [expr { max($sx2, $px2) }] [expr { min($sy2, $py2) }]]
      set width $y_overlap
      set length [expr { [lindex $wire_box 2] - [lindex $wire_box 0] }]
      set low [expr { $sx1 < $px1 ? [lindex $pad_box 2] : [lindex $frontend_box 2] }]
      set high [expr { $sx1 < $px1 ? [lindex $frontend_box 0] : [lindex $pad_box 0] }]
      set segment [list $low [lindex $wire_box 1] $high [lindex $wire_box 3]]
    } else {
      utl::error FLW 944 "the $layer_name stub of [$inst getName] at [box_text $stub] does not face [[$frontend_pin getMTerm] getName] at [box_text $pin_box]"
    }
    if { [lindex $segment 0] >= [lindex $segment 2] || [lindex $segment 1] >= [lindex $segment 3] } {
      utl::error FLW 944 "[$inst getName] overlaps the front end"
    }

    # inside the pad and the front end the wire stays on the pins
    foreach {owner owner_box pin} [list [$inst getName] $pad_box $stub [$frontend getName] $frontend_box $pin_box] {
      set inside [list [expr { max([lindex $wire_box 0], [lindex $owner_box 0]) }] [expr { max([lindex $wire_box 1], [lindex $owner_box 1]) }] \
                       [expr { min([lindex $wire_box 2], [lindex $owner_box 2]) }] [expr { min([lindex $wire_box 3], [lindex $owner_box 3]) }]]
      if { [overlaps $inside $inside] && ![contains $pin $inside] } {
        utl::error FLW 944 "the $layer_name wire of [$net getName] leaves its pin inside $owner at [box_text $inside]"
      }
    }

    set layer [$tech findLayer $layer_name]
    set density [current_density $layer_name]
    regexp {^[^\[]+} [[$frontend_pin getMTerm] getName] kind
    if { [info exists design_current($kind)] } {
      set current $design_current($kind)
      set required [expr { $current / $density }]
      if { [um $width] < $required } {
        utl::error FLW 945 [format "%s on %s is %.3f um wide, below the %.3f um that %.1f mA needs at %.1f mA/um" \
                              [$net getName] $layer_name [um $width] $required $current $density]
      }
      set load [format "%.2f mA/um at %.1f mA" [expr { $current / [um $width] }] $current]
    } else {
      set load [format "%.1f mA at the limit" [expr { [um $width] * $density }]]
    }
    if { $width > [$layer getMaxWidth] } {
      utl::error FLW 945 [format "%s on %s is %.3f um wide, above the layer's maximum of %.3f um" \
                            [$net getName] $layer_name [um $width] [um [$layer getMaxWidth]]]
    }
    odb::dbSBox_create $swire $layer {*}$wire_box IOWIRE
    lappend wires [list $net $inst $frontend_pin $layer $wire_box $segment \
                     [bloat $segment [$layer findV55Spacing $width $length]]]
    utl::info FLW 946 [format "%s: %s %.3f um wide and %.3f um long, %s (kit %.1f mA/um)" \
                         [$net getName] $layer_name [um $width] [um $length] $load $density]
  }
}
if { [llength $pads] == 0 } {
  utl::error FLW 943 "no analog pads sg13g2_IOPadAnalog"
}

# between pad and front end, the core only where a blockage keeps cells out
foreach wire $wires {
  lassign $wire net inst frontend_pin layer wire_box segment
  set in_core [list [expr { max([lindex $segment 0], [lindex $core 0]) }] [expr { max([lindex $segment 1], [lindex $core 1]) }] \
                    [expr { min([lindex $segment 2], [lindex $core 2]) }] [expr { min([lindex $segment 3], [lindex $core 3]) }]]
  if { ![overlaps $in_core $in_core] } {
    continue
  }
  set covered 0
  foreach blockage_box $blockage_boxes {
    if { [contains $blockage_box $in_core] } {
      set covered 1
    }
  }
  if { !$covered } {
    utl::error FLW 947 "the [$layer getName] wire of [$net getName] crosses the core's placement area at [box_text $in_core]"
  }
}

# other nets' shapes within spacing of each wire's free part. The analog
# pad's Metal2 obstruction is left out, because it covers the whole cell with
# the stub, and the wire enters the cell only on the stub.
set conflicts {}
set examined 0
set reach ""
foreach wire $wires {
  set near [lindex $wire 6]
  if { $reach == "" } {
    set reach $near
  }
  set reach [list [expr { min([lindex $reach 0], [lindex $near 0]) }] [expr { min([lindex $reach 1], [lindex $near 1]) }] \
                  [expr { max([lindex $reach 2], [lindex $near 2]) }] [expr { max([lindex $reach 3], [lindex $near 3]) }]]
}
proc conflict { wire shape_layer box what } {
  upvar 1 conflicts conflicts examined examined
  lassign $wire net inst frontend_pin layer wire_box segment near
  if { ![overlaps $box $near] } {
    return
  }
  incr examined
  if { $shape_layer == [$layer getName] } {
    lappend conflicts "[$net getName] on $shape_layer: $what at [box_text $box]"
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if { ![overlaps $box $reach] } {
        continue
      }
      set shape_layers {}
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getBlockVia]
        }
        lappend shape_layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      } else {
        lappend shape_layers [[$shape getTechLayer] getName]
      }
      foreach wire $wires {
        if { [lindex $wire 0] == $net } {
          continue
        }
        foreach shape_layer $shape_layers {
          conflict $wire $shape_layer $box "[$net getName] [$shape getWireShapeType]"
        }
      }
    }
  }
}

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} || ![overlaps [rect_list [$inst getBBox]] $reach] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    foreach shape [pin_shapes $iterm] {
      lassign $shape shape_layer box
      foreach wire $wires {
        if { [$iterm getNet] != [lindex $wire 0] } {
          conflict $wire $shape_layer $box "pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  foreach obstruction [[$inst getMaster] getObstructions] {
    set obstruction_layer [$obstruction getTechLayer]
    if { $obstruction_layer == "NULL" } {
      continue
    }
    set box [placed_box $inst $obstruction]
    foreach wire $wires {
      if { $inst == [lindex $wire 1] && [[lindex $wire 3] getName] == "Metal2" } {
        continue
      }
      conflict $wire [$obstruction_layer getName] $box "obstruction of [$inst getName]"
    }
  }
}

foreach obstruction [$block getObstructions] {
  set box [rect_list [$obstruction getBBox]]
  foreach wire $wires {
    conflict $wire [[[$obstruction getBBox] getTechLayer] getName] $box "routing obstruction"
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach bpin_box [$bpin getBoxes] {
      set box [list [$bpin_box xMin] [$bpin_box yMin] [$bpin_box xMax] [$bpin_box yMax]]
      foreach wire $wires {
        if { [$bterm getNet] != [lindex $wire 0] } {
          conflict $wire [[$bpin_box getTechLayer] getName] $box "port [$bterm getName]"
        }
      }
    }
  }
}

if { [llength $conflicts] > 0 } {
  foreach line [lrange $conflicts 0 19] {
    utl::warn FLW 948 $line
  }
  utl::error FLW 948 "[llength $conflicts] shapes of other nets within spacing of the analog wires"
}

# read back, each shape touching both pins
set nets {}
foreach wire $wires {
  lassign $wire net inst frontend_pin
  if { [lsearch -exact $nets $net] >= 0 } {
    continue
  }
  lappend nets $net
  set ends [list [pin_shapes [$inst findITerm pad]] [pin_shapes $frontend_pin]]
  set shapes 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      incr shapes
      if { [$shape isVia] } {
        utl::error FLW 949 "[$net getName] has a via, which the wires do not use"
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach end $ends {
        set touches 0
        foreach pin_shape $end {
          if { [lindex $pin_shape 0] == [[$shape getTechLayer] getName] && [overlaps [lindex $pin_shape 1] $box] } {
            set touches 1
          }
        }
        if { !$touches } {
          utl::error FLW 949 "the [[$shape getTechLayer] getName] wire of [$net getName] at [box_text $box] misses a pin"
        }
      }
    }
  }
  if { $shapes == 0 } {
    utl::error FLW 949 "[$net getName] has no wire"
  }
}
utl::info FLW 946 "[llength $nets] analog nets wired from their pads to the front end on [llength $wires] shapes, clear of the $examined other shapes that cross or border them on other layers"
