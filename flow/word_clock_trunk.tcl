set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr { round($::env(KEEPOUT_WIDTH) * $dbu) }]
set halo [expr { round($::env(SRAM_HALO) * $dbu) }]
set node_pitch [expr { round($::env(TRUNK_NODE_PITCH) * $dbu) }]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(TAP_BUFFER)]

# root: the clock mux that the front end's word_clk pin feeds
set frontend ""
set srams {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    coax_frontend { set frontend $inst }
    RM_IHPSG13_2P_* { lappend srams $inst }
  }
}
set source_net [[$frontend findITerm word_clk] getNet]
set root_net ""
foreach iterm [$source_net getITerms] {
  if { [$iterm getInst] != $frontend && [$iterm isInputSignal] } {
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] } {
        set root_net [$output getNet]
        set root_driver $output
      }
    }
  }
}
if { $root_net == "" } {
  utl::error FLW 950 "no clock mux behind the front end's word_clk pin"
}

proc pin_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc median { values } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

set sinks {}
foreach iterm [$root_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend sinks $iterm
  }
}

# regions of the L from the notch and the SRAM bank
set notch [$frontend getBBox]
set notch_right [expr { [$notch xMax] + $keepout }]
set notch_bottom [expr { [$notch yMin] - $keepout }]
set bank_left [tcl::mathfunc::min {*}[lmap sram $srams { [$sram getBBox] xMin }]]
set bank_top [tcl::mathfunc::max {*}[lmap sram $srams { [$sram getBBox] yMax }]]

# logic bands: gaps between SRAM rows wider than two halos
set row_bottoms [lsort -integer -unique [lmap sram $srams { [$sram getBBox] yMin }]]
set row_tops [lsort -integer -unique [lmap sram $srams { [$sram getBBox] yMax }]]
set bands {}
foreach top [lrange $row_tops 0 end-1] bottom [lrange $row_bottoms 1 end] {
  if { $bottom - $top > 2 * $halo } {
    lappend bands [list $top $bottom]
  }
}

# branch lines through the sinks' medians
set east_y {}
set east_x {}
set west_x {}
set west_y {}
foreach iterm $sinks {
  lassign [pin_point $iterm] x y
  if { $x > $notch_right && $y > $bank_top + $halo } {
    lappend east_x $x
    lappend east_y $y
  } elseif { $x < $bank_left - $halo && $y < $notch_bottom } {
    lappend west_x $x
    lappend west_y $y
  }
}
set east_line [median $east_y]
set west_line [median $west_x]
set east_end [tcl::mathfunc::max {*}$east_x]
set west_end [tcl::mathfunc::min {*}$west_y]
lassign [pin_point $root_driver] root_x root_y
set corridor [expr { ($notch_bottom + $bank_top + $halo) / 2 }]

proc on_rows { point } {
  set core [[ord::get_db_block] getCoreArea]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  lassign $point x y
  set y [expr { max([$core yMin], min($y, [$core yMax] - $row_height)) }]
  return [list $x $y]
}

