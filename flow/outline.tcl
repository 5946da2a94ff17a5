source [file join [file dirname [info script]] pad_order.tcl]
source [file join [file dirname [info script]] revision_ties.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 901 "master $name is not loaded"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# cell area without the buffers that the floorplan removes again
set cell_area 0.0
set cell_count 0
set sram_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match "CORE*" [$master getType]] } {
    if { [string match "sg13g2_buf_*" [$master getName]] } {
      continue
    }
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  } elseif { [string match "RM_IHPSG13_2P_*" [$master getName]] } {
    set sram_area [expr { $sram_area + $area }]
    incr sram_count
  }
}
if { $sram_count != 8 } {
  utl::error FLW 902 "expected 8 SRAMs, found $sram_count"
}

lassign [master_size coax_frontend] frontend_width frontend_height
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] sram_width sram_height
lassign [master_size sg13g2_IOPadIn] pad_width pad_depth
lassign [master_size sg13g2_Corner] corner_width corner_height
set filler_width [tcl::mathfunc::min {*}[lmap filler $::env(IO_FILLER_CELLS) { lindex [master_size $filler] 0 }]]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

set keepout $::env(KEEPOUT_WIDTH)
set notch_width [expr { $frontend_width + $keepout }]
set notch_height [expr { $frontend_height + $keepout }]
set utilization $::env(START_UTILIZATION)

# 52% over the L: (A + SRAMs) / (S^2 - notch)
set side_utilization [expr { sqrt(($cell_area + $sram_area) / $utilization
                                  + $notch_width * $notch_height) }]

# pad ring: the longest side with a filler in every gap between pads
set pads_per_side 0
foreach row [array names ::pad_order] {
  set pads_per_side [expr { max($pads_per_side, [llength $::pad_order($row)]) }]
}
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set ring_inset [expr { $io_offset + $pad_depth + $::env(RING_CLEARANCE) }]
set die_floor [expr { 2 * ($io_offset + $corner_width)
                      + $pads_per_side * $pad_width + ($pads_per_side + 1) * $filler_width }]
set side_pads [expr { $die_floor - 2 * $ring_inset }]

# SRAM bank wholly below the notch: four rows, each rounded up to the row
# grid, two bands and shared halos
set bank_height [expr { 4 * ($sram_height + $row_height) + 2 * $::env(SRAM_BAND) + 2 * $::env(SRAM_HALO) }]
set side_bank [expr { $notch_height + $::env(EDGE_BAND) + $bank_height }]

set side [expr { max($side_utilization, $side_pads, $side_bank) }]

# core on the site and track grid, die in whole microns
set track_y 0.42
set core_llx [expr { ceil($ring_inset / $site_width) * $site_width }]
set core_lly [expr { ceil($ring_inset / $track_y) * $track_y }]
set core_urx [expr { $core_llx + ceil($side / $site_width) * $site_width }]
set core_ury [expr { $core_lly + ceil($side / $row_height) * $row_height }]
set die_size [expr { ceil(max($core_urx, $core_ury) + $ring_inset) }]

# a later revision keeps the outline that the first synthesis fixed; the
# floorplan check holds its utilization to the target
if { [info exists ::env(HELD_CORE_AREA)] && $::env(HELD_CORE_AREA) != "" } {
  lassign $::env(HELD_CORE_AREA) core_llx core_lly core_urx core_ury
  set die_size $::env(HELD_DIE_SIZE)
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_size $die_size]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly $core_urx $core_ury]

set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach {label value} [list \
  "standard cells" $cell_count \
  "cell area A (um2)" [format %.0f $cell_area] \
  "SRAM area (um2)" [format %.0f $sram_area] \
  "side at [expr { round($utilization * 100) }]% over the L (um)" [format %.1f $side_utilization] \
  "side for the pad ring (um)" [format %.1f $side_pads] \
  "side for the SRAM bank (um)" [format %.1f $side_bank] \
  "core area" $::env(CORE_AREA) \
  "die area" $::env(DIE_AREA) \
  "utilization over the L" [format %.3f [expr { ($cell_area + $sram_area)
      / (($core_urx - $core_llx) * ($core_ury - $core_lly) - $notch_width * $notch_height) }]]] {
  puts [format "outline: %-32s %s" $label $value]
  puts $report [format "%-32s %s" $label $value]
}
close $report
