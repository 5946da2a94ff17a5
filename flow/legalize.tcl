# every legalization of the flow goes through here. The legalizer keeps a cell
# that belongs to no group out of every group's region, so the buffers that
# the tree and the repairs put inside an SRAM band first join the band's
# group. Repair puts the repeaters of a net that crosses a macro on the
# macro, and the legalizer's default reach of 500 sites does not get one out
# of the 640 um notch, so the reach is widened.
proc join_band_groups { } {
  set block [ord::get_db_block]
  set boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region == "NULL" } {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # a cell inside a region's box, or one whose every neighbour belongs to
  # one group, such as a buffer on a net between two writer gates
  set joined 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] != "NULL" || [$inst getPlacementStatus] != "PLACED" } {
        continue
      }
      set master [$inst getMaster]
      if { [$master isBlock] || [$master isPad] } {
        continue
      }
      set target ""
      lassign [$inst getLocation] x y
      set x [expr { $x + [$master getWidth] / 2 }]
      set y [expr { $y + [$master getHeight] / 2 }]
      foreach box $boxes {
        lassign $box group xmin ymin xmax ymax
        if { $x >= $xmin && $x < $xmax && $y >= $ymin && $y < $ymax } {
          set target $group
          break
        }
      }
      if { $target == "" } {
        set neighbours {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
            continue
          }
          if { [llength [$net getBTerms]] } {
            lappend neighbours NULL
          }
          foreach other [$net getITerms] {
            if { [$other getInst] != $inst } {
              lappend neighbours [[$other getInst] getGroup]
            }
          }
        }
        set neighbours [lsort -unique $neighbours]
        if { [llength $neighbours] == 1 && $neighbours != "NULL" } {
          set target $neighbours
        }
      }
      if { $target != "" } {
        $target addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  utl::info FLW 933 "$joined new cells joined the SRAM bands' groups"
}

if { [info commands detailed_placement_stock] == "" } {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement { args } {
    join_band_groups
    detailed_placement_stock -max_displacement $::env(LEGALIZE_MAX_DISPLACEMENT) {*}$args
  }
}
