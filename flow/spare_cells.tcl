set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc to_dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc master_of { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 940 "master $name is not loaded"
  }
  return $master
}

# island mix: function, master, count
set island_mix {
  inv    sg13g2_inv_1         2
  buf    sg13g2_buf_1         2
  strong sg13g2_buf_4         2
  nand2  sg13g2_nand2_1       4
  nor2   sg13g2_nor2_1        4
  and2   sg13g2_and2_1        2
  or2    sg13g2_or2_1         2
  xor2   sg13g2_xor2_1        2
  mux2   sg13g2_mux2_1        2
  a21oi  sg13g2_a21oi_1       2
  o21ai  sg13g2_o21ai_1       2
  delay  sg13g2_dlygate4sd3_1 2
  diode  sg13g2_antennanp     4
  flop   sg13g2_sdfrbpq_1     2
}
set tie_fanout 8
set pitch [to_dbu $::env(SPARE_PITCH)]
set reach [to_dbu $::env(SPARE_REACH)]
set gap [to_dbu $::env(SPARE_GAP)]
set cdr_margin [to_dbu $::env(SPARE_CDR_MARGIN)]
set sram_margin [to_dbu [expr { $::env(SRAM_HALO) + $::env(SPARE_SRAM_MARGIN) }]]
set keepout [to_dbu $::env(KEEPOUT_WIDTH)]

# cells of one island, with enough tie-low cells for every input
set island_cells {}
set island_inputs 0
foreach { function master_name count } $island_mix {
  set master [master_of $master_name]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] == "INPUT" } {
      incr inputs
    }
  }
  for { set index 0 } { $index < $count } { incr index } {
    lappend island_cells [list $function $index $master]
    incr island_inputs $inputs
  }
}
set tie_count [expr { ($island_inputs + $tie_fanout - 1) / $tie_fanout }]
for { set index 0 } { $index < $tie_count } { incr index } {
  lappend island_cells [list tielo $index [master_of sg13g2_tielo]]
}
# a tie-high as a spare constant for a change
lappend island_cells [list tiehi 0 [master_of sg13g2_tiehi]]

# two rows of about equal width
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set total_width 0
foreach cell $island_cells {
  incr total_width [[lindex $cell 2] getWidth]
}
set lower_cells {}
set upper_cells {}
set lower_width 0
set upper_width 0
foreach cell $island_cells {
  set width [[lindex $cell 2] getWidth]
  if { $lower_width + $width <= $total_width / 2 + $site_width * 8 && $upper_width == 0 } {
    lappend lower_cells $cell
    incr lower_width $width
  } else {
    lappend upper_cells $cell
    incr upper_width $width
  }
}
set island_width [expr { max($lower_width, $upper_width) }]
set island_height [expr { 2 * $row_height }]
set island_area [expr { [to_um $total_width] * [to_um $row_height] }]

# rows by height, as segments
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_covers { y xmin xmax } {
  global row_segments
  if { ![info exists row_segments($y)] } {
    return ""
  }
  foreach segment $row_segments($y) {
    lassign $segment low high orient
    if { $low <= $xmin && $xmax <= $high } {
      return $orient
    }
  }
  return ""
}

# places a box may not take: front end and band, SRAMs with their halo and
# pin margin, blockages, and what this stage has placed
set forbidden {}
set frontend ""
set srams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name == "coax_frontend" } {
    set frontend $inst
  } elseif { [string match "RM_IHPSG13_2P_*" $master_name] } {
    lappend srams $inst
  }
}
set notch [$frontend getBBox]
lappend forbidden [list [$core xMin] [expr { [$notch yMin] - $keepout }] [expr { [$notch xMax] + $keepout }] [$core yMax]]
foreach sram $srams {
  set box [$sram getBBox]
  lappend forbidden [list [expr { [$box xMin] - $sram_margin }] [expr { [$box yMin] - $sram_margin }] \
                          [expr { [$box xMax] + $sram_margin }] [expr { [$box yMax] + $sram_margin }]]
}
# a blockage that only limits density, such as the writers' channel, takes
# no island either, since the legalizer's row check fails cells over it
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# global placement leaves some cells on blocked ground, which the legalizer
# clears; they are not held to the distance bound here
set blocked $forbidden

