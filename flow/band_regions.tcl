# each link's line writer is held to the west end of the band that its SRAMs
# face, as a placement region, so that none of its nets detours round an
# SRAM row (R10) and its predecessors stay in the west strip and the east arm
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(SRAM_HALO) * $dbu) }]

# band of each link from the SRAM rows that face each other across it
foreach inst [$block getInsts] {
  if { [regexp {u_ram([0-3])_(low|high)} [$inst getName] -> link half] && [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend sram_boxes($link) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [array size sram_boxes] != 4 } {
  utl::error FLW 930 "SRAMs of [array size sram_boxes] links found, not 4"
}
foreach link {0 1 2 3} {
  set pair [lsort -integer -index 1 $sram_boxes($link)]
  set band_low($link) [lindex $pair 0 3]
  set band_high($link) [lindex $pair 1 1]
  set rows_low($link) [lindex $pair 0 1]
  set rows_high($link) [lindex $pair 1 3]
  if { $link % 2 == 0 } {
    lappend west_column [lindex $pair 0 0] [lindex $pair 0 2]
  }
  if { $band_high($link) - $band_low($link) <= 2 * $halo } {
    utl::error FLW 931 "link $link's SRAMs face no band"
  }
}

# units by name, then every gate whose loads all lie in one group
proc flat_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

set free_gates {}
foreach inst [$block getInsts] {
  set name [flat_name $inst]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isPad] } {
    continue
  }
  if { [regexp {^u_core\.u_link([0-3])\.u_line_writer\.} $name -> link] } {
    set group_of($name) [expr { $link / 2 }]
  } elseif { [string first . $name] < 0 && ![$master isSequential] } {
    lappend free_gates $inst
  }
}

set changed 1
while { $changed } {
  set changed 0
  set still_free {}
  foreach inst $free_gates {
    set groups {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set net [$iterm getNet]
      if { [llength [$net getBTerms]] } {
        lappend groups none
      }
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          set load_name [flat_name [$load getInst]]
          lappend groups [expr { [info exists group_of($load_name)] ? $group_of($load_name) : "none" }]
        }
      }
    }
    set groups [lsort -unique $groups]
    if { [llength $groups] == 1 && $groups != "none" } {
      set group_of([flat_name $inst]) $groups
      set changed 1
    } else {
      lappend still_free $inst
    }
  }
  set free_gates $still_free
}

# one region a band: the band inside its halos from the core's west edge to
# the west column's east halo, and the west strip beside the band's two SRAM
# rows, on the row and site grid. The placer reported 364,380 um2 of fixed
# cells in every region it was given and took the region's bounding box less
# that as its room, so the band alone came out at a negative density and the
# placer diverged (GPL-0305).
proc on_grid { value origin pitch round } {
  set steps [expr { double($value - $origin) / $pitch }]
  return [expr { $origin + int($round == "up" ? ceil($steps) : floor($steps)) * $pitch }]
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set band_east [on_grid [expr { [tcl::mathfunc::max {*}$west_column] + $halo }] [$core xMin] $site_width down]
set channel_west [on_grid [expr { [tcl::mathfunc::min {*}$west_column] - 3 * $halo }] [$core xMin] $site_width down]
foreach group {0 1} name {upper lower} {
  if { $name ni $::env(BAND_REGIONS) } {
    continue
  }
  set link [expr { 2 * $group }]
  set bottom [on_grid [expr { $band_low($link) + $halo }] [$core yMin] $row_height up]
  set top [on_grid [expr { $band_high($link) - $halo }] [$core yMin] $row_height down]
  set region($group) [odb::dbRegion_create $block sram_band_$name]
  $region($group) setRegionType INCLUSIVE
  set strip_bottom [on_grid $rows_low($link) [$core yMin] $row_height up]
  set strip_top [on_grid $rows_high($link) [$core yMin] $row_height down]
  odb::dbBox_create $region($group) [$core xMin] $bottom $band_east $top
  odb::dbBox_create $region($group) [$core xMin] $strip_bottom $channel_west $bottom
  odb::dbBox_create $region($group) [$core xMin] $top $channel_west $strip_top
  set cluster($group) [odb::dbGroup_create $region($group) sram_band_${name}_cells]
  set area($group) 0.0
  set count($group) 0
  set box_area($group) [expr { double($band_east - [$core xMin]) * ($top - $bottom) + double($channel_west - [$core xMin]) * ($strip_top - $strip_bottom - $top + $bottom) }]
}
foreach inst [$block getInsts] {
  set name [flat_name $inst]
  if { ![info exists group_of($name)] || ![info exists cluster($group_of($name))] } {
    continue
  }
  set group $group_of($name)
  $cluster($group) addInst $inst
  set area($group) [expr { $area($group) + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] }]
  incr count($group)
}
foreach group [array names cluster] {
  set name [lindex {upper lower} $group]
  utl::info FLW 932 [format "band %s: %d cells, %.0f um2 of cells in a %.0f um2 region (%.1f%%)" $name $count($group) \
    [expr { $area($group) / $dbu / $dbu }] [expr { $box_area($group) / $dbu / $dbu }] [expr { 100.0 * $area($group) / $box_area($group) }]]
}
