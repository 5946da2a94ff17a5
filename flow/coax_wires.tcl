set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The coax inputs are drawn as special wiring before routing, so that both
# routers keep clear of them. Before extraction each becomes signal wiring of
# the same shapes, under a rule of the pin's width, because the extraction
# carries signal wiring only.
set coax_nets {}
foreach bterm [$block getBTerms] {
  if { [string match "coax_in*" [$bterm getName]] } {
    lappend coax_nets [$bterm getNet]
  }
}
if { [llength $coax_nets] != 4 } {
  utl::error FLW 994 "[llength $coax_nets] coax input nets, not four"
}

set rule [$block findNonDefaultRule coax_input]
if { $rule != "NULL" } {
  utl::error FLW 994 "the rule coax_input is there already, so the coax wires were converted before"
}
set rule [odb::dbTechNonDefaultRule_create $block coax_input]

proc path_ends { box } {
  lassign $box xmin ymin xmax ymax
  set width [expr { min($xmax - $xmin, $ymax - $ymin) }]
  set half [expr { $width / 2 }]
  if { $xmax - $xmin == $width } {
    set x [expr { ($xmin + $xmax) / 2 }]
    return [list $width $x [expr { $ymin + $half }] $x [expr { $ymax - $half }]]
  }
  set y [expr { ($ymin + $ymax) / 2 }]
  return [list $width [expr { $xmin + $half }] $y [expr { $xmax - $half }] $y]
}

foreach net $coax_nets {
  set paths {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        utl::error FLW 994 "[$net getName] has a via in its special wiring"
      }
      lappend paths [list [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  if { [llength $paths] == 0 } {
    utl::error FLW 994 "[$net getName] has no special wiring to convert"
  }
  if { [$net getWire] != "NULL" } {
    utl::error FLW 994 "[$net getName] has signal wiring already"
  }

  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $net setNonDefaultRule $rule

  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }

  # The port's pin lies wholly inside the bond pad's pin, on which the
  # extraction's connectivity stops (ODB-0420) once the net is routed, so the
  # pin takes in the pad cell's pin metal that abuts the bond pad as well.
  set pad_pin ""
  foreach iterm [$net getITerms] {
    if { [string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]] } {
      set pad_pin $iterm
    }
  }
  if { $pad_pin == "" } {
    utl::error FLW 997 "[$net getName] reaches no pad cell"
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    foreach box $boxes {
      lassign $box layer xmin ymin xmax ymax
      set area [expr { ($xmax - $xmin) * ($ymax - $ymin) }]
      foreach geometry [$pad_pin getGeometries] {
        lassign $geometry pin_layer rect
        if { $pin_layer != $layer } {
          continue
        }
        set ux1 [expr { min($xmin, [$rect xMin]) }]
        set uy1 [expr { min($ymin, [$rect yMin]) }]
        set ux2 [expr { max($xmax, [$rect xMax]) }]
        set uy2 [expr { max($ymax, [$rect yMax]) }]
        set pin_area [expr { ([$rect xMax] - [$rect xMin]) * ([$rect yMax] - [$rect yMin]) }]
        if { ($ux2 - $ux1) * ($uy2 - $uy1) == $area + $pin_area } {
          lassign [list $ux1 $uy1 $ux2 $uy2] xmin ymin xmax ymax
          set area [expr { $area + $pin_area }]
        }
      }
      if { $area == ([lindex $box 3] - [lindex $box 1]) * ([lindex $box 4] - [lindex $box 2]) } {
        utl::error FLW 997 "the port [$bterm getName] on [$layer getName] meets no abutting metal of its pad cell"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $xmin $ymin $xmax $ymax
      $bpin setPlacementStatus FIRM
    }
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer box
    lassign [path_ends $box] width x1 y1 x2 y2
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule == "NULL" } {
      set layer_rule [odb::dbTechLayerRule_create $rule $layer]
      $layer_rule setWidth $width
      $layer_rule setSpacing [$layer findV55Spacing $width [expr { max($x2 - $x1, $y2 - $y1) + $width }]]
    } elseif { [$layer_rule getWidth] != $width } {
      utl::error FLW 995 "[$net getName] is [$layer_rule getWidth] wide on [$layer getName], unlike the other coax wires"
    }
    $encoder newPath $layer ROUTED $layer_rule
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
  }
  $encoder end
  utl::info FLW 996 [format "%s: %d paths of %.3f um as signal wiring" [$net getName] [llength $paths] \
                       [expr { double($width) / [$block getDbUnitsPerMicron] }]]
}