proc box_free { xmin ymin xmax ymax } {
  global forbidden core
  if { $xmin < [$core xMin] || $ymin < [$core yMin] || $xmax > [$core xMax] || $ymax > [$core yMax] } {
    return 0
  }
  foreach box $forbidden {
    lassign $box low_x low_y high_x high_y
    if { $xmin < $high_x && $low_x < $xmax && $ymin < $high_y && $low_y < $ymax } {
      return 0
    }
  }
  return 1
}

# candidate offsets nearest first, on a 5 um step
set step [to_dbu 5]
set offsets {}
set steps [expr { 2 * $reach / $step }]
for { set i -$steps } { $i <= $steps } { incr i } {
  for { set j -$steps } { $j <= $steps } { incr j } {
    set distance [expr { hypot($i, $j) }]
    if { $distance <= $steps } {
      lappend offsets [list $distance [expr { $i * $step }] [expr { $j * $step }]]
    }
  }
}
set offsets [lsort -real -index 0 $offsets]

# lower-left corner of the free spot of a box, nearest to a point, with both
# of its rows under it, or nothing within the reach
proc free_spot { x y width rows radius } {
  global offsets core row_height site_width
  foreach offset $offsets {
    lassign $offset distance dx dy
    if { $distance * 5.0 > [to_um $radius] } {
      break
    }
    set xmin [expr { $x + $dx - $width / 2 }]
    set xmin [expr { [$core xMin] + (($xmin - [$core xMin]) / $site_width) * $site_width }]
    set ymin [expr { $y + $dy - $rows * $row_height / 2 }]
    set ymin [expr { [$core yMin] + (($ymin - [$core yMin]) / $row_height) * $row_height }]
    set xmax [expr { $xmin + $width }]
    set ymax [expr { $ymin + $rows * $row_height }]
    if { ![box_free $xmin $ymin $xmax $ymax] } {
      continue
    }
    set covered 1
    for { set row 0 } { $row < $rows } { incr row } {
      if { [row_covers [expr { $ymin + $row * $row_height }] $xmin $xmax] == "" } {
        set covered 0
        break
      }
    }
    if { $covered } {
      return [list $xmin $ymin]
    }
  }
  return ""
}

