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
  # arrivals are read as pin properties, which need the timing graph
  sta::find_timing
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

# pin_net PIN: the name of the net on a pin, for a change file that takes an
# existing signal by the pin that reads it
proc pin_net { pin_name } {
  set net [[metal_find_pin $pin_name] getNet]
  if { $net == "NULL" } {
    utl::error FLW 1250 "eco metal: $pin_name is on no net"
  }
  return [$net getName]
}

# spare_net SPARE: the name of a taken spare's output net
proc spare_net { spare } {
  return [[metal_output_net $spare] getName]
}

# the clock root of a clock pin, through buffers, inverters, delay cells and
# clock gates: a port or the first other cell
proc metal_clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [metal_driver $net]
    if { $source eq "" } {
      return ""
    }
    set inst [$source getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      default { return [$inst getName] }
    }
  }
  return ""
}

proc metal_scan_flop { inst } {
  return [expr { [string match "sg13g2_sdf*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]] }]
}

proc metal_sync_stage { inst } {
  return [regexp {\.stages\\?\[} [$inst getName]]
}

# the flop or port that a scan input shifts from, through buffers, delay
# cells and lock-up latches; any other cell gives nothing
proc metal_scan_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 256 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set source [metal_driver $net]
    if { $source eq "" } {
      return {}
    }
    set inst [$source getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_sdf* { return [list flop $inst] }
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      sg13g2_dll* { set net [[$inst findITerm D] getNet] }
      sg13g2_IOPadIn { set net [[$inst findITerm pad] getNet] }
      default { return {} }
    }
  }
  return {}
}

# the scan chains, each a list of flops from its port
proc metal_scan_chains {} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![metal_scan_flop $inst] } {
      continue
    }
    lassign [metal_scan_source [$inst findITerm SCD]] kind source
    if { $kind eq "flop" } {
      set ::metal_scan_next($source) $inst
    } elseif { $kind eq "port" } {
      lappend heads [list $source $inst]
    }
  }
  set chains {}
  foreach head [lsort -index 0 $heads] {
    lassign $head port flop
    set chain [list $flop]
    while { [info exists ::metal_scan_next($flop)] && [llength $chain] < 100000 } {
      set flop $::metal_scan_next($flop)
      lappend chain $flop
    }
    dict set chains $port $chain
  }
  return $chains
}

# a clock leaf: a buffer that drives scan flops' clock pins and nothing else
proc metal_clock_leaf { net } {
  set driver [metal_driver $net]
  if { $driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      if { ![string match "sg13g2_sdf*" [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK" } {
        return 0
      }
      incr sinks
    }
  }
  return [expr { $sinks > 0 }]
}

proc metal_arrival { iterm } {
  set pin [get_pins -quiet [metal_pin_name $iterm]]
  if { [llength $pin] != 1 } {
    utl::error FLW 1251 "eco metal: the timer does not find [metal_pin_name $iterm]"
  }
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 1252 "eco metal: [metal_pin_name $iterm] has no clock arrival ($arrival)"
  }
  return $arrival
}

# The nearest net of a pin's kind with room under the fanout limit, among the
# nets that drive that pin of the given flops (FILTER a name pattern) or of
# every logic scan flop.
proc metal_tree_net { pin_name point pattern } {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![metal_scan_flop $inst] || ![string match $pattern [$inst getName]] } {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { $net == "NULL" || [info exists seen([$net getName])] } {
      continue
    }
    set seen([$net getName]) 1
    set driver [metal_driver $net]
    if { $driver eq "" || [metal_load_count $net] >= $::metal_max_fanout } {
      continue
    }
    set gap [metal_distance [metal_center [$driver getInst]] $point]
    if { $best eq "" || $gap < $best_gap } {
      set best $net
      set best_gap $gap
    }
  }
  if { $best eq "" } {
    utl::error FLW 1253 "eco metal: no $pin_name net of $pattern has room for another load"
  }
  return [list $best [metal_um $best_gap]]
}

