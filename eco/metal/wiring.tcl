# every shape of a signal wire as {layer-or-via xmin ymin xmax ymax}, sorted.
# The path iterator gives segments and vias but leaves out the router's
# patches, so those come from the encoded wire: the decoder gives each
# patch's layer and reference point (opcode 8, and 12 at the end), and the
# raw entries give its four offsets in the same order (opcode 14).
proc wire_shapes { wire } {
  set shapes {}
  if { $wire == "NULL" } {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }

  set offsets {}
  set count [$wire length]
  for { set i 0 } { $i < $count } { incr i } {
    if { ([$wire getOpcode $i] & 0x1f) == 14 } {
      lappend offsets [list [$wire getData $i] [$wire getData [expr { $i + 1 }]] \
                            [$wire getData [expr { $i + 2 }]] [$wire getData [expr { $i + 3 }]]]
    }
  }
  if { [llength $offsets] } {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set index 0
    while { [set opcode [$decoder next]] != 12 } {
      if { $opcode == 8 } {
        lassign [$decoder getPoint] x y
        lassign [lindex $offsets $index] dx1 dy1 dx2 dy2
        incr index
        lappend shapes [list [[$decoder getLayer] getName] [expr { $x + min($dx1, $dx2) }] [expr { $y + min($dy1, $dy2) }] \
                                                        [expr { $x + max($dx1, $dx2) }] [expr { $y + max($dy1, $dy2) }]]
      }
    }
    if { $index != [llength $offsets] } {
      utl::error FLW 1200 "wire of [[$wire getNet] getName]: $index patches decoded, [llength $offsets] encoded"
    }
  }
  return [lsort $shapes]
}

# every box of a net's special wiring, sorted
proc special_shapes { net } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        set name [$via getName]
      } else {
        set name [[$box getTechLayer] getName]
      }
      lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# net name to its wiring, signal and special, for every net of a block
proc wiring_snapshot { block } {
  set wiring {}
  foreach net [$block getNets] {
    dict set wiring [$net getName] [list [wire_shapes [$net getWire]] [special_shapes $net]]
  }
  return $wiring
}

# net name to its sorted pins (instance/pin and ports)
proc connection_snapshot { block } {
  set connections {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# instance name to master, location, orientation and placement status
proc placement_snapshot { block } {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $placed
}

# cells added, removed, resized and moved (or turned, or of another placement
# status) between two placement snapshots, each a list of names
proc placement_changes { start final } {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name entry} $start {
    if { ![dict exists $final $name] } {
      dict lappend changes removed $name
      continue
    }
    set other [dict get $final $name]
    if { [lindex $entry 0] ne [lindex $other 0] } {
      dict lappend changes resized $name
    }
    if { [lrange $entry 1 end] ne [lrange $other 1 end] } {
      dict lappend changes moved $name
    }
  }
  dict for {name entry} $final {
    if { ![dict exists $start $name] } {
      dict lappend changes added $name
    }
  }
  return $changes
}