proc place_row { cells xmin y name_prefix } {
  global block placed_spares
  set orient [row_covers $y $xmin [expr { $xmin + 1 }]]
  set x $xmin
  foreach cell $cells {
    lassign $cell function index master
    set inst [odb::dbInst_create $block $master ${name_prefix}_${function}_$index]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placed_spares $inst
    incr x [$master getWidth]
  }
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc registers_like { pattern } {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if { [string match $pattern [string map {\\ ""} [$inst getName]]] && [string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc median { values } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# revision tie pairs side by side, beside the read multiplexer cell that the
# used one drives
set pairs 0
foreach inst [$block getInsts] {
  if { ![regexp {^(.*gen_revision\\?\[([0-9]+)\\?\]\.u_bit)\.u_tie_hi$} [$inst getName] -> prefix bit] } {
    continue
  }
  set high $inst
  set low [$block findInst $prefix.u_tie_lo]
  if { $low == "NULL" } {
    utl::error FLW 941 "revision bit $bit has no tie-low cell"
  }
  set load ""
  foreach tie [list $high $low] {
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        foreach sink [[$iterm getNet] getITerms] {
          if { [$sink isInputSignal] } {
            set load [$sink getInst]
          }
        }
      }
    }
  }
  if { $load == "" } {
    utl::error FLW 942 "revision bit $bit drives no read multiplexer input"
  }
  lassign [inst_center $load] x y
  set width [expr { [[$high getMaster] getWidth] + [[$low getMaster] getWidth] }]
  set spot [free_spot $x $y $width 1 [to_dbu 40]]
  if { $spot == "" } {
    utl::error FLW 943 "no free spot for revision bit $bit within 40 um of its load"
  }
  lassign $spot xmin ymin
  set orient [row_covers $ymin $xmin [expr { $xmin + 1 }]]
  foreach tie [list $high $low] {
    $tie setOrient $orient
    $tie setLocation $xmin $ymin
    $tie setPlacementStatus FIRM
    incr xmin [[$tie getMaster] getWidth]
  }
  lappend forbidden [list [lindex $spot 0] $ymin $xmin [expr { $ymin + $row_height }]]
  incr pairs
}
if { $pairs != 16 } {
  utl::error FLW 944 "expected 16 revision tie pairs, placed $pairs"
}

# Each link's CDR cluster is taken as the boxes of its register groups: the
# registers of its input register, edge vote, phase loop and picker, grouped
# where they lie within 50 um of each other, and each group of eight or more
# as its box, grown by a margin for the legalizer's moves. Islands keep out of
# the boxes, because the five-cycle loop cannot take longer wires. One box over
# a whole cluster would not serve: links 2 and 3 place their phase registers
# about 700 um from their input registers, and such a box takes in about
# 0.6 mm2 of other logic.
proc register_groups { registers reach smallest } {
  set count [llength $registers]
  for { set i 0 } { $i < $count } { incr i } {
    set parent($i) $i
    set centers($i) [inst_center [lindex $registers $i]]
  }
  for { set i 0 } { $i < $count } { incr i } {
    lassign $centers($i) xi yi
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign $centers($j) xj yj
      if { abs($xi - $xj) <= $reach && abs($yi - $yj) <= $reach } {
        set a $i
        while { $parent($a) != $a } { set a $parent($a) }
        set b $j
        while { $parent($b) != $b } { set b $parent($b) }
        set parent($a) $b
      }
    }
  }
  for { set i 0 } { $i < $count } { incr i } {
    set root $i
    while { $parent($root) != $root } { set root $parent($root) }
    lappend members($root) [lindex $registers $i]
  }
  set groups {}
  foreach root [array names members] {
    if { [llength $members($root)] >= $smallest } {
      lappend groups $members($root)
    }
  }
  return $groups
}

set cdr_boxes {}
for { set link 0 } { $link < 4 } { incr link } {
  set registers [registers_like "u_core.u_link$link.u_cdr.*"]
  if { [llength $registers] == 0 } {
    utl::error FLW 945 "link $link has no CDR registers"
  }
  foreach group [register_groups $registers [to_dbu 50] 8] {
    set xs {}
    set ys {}
    foreach register $group {
      set box [$register getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set box [list [expr { [tcl::mathfunc::min {*}$xs] - $cdr_margin }] [expr { [tcl::mathfunc::min {*}$ys] - $cdr_margin }] \
                 [expr { [tcl::mathfunc::max {*}$xs] + $cdr_margin }] [expr { [tcl::mathfunc::max {*}$ys] + $cdr_margin }]]
    lappend cdr_boxes [list "link $link CDR ([llength $group] registers)" {*}$box]
    lappend forbidden $box
  }
}

# the boxes travel with the database, for the floorplan check
set box_text {}
foreach box $cdr_boxes {
  lappend box_text [lrange $box 1 4]
}
set property [odb::dbStringProperty_find $block spare_cdr_boxes]
if { $property != "NULL" } {
  odb::dbProperty_destroy $property
}
odb::dbStringProperty_create $block spare_cdr_boxes [join $box_text ";"]

set islands {}
set placed_spares {}
proc add_island { x y radius purpose } {
  global islands forbidden island_width island_height gap lower_cells upper_cells row_height
  set spot [free_spot $x $y $island_width 2 $radius]
  if { $spot == "" } {
    return 0
  }
  lassign $spot xmin ymin
  set name [format "spare_%02d" [llength $islands]]
  place_row $lower_cells $xmin $ymin $name
  place_row $upper_cells $xmin [expr { $ymin + $row_height }] $name
  set xmax [expr { $xmin + $island_width }]
  set ymax [expr { $ymin + $island_height }]
  lappend islands [list $name $xmin $ymin $xmax $ymax $purpose]
  lappend forbidden [list [expr { $xmin - $gap }] [expr { $ymin - $gap }] [expr { $xmax + $gap }] [expr { $ymax + $gap }]]
  return 1
}

# islands on the pitch over the L: one per tile where the tile has room
set columns [expr { [$core dx] / $pitch }]
set rows [expr { [$core dy] / $pitch }]
set tile_width [expr { [$core dx] / $columns }]
set tile_height [expr { [$core dy] / $rows }]
for { set row 0 } { $row < $rows } { incr row } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { [$core xMin] + $column * $tile_width + $tile_width / 2 }]
    set y [expr { [$core yMin] + $row * $tile_height + $tile_height / 2 }]
    add_island $x $y [expr { $pitch / 2 }] grid
  }
}
set grid_islands [llength $islands]

