# spare functions, as the islands name their cells
set ::metal_functions {inv buf strong nand2 nor2 and2 or2 xor2 mux2 a21oi o21ai delay diode flop tielo tiehi}
set ::metal_max_fanout 8
set ::metal_changed {}
set ::metal_used {}
set ::metal_notes {}

proc metal_note { text } {
  lappend ::metal_notes $text
  puts "eco metal: $text"
}

proc metal_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc metal_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc metal_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# names as the database holds them (brackets escaped) or as printed without
# the escapes
proc metal_find_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
  }
  if { $inst == "NULL" } {
    utl::error FLW 1210 "eco metal: instance $name is not in the database"
  }
  return $inst
}

proc metal_find_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
  }
  if { $net == "NULL" } {
    utl::error FLW 1211 "eco metal: net $name is not in the database"
  }
  return $net
}

proc metal_find_pin { name } {
  set slash [string last / $name]
  set inst [metal_find_inst [string range $name 0 [expr { $slash - 1 }]]]
  set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
  if { $iterm == "NULL" } {
    utl::error FLW 1212 "eco metal: pin $name is not in the database"
  }
  return $iterm
}

proc metal_pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc metal_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc metal_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc metal_load_count { net } {
  return [expr { [llength [metal_loads $net]] + [llength [$net getBTerms]] }]
}

proc metal_changed_net { net } {
  if { $net != "NULL" && $net ne "" } {
    dict set ::metal_changed [$net getName] 1
  }
}

# pin onto net (or off every net with NULL), through the dont_touch flags of
# the cell and both nets, which are set again afterwards
proc metal_connect { iterm net } {
  set old [$iterm getNet]
  set flagged {}
  foreach object [list [$iterm getInst] $old $net] {
    if { $object != "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend flagged $object
    }
  }
  if { $old != "NULL" } {
    $iterm disconnect
    metal_changed_net $old
  }
  if { $net != "NULL" } {
    $iterm connect $net
    metal_changed_net $net
  }
  foreach object $flagged {
    $object setDoNotTouch 1
  }
}

proc metal_check_fanout { net } {
  if { [metal_load_count $net] > $::metal_max_fanout } {
    utl::error FLW 1213 "eco metal: [$net getName] would drive [metal_load_count $net] loads, over the limit of $::metal_max_fanout"
  }
}

proc metal_tie_cell { inst } {
  return [string match "sg13g2_tie*" [[$inst getMaster] getName]]
}

# a spare is free while no change has taken it, its outputs drive nothing and
# each input is on a tie net
proc metal_spare_free { inst } {
  if { [dict exists $::metal_used [$inst getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" && [$iterm getSigType] ne "CLOCK" } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { $net != "NULL" && [metal_load_count $net] > 0 } {
        return 0
      }
    } elseif { $net == "NULL" } {
      return 0
    } else {
      set driver [metal_driver $net]
      if { $driver eq "" || ![metal_tie_cell [$driver getInst]] } {
        return 0
      }
    }
  }
  return 1
}

proc metal_spares { function } {
  if { $function ni $::metal_functions } {
    utl::error FLW 1214 "eco metal: $function is not a spare function ($::metal_functions)"
  }
  if { ![info exists ::metal_spare_cells] } {
    set ::metal_spare_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] } {
        dict lappend ::metal_spare_cells $kind $inst
      }
    }
  }
  if { [dict exists $::metal_spare_cells $function] } {
    return [dict get $::metal_spare_cells $function]
  }
  return {}
}

# the nearest free spare of a function to a point, taken for the change; none
# free stops the change, since a metal-only change adds no cell
proc metal_take_spare { function point purpose } {
  set best ""
  set free 0
  foreach inst [metal_spares $function] {
    if { ![metal_spare_free $inst] } {
      continue
    }
    incr free
    set gap [metal_distance [metal_center $inst] $point]
    if { $best eq "" || $gap < $best_gap } {
      set best $inst
      set best_gap $gap
    }
  }
  if { $best eq "" } {
    utl::error FLW 1215 "eco metal: no free spare $function for $purpose ([llength [metal_spares $function]] in the islands, none free)"
  }
  dict set ::metal_used [$best getName] $function
  metal_note [format "%s takes %s (%s), %.1f um from its place, %d free before" $purpose [$best getName] \
    [[$best getMaster] getName] [metal_um $best_gap] $free]
  return $best
}

proc metal_pin_of { inst direction } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" && [$iterm getSigType] ne "CLOCK" } {
      continue
    }
    if { ($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal]) } {
      lappend pins $iterm
    }
  }
  return $pins
}

# a spare's output net, made when the output has none
proc metal_output_net { inst } {
  set output [metal_pin_of $inst output]
  if { [llength $output] != 1 } {
    utl::error FLW 1216 "eco metal: [$inst getName] has [llength $output] outputs"
  }
  set net [$output getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_out]
    metal_connect $output $net
  }
  return $net
}

