set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout [expr { round($::env(KEEPOUT_WIDTH) * $dbu) }]
set halo [expr { round($::env(SRAM_HALO) * $dbu) }]
set band [expr { round($::env(SRAM_BAND) * $dbu) }]
set edge_band [expr { round($::env(EDGE_BAND) * $dbu) }]

proc insts_of_master { block pattern } {
  set found {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc snap_down { value origin pitch } {
  return [expr { $origin + (($value - $origin) / $pitch) * $pitch }]
}

proc snap_up { value origin pitch } {
  return [expr { $origin + (($value - $origin + $pitch - 1) / $pitch) * $pitch }]
}

proc place_fixed { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# the pad ring's step has placed the front end in the core's north-west corner
set frontend [insts_of_master $block coax_frontend]
if { [llength $frontend] != 1 || [$frontend getPlacementStatus] != "FIRM" } {
  utl::error FLW 920 "the front end is not placed"
}
set notch [$frontend getBBox]

# keep-out band on the notch's south and east edges
odb::dbBlockage_create $block [$core xMin] [expr { [$notch yMin] - $keepout }] \
  [expr { [$notch xMax] + $keepout }] [$notch yMin]
odb::dbBlockage_create $block [$notch xMax] [expr { [$notch yMin] - $keepout }] \
  [expr { [$notch xMax] + $keepout }] [$core yMax]
set notch_bottom [expr { [$notch yMin] - $keepout }]

# SRAM bank: links 0 and 1 on the upper band, 2 and 3 on the lower; the lower
# link of each pair in the west column, next to the writers' channel, and the
# low half of each ring in the outer row
set srams [insts_of_master $block RM_IHPSG13_2P_512x32_c2_bm_bist]
if { [llength $srams] != 8 } {
  utl::error FLW 921 "expected 8 SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]

# rows from the south on the row grid: D faces up into the lower band, C
# down into it, B (back to back with C) up into the upper band and A down into it
set row_y(D) [snap_up [expr { [$core yMin] + $edge_band }] [$core yMin] $row_height]
set row_y(C) [snap_up [expr { $row_y(D) + $sram_height + $band }] [$core yMin] $row_height]
set row_y(B) [snap_up [expr { $row_y(C) + $sram_height + $halo }] [$core yMin] $row_height]
set row_y(A) [snap_up [expr { $row_y(B) + $sram_height + $band }] [$core yMin] $row_height]
if { $row_y(A) + $sram_height + $halo > $notch_bottom } {
  utl::error FLW 922 "the SRAM bank reaches [expr { double($row_y(A) + $sram_height + $halo - $notch_bottom) / $dbu }] um into the notch band"
}
set column_x(east) [snap_down [expr { [$core xMax] - $edge_band - $sram_width }] [$core xMin] $site_width]
set column_x(west) [snap_down [expr { $column_x(east) - $halo - $sram_width }] [$core xMin] $site_width]

array set row_orient {A R0 B MX C R0 D MX}
foreach sram $srams {
  set name [$sram getName]
  if { ![regexp {u_ram([0-3])_(low|high)} $name -> link half] } {
    utl::error FLW 923 "cannot tell the link and half of SRAM $name"
  }
  set column [expr { $link % 2 == 0 ? "west" : "east" }]
  if { $link < 2 } {
    set row [expr { $half == "low" ? "A" : "B" }]
  } else {
    set row [expr { $half == "low" ? "D" : "C" }]
  }
  if { [info exists taken($row$column)] } {
    utl::error FLW 924 "$name and $taken($row$column) map to one slot"
  }
  set taken($row$column) $name
  place_fixed $sram $column_x($column) $row_y($row) $row_orient($row)
  utl::info FLW 925 "$name: row $row, $column column, $row_orient($row)"

  # the halo as a frame, because the macro placer's fit test counts a blockage
  # over the SRAM a second time
  set box [$sram getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xmin ymin xmax ymax
  odb::dbBlockage_create $block [expr { $xmin - $halo }] [expr { $ymin - $halo }] [expr { $xmax + $halo }] $ymin
  odb::dbBlockage_create $block [expr { $xmin - $halo }] $ymax [expr { $xmax + $halo }] [expr { $ymax + $halo }]
  odb::dbBlockage_create $block [expr { $xmin - $halo }] $ymin $xmin $ymax
  odb::dbBlockage_create $block $xmax $ymin [expr { $xmax + $halo }] $ymax
}

# routing channel west of the bank, by which the writers of links 0 and 1 reach
# the upper band: cells may fill a third of it
set channel [odb::dbBlockage_create $block [expr { $column_x(west) - 3 * $halo }] $row_y(D) \
  [expr { $column_x(west) - $halo }] [expr { $row_y(A) + $sram_height }]]
$channel setMaxDensity 30