# extra islands where a change is most likely
set groups [list register_file [list "u_core.u_register_file.*"] arbiter [list "u_core.u_output_arbiter.*"]]
for { set link 0 } { $link < 4 } { incr link } {
  lappend groups link${link}_control [list "u_core.u_link$link.u_frame_decoder.*" "u_core.u_link$link.u_backchannel_framer.*"]
}
foreach { purpose patterns } $groups {
  set xs {}
  set ys {}
  foreach pattern $patterns {
    foreach register [registers_like $pattern] {
      lassign [inst_center $register] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 946 "no registers of $purpose"
  }
  if { ![add_island [median $xs] [median $ys] [expr { 2 * $reach }] $purpose] } {
    utl::error FLW 950 [format "no free spot within %.0f um of the registers of %s at (%.0f, %.0f)" \
      [to_um [expr { 2 * $reach }]] $purpose [to_um [median $xs]] [to_um [median $ys]]]
  }
}

# logic cells outside the CDR boxes, and their distance to the nearest island
proc box_distance { x y box } {
  lassign $box xmin ymin xmax ymax
  set dx [expr { $x < $xmin ? $xmin - $x : ($x > $xmax ? $x - $xmax : 0) }]
  set dy [expr { $y < $ymin ? $ymin - $y : ($y > $ymax ? $y - $ymax : 0) }]
  return [expr { hypot($dx, $dy) }]
}

proc in_box { x y box } {
  lassign $box xmin ymin xmax ymax
  return [expr { $x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax }]
}

set spare_names {}
foreach inst $placed_spares {
  dict set spare_names [$inst getName] 1
}
set outside {}
set inside {}
foreach inst [$block getInsts] {
  if { ![string match "CORE*" [[$inst getMaster] getType]] || [dict exists $spare_names [$inst getName]] } {
    continue
  }
  lassign [inst_center $inst] x y
  set on_blocked 0
  foreach box $blocked {
    if { [in_box $x $y $box] } {
      set on_blocked 1
      break
    }
  }
  if { $on_blocked } {
    continue
  }
  set box_index -1
  foreach box $cdr_boxes {
    incr box_index
    if { [in_box $x $y [lrange $box 1 4]] } {
      lappend inside [list $box_index $x $y]
      set x ""
      break
    }
  }
  if { $x != "" } {
    lappend outside [list $x $y]
  }
}

proc nearest_island { x y } {
  global islands
  set best 1e12
  foreach island $islands {
    set best [expr { min($best, [box_distance $x $y [lrange $island 1 4]]) }]
  }
  return $best
}

# islands added where a logic cell is still out of reach, the farthest first;
# the target leaves room for the legalizer's moves
set bound [to_dbu $::env(SPARE_DISTANCE)]
set target [to_dbu $::env(SPARE_DISTANCE_TARGET)]
set distances {}
foreach cell $outside {
  lappend distances [nearest_island {*}$cell]
}
while { 1 } {
  set worst -1
  set worst_index -1
  set index 0
  foreach distance $distances {
    if { $distance > $worst } {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if { $worst <= $target } {
    break
  }
  lassign [lindex $outside $worst_index] x y
  if { ![add_island $x $y $target reach] } {
    utl::warn FLW 947 [format "no free spot within %.0f um of the logic cell at (%.0f, %.0f)" [to_um $target] [to_um $x] [to_um $y]]
    set index 0
    foreach cell $outside {
      if { hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y) < [to_dbu 30] } {
        lset distances $index 0
      }
      incr index
    }
    continue
  }
  set island [lrange [lindex $islands end] 1 4]
  set index 0
  foreach cell $outside {
    lset distances $index [expr { min([lindex $distances $index], [box_distance {*}$cell $island]) }]
    incr index
  }
}
set reach_islands [expr { [llength $islands] - $grid_islands - [llength $groups] / 2 }]

# tie every input, a tie-low cell for each eight; spare outputs stay open
foreach island $islands {
  set name [lindex $island 0]
  set ties {}
  set loads {}
  foreach inst $placed_spares {
    if { ![string match "${name}_*" [$inst getName]] } {
      continue
    }
    if { [string match "${name}_tielo_*" [$inst getName]] } {
      lappend ties $inst
    } elseif { ![string match "${name}_tiehi_*" [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
    }
  }
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block ${name}_low_$index]
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $loads [expr { $index * $tie_fanout }] [expr { ($index + 1) * $tie_fanout - 1 }]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr index
  }
  if { [llength $loads] > [llength $ties] * $tie_fanout } {
    utl::error FLW 948 "$name has [llength $loads] inputs for [llength $ties] tie cells"
  }
}

# supplies first, since global_connect skips dont_touch cells; then
# dont_touch on every spare but the flops, which would stop the tree builder
# (ODB-0370), and their tied clock keeps them off every tree
global_connect
foreach inst $placed_spares {
  if { ![string match "*_flop_*" [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# report
set spare_area 0.0
foreach inst $placed_spares {
  set master [$inst getMaster]
  set spare_area [expr { $spare_area + [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
}
set logic_area 0.0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match "CORE*" [$master getType]] && ![dict exists $spare_names [$inst getName]] } {
    set logic_area [expr { $logic_area + [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
    incr logic_cells
  }
}
set worst_outside 0
set beyond 0
foreach cell $outside {
  set distance [nearest_island {*}$cell]
  set worst_outside [expr { max($worst_outside, $distance) }]
  if { $distance > $bound } {
    incr beyond
  }
}
set report [open $::env(REPORTS_DIR)/3_spare_cells.rpt w]
proc report_line { report text } {
  puts $report $text
  puts "spare cells: $text"
}
report_line $report [format "islands %d (%d on the %.0f um pitch, %d beside likely changes, %d for reach)" \
  [llength $islands] $grid_islands [to_um $pitch] [expr { [llength $groups] / 2 }] $reach_islands]
report_line $report [format "island %d cells, %.1f um x %.2f um, %.1f um2 of cells, %d inputs on %d tie-low cells" \
  [llength $island_cells] [to_um $island_width] [to_um $island_height] $island_area $island_inputs $tie_count]
report_line $report [format "spare cells %d, %.0f um2; logic cells %d, %.0f um2 (spare area %.2f%% of the logic's)" \
  [llength $placed_spares] $spare_area $logic_cells $logic_area [expr { 100.0 * $spare_area / $logic_area }]]
report_line $report [format "farthest logic cell outside the CDR boxes %.1f um from an island, %d beyond the %.0f um bound" \
  [to_um $worst_outside] $beyond [to_um $bound]]
set box_index 0
foreach box $cdr_boxes {
  lassign $box label xmin ymin xmax ymax
  set worst 0
  foreach cell $inside {
    lassign $cell index x y
    if { $index == $box_index } {
      set worst [expr { max($worst, [nearest_island $x $y]) }]
    }
  }
  report_line $report [format "%s box (%.0f %.0f) to (%.0f %.0f), %.0f x %.0f um, farthest cell inside %.1f um from an island" \
    $label [to_um $xmin] [to_um $ymin] [to_um $xmax] [to_um $ymax] [to_um [expr { $xmax - $xmin }]] \
    [to_um [expr { $ymax - $ymin }]] [to_um $worst]]
  incr box_index
}
foreach island $islands {
  lassign $island name xmin ymin xmax ymax purpose
  puts $report [format "%s %.2f %.2f %.2f %.2f %s" $name [to_um $xmin] [to_um $ymin] [to_um $xmax] [to_um $ymax] $purpose]
}
close $report