# use_flop NEAR: a spare scan flop for a new register of the word clock,
# nearest to the cells named in NEAR, whose flops are its reference for the
# clock arrival. Its clock comes from the word-clock leaf with room under the
# fanout limit whose arrival at the slow corner is nearest to the NEAR flops'
# mean, among the leaves within 1.5 times the nearest leaf's distance (at
# least 60 um); its reset from the NEAR flops' reset tree, its scan enable
# from the scan-enable tree. It joins the shortest scan chain after the
# nearest register of the same clock root that is neither a synchronizer
# stage nor followed by one. D stays tied until the change drives it.
proc use_flop { near } {
  metal_read_timing
  set references [lmap name $near { metal_find_inst $name }]
  set point [metal_centroid [lmap inst $references { metal_center $inst }]]
  set flop [metal_take_spare flop $point "new register near [llength $references] cells"]
  set flop_point [metal_center $flop]
  set root [metal_clock_root [[lindex $references 0] findITerm CLK]]
  set arrivals {}
  foreach inst $references {
    if { [metal_clock_root [$inst findITerm CLK]] ne $root } {
      utl::error FLW 1254 "eco metal: [$inst getName] is not on clock root $root"
    }
    lappend arrivals [metal_arrival [$inst findITerm CLK]]
  }
  set reference_arrival [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]

  # word-clock leaf
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![metal_clock_leaf $net] || [metal_load_count $net] >= $::metal_max_fanout } {
      continue
    }
    set sink [lindex [metal_loads $net] 0]
    if { [metal_clock_root $sink] ne $root } {
      continue
    }
    set gap [metal_um [metal_distance [metal_center [[metal_driver $net] getInst]] $flop_point]]
    lappend leaves [list $net $gap]
  }
  if { ![llength $leaves] } {
    utl::error FLW 1255 "eco metal: no leaf of clock root $root has room for another flop"
  }
  set leaves [lsort -real -index 1 $leaves]
  set reach [expr { max(60.0, 1.5 * [lindex $leaves 0 1]) }]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net gap
    if { $gap > $reach } {
      break
    }
    set sinks [metal_loads $net]
    set arrival [expr { [tcl::mathop::+ {*}[lmap sink $sinks { metal_arrival $sink }]] / [llength $sinks] }]
    set offset [expr { abs($arrival - $reference_arrival) }]
    if { $best eq "" || $offset < $best_offset } {
      set best $net
      set best_offset $offset
      set best_gap $gap
      set best_arrival $arrival
    }
  }
  set within 0
  foreach leaf $leaves {
    if { [lindex $leaf 1] <= $reach } {
      incr within
    }
  }
  metal_connect [$flop findITerm CLK] $best
  metal_check_fanout $best
  metal_note [format "%s clocked by leaf %s (%d loads now), its flops' arrival %.3f ns at the slow corner against %.3f ns at the reference flops, driver %.1f um away; %d leaves with room within %.1f um" \
    [$flop getName] [$best getName] [metal_load_count $best] $best_arrival $reference_arrival \
    $best_gap $within $reach]

  # reset and scan enable
  set pattern "[join [lrange [split [[lindex $references 0] getName] .] 0 end-1] .].*"
  lassign [metal_tree_net RESET_B $flop_point $pattern] reset gap
  metal_connect [$flop findITerm RESET_B] $reset
  metal_check_fanout $reset
  metal_note [format "%s takes its reset from %s, %.1f um away" [$flop getName] [$reset getName] $gap]
  lassign [metal_tree_net SCE $flop_point *] enable gap
  metal_connect [$flop findITerm SCE] $enable
  metal_check_fanout $enable
  metal_note [format "%s takes its scan enable from %s, %.1f um away" [$flop getName] [$enable getName] $gap]

  # scan chain
  set chains [metal_scan_chains]
  set shortest ""
  dict for {port chain} $chains {
    if { $shortest eq "" || [llength $chain] < $shortest } {
      set shortest [llength $chain]
    }
  }
  set best ""
  dict for {port chain} $chains {
    if { [llength $chain] != $shortest } {
      continue
    }
    for { set index 0 } { $index < [llength $chain] - 1 } { incr index } {
      set launch [lindex $chain $index]
      set next [lindex $chain [expr { $index + 1 }]]
      if { [metal_sync_stage $launch] || [metal_sync_stage $next] ||
           [metal_clock_root [$launch findITerm CLK]] ne $root || [metal_clock_root [$next findITerm CLK]] ne $root } {
        continue
      }
      set gap [metal_distance [metal_center $launch] $flop_point]
      if { $best eq "" || $gap < $best_gap } {
        set best [list $port $launch $next]
        set best_gap $gap
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 1256 "eco metal: no chain of $shortest flops has a register of clock root $root to follow"
  }
  lassign $best port launch next
  set shift_net [[$next findITerm SCD] getNet]
  metal_connect [$flop findITerm SCD] $shift_net
  metal_check_fanout $shift_net
  metal_connect [$next findITerm SCD] [metal_output_net $flop]
  set lengths [lmap {name chain} $chains { expr { $name eq $port ? [llength $chain] + 1 : [llength $chain] } }]
  metal_note [format "%s joins the chain from %s after %s and before %s, %.1f um from the first; chains %s" \
    [$flop getName] $port [$launch getName] [$next getName] [metal_um $best_gap] [join $lengths ", "]]
  return $flop
}

# The used spares, one line each: instance, function and every signal pin
# with its net, as the floorplan and scan checks read them.
proc metal_write_used { path } {
  set file [open $path w]
  foreach name [lsort [dict keys $::metal_used]] {
    set inst [metal_find_inst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ne "SIGNAL" && [$iterm getSigType] ne "CLOCK" } {
        continue
      }
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName]=[expr { $net == "NULL" ? "" : [$net getName] }]"
    }
    puts $file "$name [dict get $::metal_used $name] [join [lsort $pins]]"
  }
  close $file
}

# the spares taken, by function and island, and each one's farthest load
proc metal_summary {} {
  set by_function {}
  set by_island {}
  dict for {name function} $::metal_used {
    dict incr by_function $function
    regexp {^spare_([0-9]+)_} $name -> island
    dict lappend by_island $island $name
  }
  set text {}
  foreach function [lsort [dict keys $by_function]] {
    lappend text "$function [dict get $by_function $function]"
  }
  metal_note "spares taken by function: [join $text {, }]"
  foreach island [lsort [dict keys $by_island]] {
    metal_note "island $island: [llength [dict get $by_island $island]] spares, [join [lsort [dict get $by_island $island]] { }]"
  }
  foreach name [lsort [dict keys $::metal_used]] {
    set inst [metal_find_inst $name]
    set output [metal_pin_of $inst output]
    if { [llength $output] != 1 || [$output getNet] == "NULL" } {
      metal_note "$name drives no net"
      continue
    }
    set farthest 0
    set load_count 0
    foreach load [metal_loads [$output getNet]] {
      set farthest [expr { max($farthest, [metal_distance [metal_center $inst] [metal_center [$load getInst]]]) }]
      incr load_count
    }
    metal_note [format "%s drives %d loads, the farthest %.1f um away" $name $load_count [metal_um $farthest]]
  }
  metal_note "[dict size $::metal_used] spares in [dict size $by_island] islands"
}