# an island's tie net of a value, for a spare input that a change holds at a
# constant: the island's tie-low nets, or a net on its tie-high cell
proc metal_island_tie { inst value } {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> island
  set kind [expr { $value eq "high" ? "tiehi" : "tielo" }]
  foreach tie [metal_spares $kind] {
    if { ![string match "${island}_*" [$tie getName]] } {
      continue
    }
    set output [metal_pin_of $tie output]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create [ord::get_db_block] ${island}_${value}_[lindex [split [$tie getName] _] end]]
      metal_connect $output $net
    }
    if { [metal_load_count $net] < $::metal_max_fanout } {
      return $net
    }
  }
  utl::error FLW 1217 "eco metal: $island has no $kind cell with room for another load"
}

proc metal_centroid { points } {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}

# revision_bit INDEX hi|lo: the REVISION bit's read multiplexer input moves
# to that tie cell's net
proc revision_bit { index value } {
  if { $value ni {hi lo} } {
    utl::error FLW 1218 "eco metal: revision_bit $index takes hi or lo, not $value"
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {gen_revision\\?\[([0-9]+)\\?\]\.u_bit\.u_tie_(hi|lo)$} [$inst getName] -> bit kind] && $bit == $index } {
      dict set cells $kind $inst
    }
  }
  if { [dict size $cells] != 2 } {
    utl::error FLW 1219 "eco metal: REVISION bit $index has [dict size $cells] of its two tie cells"
  }
  set other [expr { $value eq "hi" ? "lo" : "hi" }]
  set from [[lindex [metal_pin_of [dict get $cells $other] output] 0] getNet]
  set to_pin [lindex [metal_pin_of [dict get $cells $value] output] 0]
  set to [$to_pin getNet]
  if { $from == "NULL" || [llength [metal_loads $from]] == 0 } {
    utl::error FLW 1220 "eco metal: REVISION bit $index is not read from its tie-$other cell"
  }
  if { $to == "NULL" } {
    set to [odb::dbNet_create [ord::get_db_block] [[dict get $cells $value] getName]_out]
    metal_connect $to_pin $to
  }
  set moved {}
  foreach load [metal_loads $from] {
    metal_connect $load $to
    lappend moved [metal_pin_name $load]
  }
  metal_check_fanout $to
  metal_note "REVISION bit $index reads its tie-$value cell: [join $moved] from [$from getName] to [$to getName]"
}

# buffer_net NET FUNCTION ?UM?: the net's loads, or those farther than UM
# from its driver, behind a spare strong or plain buffer; the spare nearest
# to the driver takes every load, the one nearest to the far loads those alone
proc buffer_net { name function { far_um "" } } {
  if { $function ni {strong buf delay} } {
    utl::error FLW 1221 "eco metal: buffer_net takes a strong, buf or delay spare, not $function"
  }
  set net [metal_find_net $name]
  set driver [metal_driver $net]
  if { $driver eq "" } {
    utl::error FLW 1222 "eco metal: $name has no driving cell"
  }
  set origin [metal_center [$driver getInst]]
  set moved {}
  foreach load [metal_loads $net] {
    set gap [metal_distance [metal_center [$load getInst]] $origin]
    if { $far_um eq "" || [metal_um $gap] > $far_um } {
      lappend moved $load
    }
  }
  if { ![llength $moved] } {
    utl::error FLW 1223 "eco metal: $name has no load to move[expr { $far_um eq "" ? "" : " farther than $far_um um from its driver" }]"
  }
  if { $far_um eq "" } {
    set point $origin
  } else {
    set point [metal_centroid [lmap load $moved { metal_center [$load getInst] }]]
  }
  set spare [metal_take_spare $function $point "buffer on $name"]
  set output [metal_output_net $spare]
  foreach load $moved {
    metal_connect $load $output
  }
  metal_connect [lindex [metal_pin_of $spare input] 0] $net
  metal_check_fanout $output
  metal_check_fanout $net
  metal_note "[$spare getName] drives [llength $moved] of the [expr { [llength $moved] + [llength [metal_loads $net]] - 1 }] loads of $name on [$output getName]"
  return $spare
}

# insert_spare FUNCTION PIN: a spare buffer or delay cell between a pin and
# its net, nearest to the pin
proc insert_spare { function pin_name } {
  if { $function ni {strong buf delay} } {
    utl::error FLW 1224 "eco metal: insert_spare takes a strong, buf or delay spare, not $function"
  }
  set pin [metal_find_pin $pin_name]
  set net [$pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 1225 "eco metal: $pin_name is on no net"
  }
  set spare [metal_take_spare $function [metal_center [$pin getInst]] "$function in front of $pin_name"]
  set output [metal_output_net $spare]
  metal_connect $pin $output
  metal_connect [lindex [metal_pin_of $spare input] 0] $net
  metal_check_fanout $net
  return $spare
}