# nodes along a polyline, at each corner and at most one pitch apart; a
# corner that ends a segment shorter than TRUNK_MIN_SEGMENT gets no node,
# since a buffer there adds a stage to every path behind it (R69: 0.14 ns on
# the west branch for a 60 um step from the root to the corridor)
proc line_nodes { points pitch } {
  set minimum [expr { round($::env(TRUNK_MIN_SEGMENT) * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set nodes {}
  set last [expr { [llength $points] - 2 }]
  set index 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    if { $length < $minimum && $index < $last } {
      incr index
      continue
    }
    incr index
    set steps [expr { max(1, int(ceil(double($length) / $pitch))) }]
    for { set i 1 } { $i <= $steps } { incr i } {
      lappend nodes [on_rows [list [expr { $x0 + ($x1 - $x0) * $i / $steps }] [expr { $y0 + ($y1 - $y0) * $i / $steps }]]]
    }
  }
  return $nodes
}

# the gap between the SRAM bank's two columns nearest the bank's centre: the
# middle drop's wire runs down it on Metal4, which the SRAMs leave free
set column_lefts [lsort -integer -unique [lmap sram $srams { [$sram getBBox] xMin }]]
set column_rights [lsort -integer -unique [lmap sram $srams { [$sram getBBox] xMax }]]
set bank_right [lindex $column_rights end]
set middle_x ""
foreach right [lrange $column_rights 0 end-1] left [lrange $column_lefts 1 end] {
  set gap_x [expr { ($right + $left) / 2 }]
  if { $left > $right && ($middle_x == ""
       || abs($gap_x - ($bank_left + $bank_right) / 2) < abs($middle_x - ($bank_left + $bank_right) / 2)) } {
    set middle_x $gap_x
  }
}
if { $middle_x == "" } {
  utl::error FLW 955 "no gap between the SRAM bank's columns for the word_clk trunk's middle drop"
}

# branches with their parent node and line. The west strip serves the
# logic west of the bank and turns at each band. The middle drop runs from
# the root along the corridor to the column gap and down it, with a node in
# each band, and each band's branches start from that node, east to the
# band's end and west to halfway to the strip: from the strip's end, the
# lower band's far east end lay six trunk buffers and 3.4 mm of wire from
# the root, and its taps and gates were moved up to nodes over 1 mm away,
# 0.25 to 0.32 ns later routed than estimated (R78)
set band_ys [lmap band $bands { expr { ([lindex $band 0] + [lindex $band 1]) / 2 } }]
set west_points [list [list $root_x $root_y] [list $root_x $corridor] [list $west_line $corridor]]
foreach y [lsort -integer -decreasing $band_ys] {
  lappend west_points [list $west_line $y]
}
lappend west_points [list $west_line $west_end]
set middle_points [list [list $root_x $root_y] [list $middle_x $corridor]]
foreach y [lsort -integer -decreasing $band_ys] {
  lappend middle_points [list $middle_x $y]
}
set branches [list \
  [list east root [list [list $root_x $root_y] [list $root_x $east_line] [list $east_end $east_line]]] \
  [list west root $west_points] \
  [list middle root $middle_points]]

set band_index 0
foreach band $bands y $band_ys {
  set band_end 0
  foreach iterm $sinks {
    lassign [pin_point $iterm] x sink_y
    if { $sink_y > [lindex $band 0] - $halo && $sink_y < [lindex $band 1] + $halo } {
      set band_end [expr { max($band_end, $x) }]
    }
  }
  lappend branches [list band${band_index}_east middle:$y [list [list $middle_x $y] [list $band_end $y]]]
  lappend branches [list band${band_index}_west middle:$y [list [list $middle_x $y] [list [expr { ($west_line + $middle_x) / 2 }] $y]]]
  incr band_index
}

proc add_buffer { master name input_net location } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  lassign $location x y
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $net
}

# trunk buffers
set trunk_net [add_buffer $trunk_master word_clk_trunk_root $root_net [list $root_x $root_y]]
set nodes [list [list root $root_x $root_y $trunk_net]]
foreach branch $branches {
  lassign $branch name parent points
  if { $parent == "root" } {
    set input $trunk_net
  } else {
    lassign [split $parent :] parent_branch parent_y
    set input ""
    foreach node $nodes {
      if { [string match "${parent_branch}_*" [lindex $node 0]] && [lindex $node 2] == [lindex [on_rows [list 0 $parent_y]] 1] } {
        set input [lindex $node 3]
      }
    }
    if { $input == "" } {
      utl::error FLW 956 "branch $name: no node of $parent_branch at y [expr { $parent_y / $dbu }] um"
    }
  }
  set index 0
  foreach point [line_nodes $points $node_pitch] {
    incr index
    set net [add_buffer $trunk_master word_clk_trunk_${name}_$index $input $point]
    lappend nodes [list ${name}_$index {*}$point $net]
    set input $net
  }
}

# each sink to its nearest node, where a clock gate or an SRAM hangs on the
# node itself, so that the tap padding sets its arrival alone
set ::word_clock_taps {}
set gate_count 0
set sram_count 0
foreach iterm $sinks {
  lassign [pin_point $iterm] x y
  set inst [$iterm getInst]

  # a clock gate goes to its registers' centre, since the placer leaves it
  # where its enable logic pulls it, up to the far side of the notch (R06)
  if { [string match *lgcp* [[$inst getMaster] getName]] } {
    set xs {}
    set ys {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$load isInputSignal] } {
        lassign [pin_point $load] load_x load_y
        lappend xs $load_x
        lappend ys $load_y
      }
    }
    # the median keeps the gate beside most of its registers where an SRAM
    # row splits them: at their mean, a line writer's gate sat in the band
    # above the row and drove its tree across it, 1.9 ns from its input to
    # its registers on the placement estimate
    set centre_x [median $xs]
    set centre_y [median $ys]
    set best ""
    foreach load_x $xs load_y $ys {
      set distance [expr { abs($load_x - $centre_x) + abs($load_y - $centre_y) }]
      if { $best == "" || $distance < $best } {
        set best $distance
        set x $load_x
        set y $load_y
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  set best ""
  foreach node $nodes {
    lassign $node name node_x node_y node_net
    set distance [expr { abs($x - $node_x) + abs($y - $node_y) }]
    if { $best == "" || $distance < $best } {
      set best $distance
      set nearest $name
      set nearest_net $node_net
    }
  }
  if { [[$inst getMaster] isBlock] } {
    $iterm disconnect
    $iterm connect $nearest_net
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    dict set ::word_clock_taps word_clk_sram_[incr sram_count] [list $pin [list $pin]]
    utl::info FLW 951 "SRAM [$inst getName] on node $nearest"
  } elseif { [string match *lgcp* [[$inst getMaster] getName]] } {
    $iterm disconnect
    $iterm connect $nearest_net
    set pins {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    dict set ::word_clock_taps word_clk_gate_[incr gate_count] [list [$inst getName]/[[$iterm getMTerm] getName] $pins]
    utl::info FLW 951 "clock gate [$inst getName] on node $nearest: [llength $pins] sinks"
  } else {
    lappend members($nearest) $iterm
  }
}

# one tap for each node, at its sinks' centre
set tap_count 0
foreach node $nodes {
  lassign $node name x y net
  if { ![info exists members($name)] } {
    continue
  }
  set xs [lmap iterm $members($name) { lindex [pin_point $iterm] 0 }]
  set ys [lmap iterm $members($name) { lindex [pin_point $iterm] 1 }]
  set centre [on_rows [list [expr { ([tcl::mathop::+ {*}$xs]) / [llength $xs] }] [expr { ([tcl::mathop::+ {*}$ys]) / [llength $ys] }]]]
  set tap_net [add_buffer $tap_master word_clk_tap_$name $net $centre]
  set pins {}
  foreach iterm $members($name) {
    $iterm disconnect
    $iterm connect $tap_net
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set ::word_clock_taps word_clk_tap_$name [list word_clk_tap_$name/A $pins]
  incr tap_count
  utl::info FLW 951 "tap word_clk_tap_$name: [llength $pins] sinks"
}
utl::info FLW 952 "word_clk trunk: [llength $nodes] buffers, $tap_count taps, $gate_count clock gates, $sram_count SRAMs"

# double spacing for the trunk's nets on Metal4 and Metal5 at the minimum
# width: the antenna rounds' detailed route left gaps in 12 of the 50
# double-width trunk nets, and in none of the other clock nets (R10)
set trunk_layers {Metal4 Metal5}
set widths {}
set spacings {}
foreach layer $trunk_layers {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  lappend widths "$layer [expr { double([$tech_layer getWidth]) / $dbu }]"
  lappend spacings "$layer [expr { 2.0 * [$tech_layer getSpacing] / $dbu }]"
}
create_ndr -name clock_trunk -width [join $widths] -spacing [join $spacings]
foreach node $nodes {
  assign_ndr -ndr clock_trunk -net [[lindex $node 3] getName]
}
global_connect
