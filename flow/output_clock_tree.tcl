set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set node_pitch [expr { round($::env(TRUNK_NODE_PITCH) * $dbu) }]
set bus_pitch [expr { round($::env(BUS_NODE_PITCH) * $dbu) }]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(TAP_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(BUS_OFFSET_CELL)]

proc pad_of_port { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 970 "port $port has no pad"
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# root at the out_clk pad's core side, and the forwarded clock's pad input
set root_net [[[pad_of_port out_clk] findITerm p2c] getNet]
set forward_pin [[pad_of_port out_fwd_clk] findITerm c2p]
lassign [pin_point [driver_of $root_net]] root_x root_y
lassign [pin_point $forward_pin] forward_x forward_y

# bus registers behind the bus pads
set bus_registers {}
foreach bterm [$block getBTerms] {
  if { [string match out_data* [$bterm getName]] || [$bterm getName] == "out_valid" } {
    # placement may have buffered the register's net to its pad
    set driver [driver_of [[[pad_of_port [$bterm getName]] findITerm c2p] getNet]]
    while { [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    lappend bus_registers [$driver getInst]
  }
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set bus_sinks {}
set core_sinks {}
foreach iterm [$root_net getITerms] {
  set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  if { ![$iterm isInputSignal] || ![dict exists $register_clock_pins $name] } {
    continue
  }
  if { [$iterm getInst] in $bus_registers } {
    lappend bus_sinks $iterm
  } else {
    lappend core_sinks $iterm
  }
}
if { [llength $bus_sinks] != [llength $bus_registers] } {
  utl::error FLW 971 "[llength $bus_registers] bus registers, [llength $bus_sinks] of them on out_clk"
}

# forwarded clock straight from the root along the east band
set trunk_net [add_buffer $trunk_master out_clk_trunk_root $root_net [list $root_x $root_y]]
set input $trunk_net
set index 0
set forward_nodes {}
foreach point [line_nodes [list [list $root_x $root_y] [list $forward_x $root_y] [list $forward_x $forward_y]] $node_pitch] {
  incr index
  set input [add_buffer $trunk_master out_clk_trunk_forward_$index $input $point]
  lappend forward_nodes [list {*}$point $input]
}
$forward_pin disconnect
$forward_pin connect $input

# the registers' offset behind the forwarded clock, at its corner
for { set index 1 } { $index <= $::env(BUS_OFFSET_CELLS) } { incr index } {
  set input [add_buffer $delay_master out_clk_trunk_offset_$index $input [list $forward_x $forward_y]]
}
set trim_master [[ord::get_db] findMaster $::env(BUS_OFFSET_TRIM_CELL)]
for { set index 1 } { $index <= $::env(BUS_OFFSET_TRIM_CELLS) } { incr index } {
  set input [add_buffer $trim_master out_clk_trunk_trim_$index $input [list $forward_x $forward_y]]
}
set offset_net [add_buffer $trunk_master out_clk_trunk_offset $input [list $forward_x $forward_y]]

proc move_to_tap { tap_net sinks } {
  set pins {}
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return $pins
}

# bus branch along the two bus edges from their corner, with a tap at each
# node for its nearest registers
set bus_x [tcl::mathfunc::max {*}[lmap iterm $bus_sinks { lindex [pin_point $iterm] 0 }]]
set bus_y [tcl::mathfunc::min {*}[lmap iterm $bus_sinks { lindex [pin_point $iterm] 1 }]]
set west_end [tcl::mathfunc::min {*}[lmap iterm $bus_sinks { lindex [pin_point $iterm] 0 }]]
set north_end [tcl::mathfunc::max {*}[lmap iterm $bus_sinks { lindex [pin_point $iterm] 1 }]]
set corner_net [add_buffer $trunk_master out_clk_trunk_bus $offset_net [on_rows [list $bus_x $bus_y]]]
set bus_nodes [list [list corner $bus_x $bus_y $corner_net]]
foreach {arm end} [list south [list $west_end $bus_y] east [list $bus_x $north_end]] {
  set input $corner_net
  set index 0
  foreach point [line_nodes [list [list $bus_x $bus_y] $end] $bus_pitch] {
    incr index
    set input [add_buffer $trunk_master out_clk_trunk_bus_${arm}_$index $input $point]
    lappend bus_nodes [list ${arm}_$index {*}$point $input]
  }
}
foreach iterm $bus_sinks {
  lassign [pin_point $iterm] x y
  set best ""
  foreach node $bus_nodes {
    lassign $node name node_x node_y
    set distance [expr { abs($x - $node_x) + abs($y - $node_y) }]
    if { $best == "" || $distance < $best } {
      set best $distance
      set nearest $name
    }
  }
  lappend bus_members($nearest) $iterm
}
set ::output_clock_taps {}
foreach node $bus_nodes {
  lassign $node name x y net
  if { [info exists bus_members($name)] } {
    set tap_net [add_buffer $tap_master out_clk_tap_bus_$name $net [list $x $y]]
    dict set ::output_clock_taps out_clk_tap_bus_$name [list out_clk_tap_bus_$name/A [move_to_tap $tap_net $bus_members($name)]]
  }
}

# core branches, ahead of the offset, one along each band of the SRAM bank
# that holds out_clk registers and one above and below the bank; a single
# tap at the registers' centre would cross the bank (R06)
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match RM_* [[$inst getMaster] getName]] } {
    lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set rows [lsort -integer -index 0 -unique $rows]
set sram_halo [expr { round($::env(SRAM_HALO) * [$block getDbUnitsPerMicron]) }]
set limits [list [list below -1e12 [lindex $rows 0 0]]]
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  if { [lindex $upper 0] - [lindex $lower 1] > 2 * $sram_halo } {
    lappend limits [list band[llength $limits] [lindex $lower 1] [lindex $upper 0]]
  }
}
lappend limits [list above [lindex $rows end 1] 1e12]

proc region_of { limits y } {
  set best ""
  foreach region $limits {
    lassign $region name low high
    set distance [expr { $y < $low ? $low - $y : ($y > $high ? $y - $high : 0) }]
    if { $best == "" || $distance < $best } {
      set best $distance
      set found $name
    }
  }
  return $found
}

foreach iterm $core_sinks {
  lassign [pin_point $iterm] x y
  set region [region_of $limits $y]
  lappend region_ys($region) $y
  lappend region_xs($region) $x
  set sink_region($iterm) $region
}

set core_nodes {}
foreach region $limits {
  set name [lindex $region 0]
  if { ![info exists region_ys($name)] } {
    continue
  }
  set line_y [lindex [lsort -integer $region_ys($name)] [expr { [llength $region_ys($name)] / 2 }]]
  set west [tcl::mathfunc::min {*}$region_xs($name)]
  set parent ""
  foreach node $forward_nodes {
    lassign $node node_x node_y node_net
    if { $parent == "" || abs($node_y - $line_y) < $parent_distance } {
      set parent $node_net
      set parent_distance [expr { abs($node_y - $line_y) }]
    }
  }
  set start [on_rows [list $forward_x $line_y]]
  set input [add_buffer $trunk_master out_clk_trunk_core_${name}_0 $parent $start]
  lappend core_nodes [list ${name}_0 {*}$start $input $name]
  set index 0
  foreach point [line_nodes [list $start [list $west [lindex $start 1]]] $node_pitch] {
    incr index
    set input [add_buffer $trunk_master out_clk_trunk_core_${name}_$index $input $point]
    lappend core_nodes [list ${name}_$index {*}$point $input $name]
  }
}

# each sink to the nearest node of its own region, the SRAMs' read clocks on
# the node itself; a node of the next region can be nearer, but its leaf
# nets would then cross an SRAM row (R10, clock-pin slew)
set sram_count 0
foreach iterm $core_sinks {
  lassign [pin_point $iterm] x y
  set best ""
  foreach node $core_nodes {
    lassign $node name node_x node_y node_net node_region
    if { $node_region != $sink_region($iterm) } {
      continue
    }
    set distance [expr { abs($x - $node_x) + abs($y - $node_y) }]
    if { $best == "" || $distance < $best } {
      set best $distance
      set nearest $name
      set nearest_net $node_net
    }
  }
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set pin [lindex [move_to_tap $nearest_net [list $iterm]] 0]
    dict set ::output_clock_taps out_clk_sram_[incr sram_count] [list $pin [list $pin]]
  } else {
    lappend core_members($nearest) $iterm
  }
}
set core_taps 0
foreach node $core_nodes {
  lassign $node name x y net
  if { ![info exists core_members($name)] } {
    continue
  }
  set xs [lmap iterm $core_members($name) { lindex [pin_point $iterm] 0 }]
  set ys [lmap iterm $core_members($name) { lindex [pin_point $iterm] 1 }]
  set centre [on_rows [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]]
  set tap_net [add_buffer $tap_master out_clk_tap_core_$name $net $centre]
  dict set ::output_clock_taps out_clk_tap_core_$name [list out_clk_tap_core_$name/A [move_to_tap $tap_net $core_members($name)]]
  incr core_taps
}
utl::info FLW 972 "out_clk: [llength $bus_sinks] bus registers, [llength $core_sinks] other sinks on $core_taps taps and $sram_count SRAMs, offset of $::env(BUS_OFFSET_CELLS) $::env(BUS_OFFSET_CELL) and $::env(BUS_OFFSET_TRIM_CELLS) $::env(BUS_OFFSET_TRIM_CELL)"

foreach net [$block getNets] {
  if { [string match out_clk_trunk_* [$net getName]] } {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
global_connect