# use_spare FUNCTION INPUTS LOADS: a spare gate whose inputs (pin, then net,
# high or low) are joined to nets and whose output drives the load pins,
# nearest to their cells; inputs left out stay on their tie-low net
proc use_spare { function inputs loads } {
  set points {}
  dict for {pin name} $inputs {
    if { $name ni {high low} } {
      set driver [metal_driver [metal_find_net $name]]
      if { $driver ne "" } {
        lappend points [metal_center [$driver getInst]]
      }
    }
  }
  set load_pins [lmap name $loads { metal_find_pin $name }]
  foreach pin $load_pins {
    lappend points [metal_center [$pin getInst]]
  }
  if { ![llength $points] } {
    utl::error FLW 1226 "eco metal: use_spare $function has no driven input or load to be placed near"
  }
  set spare [metal_take_spare $function [metal_centroid $points] "$function gate"]
  dict for {pin name} $inputs {
    set iterm [$spare findITerm $pin]
    if { $iterm == "NULL" || ![$iterm isInputSignal] } {
      utl::error FLW 1227 "eco metal: [[$spare getMaster] getName] has no input $pin"
    }
    if { $name in {high low} } {
      set net [metal_island_tie $spare $name]
    } else {
      set net [metal_find_net $name]
    }
    metal_connect $iterm $net
    metal_check_fanout $net
  }
  if { [llength $load_pins] } {
    set output [metal_output_net $spare]
    foreach pin $load_pins {
      metal_connect $pin $output
    }
    metal_check_fanout $output
  }
  metal_note "[$spare getName] takes inputs [dict keys $inputs] and drives [llength $load_pins] loads"
  return $spare
}

# move_load PIN NET
proc move_load { pin_name net_name } {
  set pin [metal_find_pin $pin_name]
  set net [metal_find_net $net_name]
  set from [$pin getNet]
  metal_connect $pin $net
  metal_check_fanout $net
  metal_note [format "%s moves from %s to %s" $pin_name [expr { $from == "NULL" ? "no net" : [$from getName] }] $net_name]
}

# antenna_diode PIN: a spare diode on the pin's net, nearest to the pin
proc antenna_diode { pin_name } {
  set pin [metal_find_pin $pin_name]
  set net [$pin getNet]
  set spare [metal_take_spare diode [metal_center [$pin getInst]] "diode for $pin_name"]
  metal_connect [lindex [metal_pin_of $spare input] 0] $net
  return $spare
}

# route_net NET: routed again with its pins unchanged
proc route_net { name } {
  set net [metal_find_net $name]
  metal_changed_net $net
  metal_note "$name is routed again"
}

# the start's timing at the slow corner on its own extraction (6_final.spef
# beside METAL_START, or METAL_START_SPEF), read once and before any pin
# moves, for a change file that picks its net by slack
proc metal_read_timing {} {
  if { [info exists ::metal_timing_read] } {
    return
  }
  if { [dict size $::metal_changed] } {
    utl::error FLW 1228 "eco metal: the start's timing must be read before the first connection changes"
  }
  set root [file normalize [file join $::metal_eco_dir .. ..]]
  source $root/scripts/chip_timing.tcl
  foreach file [corner_libraries $root slow] {
    read_liberty $file
  }
  set spef [expr { [info exists ::env(METAL_START_SPEF)] ? $::env(METAL_START_SPEF) :
                   [file join [file dirname $::env(METAL_START)] 6_final.spef] }]
  set ::clock_tree_built 1
  read_sdc $root/constraints/func.sdc
  read_spef $spef
  set ::metal_timing_read 1
}

proc metal_wire_length { net } {
  set length 0
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layer xmin ymin xmax ymax
    if { [string match Metal* $layer] } {
      incr length [expr { max($xmax - $xmin, $ymax - $ymin) }]
    }
  }
  return [metal_um $length]
}

# long_net UM SLACK: the routed signal net of at least UM um of wire between
# logic cells (no spare, tie or dont_touch cell, one to eight loads) whose
# driver has at least SLACK ns of setup slack at the slow corner; of those the
# shortest, so that the change stays small
proc long_net { um slack } {
  metal_read_timing
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getWire] == "NULL" ||
         [llength [$net getBTerms]] } {
      continue
    }
    set driver [metal_driver $net]
    set loads [metal_loads $net]
    if { $driver eq "" || [llength $loads] < 1 || [llength $loads] > $::metal_max_fanout } {
      continue
    }
    set cells [list [$driver getInst] {*}[lmap load $loads { $load getInst }]]
    set logic 1
    foreach inst $cells {
      if { [string match "spare_*" [$inst getName]] || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE" ||
           [metal_tie_cell $inst] } {
        set logic 0
      }
    }
    if { !$logic } {
      continue
    }
    set length [metal_wire_length $net]
    if { $length < $um || ($best ne "" && $length >= $best_length) } {
      continue
    }
    set pin [get_pins -quiet [metal_pin_name $driver]]
    if { [llength $pin] != 1 } {
      continue
    }
    set pin_slack [get_property $pin slack_max]
    if { ![string is double -strict $pin_slack] || $pin_slack < $slack || $pin_slack > 1e6 } {
      continue
    }
    set best [$net getName]
    set best_length $length
    set best_slack $pin_slack
  }
  if { $best eq "" } {
    utl::error FLW 1229 "eco metal: no routed net of $um um or more with $slack ns of setup slack"
  }
  metal_note [format "long_net picks %s, %.1f um of wire, setup slack %.3f ns at the slow corner" $best $best_length $best_slack]
  return $best
}
