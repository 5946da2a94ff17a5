# usage: openroad -no_init -exit scripts/floorplan_check.tcl
# PLACED_DB, SYNTH_DB and FLOW_CONFIG override the defaults below. A
# metal-only change is checked with METAL_USED_SPARES (the edit's list of used
# spares), METAL_START_DB (the database that it started from) and REVISION_VALUE.
set root [file dirname [file dirname [file normalize [info script]]]]
set results $root/build/flow/results/ihp-sg13g2/mookaite_chip/base
foreach {name default} [list PLACED_DB $results/3_place.odb SYNTH_DB $results/1_synth.odb \
                          FLOW_CONFIG $root/flow/config.mk] {
  set path($name) [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}

set problems 0
proc fail { message } {
  incr ::problems
  puts "FAIL  $message"
}
proc pass { message } {
  puts "ok    $message"
}
proc finish { } {
  if { $::problems > 0 } {
    puts "floorplan check: FAIL ($::problems problems)"
    exit 1
  }
  puts "floorplan check: PASS"
  exit 0
}

set metal_mode [info exists ::env(METAL_USED_SPARES)]
set inputs {PLACED_DB SYNTH_DB FLOW_CONFIG}
if { $metal_mode } {
  foreach name {METAL_USED_SPARES METAL_START_DB} {
    if { [info exists ::env($name)] } {
      set path($name) $::env($name)
      lappend inputs $name
    } else {
      fail "$name is not set"
    }
  }
  if { ![info exists ::env(REVISION_VALUE)] } {
    fail "REVISION_VALUE is not set, and a metal-only change moves REVISION"
  }
}
foreach name $inputs {
  if { ![file exists $path($name)] } {
    fail "$name: $path($name) does not exist"
  }
}
if { ![info exists ::env(FLOW_HOME)] } {
  fail "FLOW_HOME is not set, so the flow's settings cannot be read"
}
if { $problems > 0 } {
  finish
}

# specification figures
set keepout 40.0
set utilization_limit 0.52
set pad_inset 140.0
set pads_expected {IO_SOUTH 24 IO_EAST 24 IO_NORTH 18 IO_WEST 18}
set band_minimum 80.0
set sram_halo 20.0
set island_count_planned 60
set island_count_range {54 66}
set spare_area_planned 30264.0
set spare_area_range {27000.0 33500.0}
set island_distance 150.0
set island_pitch 200.0
set cdr_register_share 0.9
set tie_fanout 8
set revision_reach 20.0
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
  tielo  sg13g2_tielo         9
  tiehi  sg13g2_tiehi         1
}

read_db $path(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}
proc overlaps { a b } {
  return [expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                 && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }]
}
proc box_list { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# spare cells, counted apart from logic cells in every figure
set spares {}
foreach inst [$block getInsts] {
  if { [string match "spare_*" [$inst getName]] } {
    lappend spares $inst
    set is_spare($inst) 1
  }
}

# used spares of a metal-only change, a line each: name, function and every
# signal pin with its net, named as the database names it
set used_spares {}
if { $metal_mode } {
  if { [catch { set file [open $path(METAL_USED_SPARES)]; set text [read $file]; close $file } message] } {
    fail "the list of used spares $path(METAL_USED_SPARES) cannot be read: $message"
    finish
  }
  set list_faults {}
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if { [llength $fields] == 0 || [string index [lindex $fields 0] 0] == "#" } {
      continue
    }
    set where "line $number of [file tail $path(METAL_USED_SPARES)]"
    lassign $fields name function
    set inst [$block findInst $name]
    if { $inst == "NULL" || ![info exists is_spare($inst)] } {
      lappend list_faults "$where names $name, which matches no spare cell"
      continue
    }
    if { [info exists is_used($inst)] } {
      lappend list_faults "$where names $name a second time"
      continue
    }
    if { ![regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> island_function] || $island_function != $function } {
      lappend list_faults "$where gives $name the function '$function'"
    }
    set listed_nets($inst) {}
    foreach field [lrange $fields 2 end] {
      if { ![regexp {^([A-Za-z0-9_]+)=(\S*)$} $field -> pin net_name] } {
        lappend list_faults "$where holds '$field', not PIN=NET"
        continue
      }
      if { $net_name != "" && [$block findNet $net_name] == "NULL" } {
        lappend list_faults "$where joins $name/$pin to $net_name, which matches no net"
      }
      dict set listed_nets($inst) $pin $net_name
    }
    set is_used($inst) 1
    lappend used_spares $inst
  }
  if { [llength $list_faults] == 0 } {
    pass "[llength $used_spares] used spares listed in $path(METAL_USED_SPARES)"
  } else {
    foreach fault [lrange $list_faults 0 9] {
      fail $fault
    }
    if { [llength $list_faults] > 10 } {
      fail "[expr { [llength $list_faults] - 10 }] more faults in the list of used spares"
    }
  }
}

# routing layers
set settings [exec make --no-print-directory -s -f $::env(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$path(FLOW_CONFIG) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER]
foreach line [split $settings "\n"] {
  if { [regexp {^(\w+)\s*[:=]\s*(\S*)} $line -> name value] } {
    set setting($name) $value
  }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![info exists setting($name)] } {
    fail "the flow's $name cannot be read"
    set setting($name) ""
  }
}
if { $setting(MAX_ROUTING_LAYER) == "Metal5" && $setting(MIN_ROUTING_LAYER) in {Metal1 Metal2} } {
  pass "signals route on $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER)"
} else {
  fail "signals route on $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), not within Metal1 to Metal5"
}

# signal layers of the routed design
set db_name [file tail $path(PLACED_DB)]
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer Metal5]
set bottom_layer [$tech findLayer Metal1]
proc layers_of { box } {
  if { ![$box isVia] } {
    return [list [$box getTechLayer]]
  }
  set via [$box getTechVia]
  if { $via == "NULL" } {
    set via [$box getBlockVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}
proc above_top { layers } {
  foreach layer $layers {
    if { [$layer getNumber] > $::top_number } {
      return 1
    }
  }
  return 0
}
# the flow's databases from 5_2_route.odb on hold detailed routing. The stage
# is told by the file name, so a routed database that lost its wires fails
# instead of passing unchecked.
if { ![regexp {^(5_2|5_3|5_route|6_)} $db_name] } {
  puts "      signal layers not checked: $db_name is from before detailed routing"
} elseif { $top_layer == "NULL" || $bottom_layer == "NULL" } {
  fail "the technology has no Metal1 or Metal5, so signal layers cannot be checked"
} else {
  puts "      signal layers checked: $db_name is from detailed routing or later"
  set top_number [$top_layer getNumber]
  set bottom_number [$bottom_layer getNumber]
  set path_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]
  set decoder [odb::dbWireDecoder]
  set wired_nets 0
  set wired_spare_nets 0
  set stray_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set layers {}
    set wire [$net getWire]
    if { $wire != "NULL" && [string match "spare_*" [$net getName]] } {
      incr wired_spare_nets
    } elseif { $wire != "NULL" } {
      incr wired_nets
    }
    if { $wire != "NULL" } {
      $decoder begin $wire
      for { set opcode [$decoder next] } { $opcode != $odb::dbWireDecoder_END_DECODE } { set opcode [$decoder next] } {
        if { $opcode == $odb::dbWireDecoder_VIA } {
          set via [$decoder getVia]
          lappend layers [$via getBottomLayer] [$via getTopLayer]
        } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
          set via [$decoder getTechVia]
          lappend layers [$via getBottomLayer] [$via getTopLayer]
        } elseif { $opcode in $path_opcodes } {
          lappend layers [$decoder getLayer]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        lappend layers {*}[layers_of $sbox]
      }
    }
    foreach layer [lsort -unique $layers] {
      if { [$layer getNumber] < $bottom_number || [$layer getNumber] > $top_number } {
        lappend stray_nets "[$net getName] ([$layer getName])"
        break
      }
    }
  }
  if { $wired_nets == 0 } {
    fail "no signal net of $db_name has a routed wire"
  } elseif { [llength $stray_nets] == 0 } {
    pass "wires and vias of $wired_nets signal and clock nets and $wired_spare_nets spare tie nets on Metal1 to Metal5"
  } else {
    fail "[llength $stray_nets] signal nets wired off Metal1 to Metal5, such as [lrange $stray_nets 0 2]"
  }

  # ports reach TopMetal2 only through a pad cell and the bond pad on it
  set stray_pins {}
  set bond_pads {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![info exists high_terms($master)] } {
      set high_terms($master) {}
      foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if { [above_top [layers_of $box]] } {
              lappend high_terms($master) [$mterm getName]
              break
            }
          }
        }
      }
      set high_terms($master) [lsort -unique $high_terms($master)]
    }
    foreach term $high_terms($master) {
      set net [[$inst findITerm $term] getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [string match sg13g2_IOPad* $master] } {
        lappend pad_boxes([$net getName]) [box_list [$inst getBBox]]
      } elseif { [string match bondpad_* $master] } {
        lappend bond_pads [list $inst $net]
      } else {
        lappend stray_pins "[$inst getName]/$term"
      }
    }
  }
  foreach bond_pad $bond_pads {
    lassign $bond_pad inst net
    if { [info exists pad_boxes([$net getName])] } {
      lappend pad_boxes([$net getName]) [box_list [$inst getBBox]]
    } else {
      lappend stray_pins "[$inst getName] on [$net getName], which reaches no pad cell"
    }
  }
  set port_pins 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { ![above_top [layers_of $box]] } {
          continue
        }
        incr port_pins
        set inside 0
        # a port may also span a bond pad and the edge of its pad cell, which
        # abut and do not overlap
        if { [info exists pad_boxes([$net getName])] } {
          lassign [box_list $box] xmin ymin xmax ymax
          set covered 0
          foreach pad_box $pad_boxes([$net getName]) {
            lassign $pad_box pad_xmin pad_ymin pad_xmax pad_ymax
            if { $xmin >= $pad_xmin && $ymin >= $pad_ymin && $xmax <= $pad_xmax && $ymax <= $pad_ymax } {
              set inside 1
            }
            set covered [expr { $covered + max(0, min($xmax, $pad_xmax) - max($xmin, $pad_xmin))
                                           * max(0, min($ymax, $pad_ymax) - max($ymin, $pad_ymin)) }]
          }
          if { $covered == ($xmax - $xmin) * ($ymax - $ymin) } {
            set inside 1
          }
        }
        if { !$inside } {
          lappend stray_pins "port [$bterm getName] off its pad cell"
        }
      }
    }
  }
  if { [llength $stray_pins] == 0 } {
    pass "signals above Metal5 only on the pad pins of [array size pad_boxes] ports, their bond pads and the $port_pins port pins on them"
  } else {
    fail "[llength $stray_pins] signal pins above Metal5 away from the pad cells, such as [lrange $stray_pins 0 2]"
  }
}

# supply strap layers
set srams {}
set frontend ""
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_2P_* { lappend srams $inst }
    coax_frontend { set frontend $inst }
  }
}
set stray_straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getWireShapeType] == "DRCFILL" } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if { $layer in {Metal1 TopMetal1 TopMetal2} } {
        continue
      }
      set over_sram 0
      foreach sram $srams {
        if { $layer == "Metal5" && [overlaps [box_list $wire] [box_list [$sram getBBox]]] } {
          set over_sram 1
        }
      }
      if { !$over_sram } {
        incr stray_straps
      }
    }
  }
}
if { $stray_straps == 0 } {
  pass "supply straps on Metal1, TopMetal1 and TopMetal2, and on Metal5 only over the SRAMs"
} else {
  fail "$stray_straps supply straps lie on other layers or off the SRAMs"
}

# front end and keep-out band
if { $frontend == "" } {
  fail "the front end is missing"
  finish
}
set notch [box_list [$frontend getBBox]]
lassign $notch notch_xmin notch_ymin notch_xmax notch_ymax
if { [$frontend getOrient] == "R0" && $notch_xmin == [$core xMin] && $notch_ymax == [$core yMax] } {
  pass "front end R0 in the core's north-west corner"
} else {
  fail "front end is [$frontend getOrient] at ([um $notch_xmin], [um $notch_ymin]), not R0 in the core's north-west corner"
}
set band [expr { round($keepout * $dbu) }]
set band_south [list [$core xMin] [expr { $notch_ymin - $band }] [expr { $notch_xmax + $band }] $notch_ymin]
set band_east [list $notch_xmax [expr { $notch_ymin - $band }] [expr { $notch_xmax + $band }] [$core yMax]]
set intruders {}
set spare_intruders 0
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match "CORE*" [$master getType]] || [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [info exists is_spare($inst)] } {
    set spare_area [expr { $spare_area + $area }]
  } elseif { [$master getType] != "CORE_SPACER" } {
    set cell_area [expr { $cell_area + $area }]
  }
  set box [box_list [$inst getBBox]]
  if { [overlaps $box $band_south] || [overlaps $box $band_east] || [overlaps $box $notch] } {
    lappend intruders [$inst getName]
    if { [info exists is_spare($inst)] } {
      incr spare_intruders
    }
  }
}
if { [llength $intruders] == 0 } {
  pass "no cell in the front end or its [format %.0f $keepout] um keep-out band"
} else {
  fail "[expr { [llength $intruders] - $spare_intruders }] logic cells and $spare_intruders spare cells in the front end or its keep-out band, such as [lrange $intruders 0 2]"
}

# utilization over the L, without the buffers that the floorplan removes
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $path(SYNTH_DB)
set synth_block [[$synth_db getChip] getBlock]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  if { [string match "CORE*" [$master getType]] && ![string match "sg13g2_buf_*" [$master getName]]
       && ![string match "spare_*" [$inst getName]] } {
    set synth_area [expr { $synth_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
set sram_area 0.0
foreach sram $srams {
  set sram_area [expr { $sram_area + [um [[$sram getMaster] getWidth]] * [um [[$sram getMaster] getHeight]] }]
}
set l_area [expr { [um [$core dx]] * [um [$core dy]]
                   - ([um [expr { $notch_xmax - $notch_xmin }]] + $keepout)
                     * ([um [expr { $notch_ymax - $notch_ymin }]] + $keepout) }]
set start [expr { ($synth_area + $sram_area) / $l_area }]
set placed [expr { ($cell_area + $sram_area) / $l_area }]
set placed_with_spares [expr { ($cell_area + $spare_area + $sram_area) / $l_area }]
puts [format "      synthesized cells %.0f um2, SRAMs %.0f um2, L %.0f um2" $synth_area $sram_area $l_area]

# a core larger than 52% needs is allowed only where a floor holds it: the
# longest pad side with a 1 um filler in each gap, or the bank under the notch
set pad_length [um [[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]]
set corner_length [um [[[ord::get_db] findMaster sg13g2_Corner] getWidth]]
set longest [tcl::mathfunc::max {*}[dict values $pads_expected]]
set die_floor [expr { 2 * ($pad_inset + $corner_length) + $longest * $pad_length + ($longest + 1) * 1.0 }]
set bank_top [$core yMin]
foreach sram $srams {
  set bank_top [expr { max($bank_top, [[$sram getBBox] yMax]) }]
}
set bank_clearance [um [expr { $notch_ymin - $band - $bank_top }]]
set pad_floor_holds [expr { [um [$die dx]] <= $die_floor + 5.0 }]
set bank_floor_holds [expr { $bank_clearance <= 20.0 + 5 * 3.78 }]
if { $start > $utilization_limit + 0.003 } {
  fail [format "starting utilization over the L is %.1f%%, above %.0f%%" [expr { 100 * $start }] [expr { 100 * $utilization_limit }]]
} elseif { $start < $utilization_limit - 0.005 && !$pad_floor_holds && !$bank_floor_holds } {
  fail [format "starting utilization over the L is %.1f%%, and neither the pad ring nor the SRAM bank holds the core at its size" [expr { 100 * $start }]]
} else {
  pass [format "starting utilization over the L %.1f%%, before the islands (die %.0f um, pad-ring floor %.0f um, bank %.1f um below the notch band)" \
          [expr { 100 * $start }] [um [$die dx]] $die_floor $bank_clearance]
}
puts [format "      placed utilization over the L %.1f%% with logic cells %.0f um2, %.1f%% with spare cells %.0f um2 as well" \
        [expr { 100 * $placed }] $cell_area [expr { 100 * $placed_with_spares }] $spare_area]

# pads by side, in each row's direction: south and north from west to east,
# east and west from south to north
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match "sg13g2_IOPad*" $master] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMax] <= [$core yMin] } {
    set row IO_SOUTH
    set position [$box xMin]
  } elseif { [$box yMin] >= [$core yMax] } {
    set row IO_NORTH
    set position [$box xMin]
  } elseif { [$box xMax] <= [$core xMin] } {
    set row IO_WEST
    set position [$box yMin]
  } else {
    set row IO_EAST
    set position [$box yMin]
  }
  set port ""
  set pad_pin [$inst findITerm pad]
  if { $pad_pin != "NULL" && [$pad_pin getNet] != "NULL" } {
    foreach bterm [[$pad_pin getNet] getBTerms] {
      if { [$bterm getSigType] ni {POWER GROUND} } {
        set port [$bterm getName]
      }
    }
  }
  switch $master {
    sg13g2_IOPadVdd { set kind vdd }
    sg13g2_IOPadVss { set kind vss }
    sg13g2_IOPadIOVdd - sg13g2_IOPadIOVss { set kind io_supply }
    sg13g2_IOPadAnalog { set kind [expr { [string match "coax_in*" $port] ? "coax" : "analog_supply" }] }
    default { set kind [expr { [regexp {^out_(data|valid|fwd_clk)} $port] ? "bus" : "signal" }] }
  }
  lappend pads($row) [list $position $inst $kind $port]
}
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  if { ![info exists pads($row)] } {
    set pads($row) {}
  }
  set pads($row) [lsort -integer -index 0 $pads($row)]
  foreach kind {vdd vss io_supply coax analog_supply bus signal} {
    set count($row,$kind) 0
  }
  set kinds($row) {}
  set ports($row) {}
  foreach pad $pads($row) {
    incr count($row,[lindex $pad 2])
    lappend kinds($row) [lindex $pad 2]
    lappend ports($row) [lindex $pad 3]
  }
  if { [llength $pads($row)] == [dict get $pads_expected $row] } {
    pass "$row holds [llength $pads($row)] pads"
  } else {
    fail "$row holds [llength $pads($row)] pads, not [dict get $pads_expected $row]"
  }
}
foreach row {IO_SOUTH IO_EAST} {
  if { $count($row,bus) == 17 && $count($row,io_supply) == 5 && $count($row,vdd) == 1 && $count($row,vss) == 1 } {
    pass "$row: 17 bus pads, 5 I/O supply pads and a core supply pair"
  } else {
    fail "$row: $count($row,bus) bus, $count($row,io_supply) I/O supply, $count($row,vdd) vdd and $count($row,vss) vss pads"
  }
}
if { [lindex $ports(IO_SOUTH) end] == "out_fwd_clk" || [lindex $ports(IO_EAST) 0] == "out_fwd_clk" } {
  pass "out_fwd_clk at the south-east corner"
} else {
  fail "out_fwd_clk is not the pad next to the south-east corner"
}
foreach {row analog_range pairs signals} {IO_NORTH {0 5} 3 6 IO_WEST {end-5 end} 2 8} {
  set analog_kinds [lrange $kinds($row) {*}$analog_range]
  if { [llength [lsearch -all $analog_kinds coax]] == 2 && [llength [lsearch -all $analog_kinds analog_supply]] == 4 } {
    pass "$row: two coax and four analog supply pads next to the front end"
  } else {
    fail "$row: the six pads next to the front end are $analog_kinds"
  }
  foreach pad [lrange $pads($row) {*}$analog_range] {
    set box [[lindex $pad 1] getBBox]
    if { $row == "IO_NORTH" && [$box xMax] > $notch_xmax } {
      fail "[lindex $pad 3] lies beyond the front end's north edge"
    }
    if { $row == "IO_WEST" && [$box yMin] < $notch_ymin } {
      fail "[lindex $pad 3] lies beyond the front end's west edge"
    }
  }
  if { $count($row,vdd) == $pairs && $count($row,vss) == $pairs && $count($row,signal) == $signals } {
    pass "$row: $pairs core supply pairs and $signals signals"
  } else {
    fail "$row: $count($row,vdd) vdd, $count($row,vss) vss and $count($row,signal) signal pads"
  }
}
if { [lindex $ports(IO_NORTH) end] == "out_clk" } {
  pass "out_clk is the north side's last pad before the north-east corner"
} else {
  fail "the north side ends with [lindex $ports(IO_NORTH) end], not out_clk"
}

# fillers beside supply pads
set fillers {}
foreach inst [$block getInsts] {
  if { [string match "sg13g2_Filler*" [[$inst getMaster] getName]] } {
    lappend fillers [box_list [$inst getBBox]]
  }
}
set bare_supplies {}
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  foreach pad $pads($row) {
    if { [lindex $pad 2] ni {vdd vss io_supply} } {
      continue
    }
    lassign [box_list [[lindex $pad 1] getBBox]] xmin ymin xmax ymax
    if { $row in {IO_SOUTH IO_NORTH} } {
      set sides [list [list [expr { $xmin - 1 }] $ymin $xmin $ymax] [list $xmax $ymin [expr { $xmax + 1 }] $ymax]]
    } else {
      set sides [list [list $xmin [expr { $ymin - 1 }] $xmax $ymin] [list $xmin $ymax $xmax [expr { $ymax + 1 }]]]
    }
    foreach side $sides {
      set filled 0
      foreach filler $fillers {
        if { [overlaps $side $filler] } {
          set filled 1
        }
      }
      if { !$filled } {
        lappend bare_supplies [[lindex $pad 1] getName]
      }
    }
  }
}
if { [llength $bare_supplies] == 0 } {
  pass "every supply pad has an I/O filler on both sides"
} else {
  fail "supply pads without an I/O filler beside them: [lsort -unique $bare_supplies]"
}

# analog pad pins
set analog_faults {}
foreach row {IO_SOUTH IO_EAST IO_NORTH IO_WEST} {
  foreach pad $pads($row) {
    if { [lindex $pad 2] ni {coax analog_supply} } {
      continue
    }
    set inst [lindex $pad 1]
    set net [[$inst findITerm pad] getNet]
    set reaches_frontend 0
    set others 0
    if { $net != "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] == $frontend } {
          set reaches_frontend 1
        } elseif { [$iterm getInst] != $inst && ![string match "bondpad*" [[[$iterm getInst] getMaster] getName]] } {
          incr others
        }
      }
    }
    if { [lindex $pad 3] == "" || !$reaches_frontend || $others > 0 } {
      lappend analog_faults "[$inst getName]/pad"
    }
    set padres [[$inst findITerm padres] getNet]
    if { $padres != "NULL" && [llength [$padres getITerms]] + [llength [$padres getBTerms]] > 1 } {
      lappend analog_faults "[$inst getName]/padres"
    }
  }
}
if { [llength $analog_faults] == 0 } {
  pass "coax and analog supply nets on each pad's pad pin and at the front end, padres open"
} else {
  fail "analog pad pins wrongly joined: $analog_faults"
}

# SRAM bank
set notch_band_bottom [expr { $notch_ymin - $band }]
set sram_faults {}
set upper {}
set lower {}
foreach sram $srams {
  set box [$sram getBBox]
  set name [$sram getName]
  if { [$sram getOrient] ni {R0 MX} } {
    lappend sram_faults "$name is [$sram getOrient]"
  }
  if { [$box yMax] > $notch_band_bottom } {
    lappend sram_faults "$name reaches into the notch band"
  }
  foreach mterm [[$sram getMaster] getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      set pin_box [[lindex [$mterm getMPins] 0] getBBox]
      break
    }
  }
  set pins_low [expr { [$pin_box yMax] < [[$sram getMaster] getHeight] / 2 }]
  set mirrored [expr { [$sram getOrient] == "MX" }]
  set pin_side [expr { $pins_low != $mirrored ? "south" : "north" }]
  set edge [expr { $pin_side == "north" ? [$box yMax] : [$box yMin] }]
  set facing_edge [expr { $pin_side == "north" ? $notch_band_bottom : [$core yMin] }]
  set facing ""
  foreach other $srams {
    set other_box [$other getBBox]
    if { $other == $sram || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax] } {
      continue
    }
    if { $pin_side == "north" && [$other_box yMin] >= [$box yMax] && [$other_box yMin] < $facing_edge } {
      set facing_edge [$other_box yMin]
      set facing $other
    }
    if { $pin_side == "south" && [$other_box yMax] <= [$box yMin] && [$other_box yMax] > $facing_edge } {
      set facing_edge [$other_box yMax]
      set facing $other
    }
  }
  set band_height [um [expr { abs($facing_edge - $edge) }]]
  if { $facing == "" } {
    lappend sram_faults "$name faces the [expr { $pin_side == "north" ? "notch" : "south pads" }], not another row"
  } elseif { [$facing getOrient] == [$sram getOrient] } {
    lappend sram_faults "$name faces the back of [$facing getName]"
  } elseif { $band_height < $band_minimum } {
    lappend sram_faults [format "%s faces a band of only %.0f um" $name $band_height]
  }
  if { ![regexp {u_ram([0-3])_(low|high)} $name -> link half] } {
    lappend sram_faults "cannot tell the link of $name"
  } elseif { $link < 2 } {
    lappend upper [expr { ($edge + $facing_edge) / 2 }]
  } else {
    lappend lower [expr { ($edge + $facing_edge) / 2 }]
  }
}
if { [llength $upper] != 4 || [llength $lower] != 4
     || [tcl::mathfunc::min {*}$upper] <= [tcl::mathfunc::max {*}$lower] } {
  lappend sram_faults "links 0 and 1 do not share the upper band, nor links 2 and 3 the lower"
}
if { [llength $sram_faults] == 0 } {
  pass "8 SRAMs unrotated below the notch band, pins facing shared bands, links 0 and 1 above links 2 and 3"
} else {
  foreach fault $sram_faults {
    fail $fault
  }
}

# spare islands: names, count and mix
set island_faults {}
foreach inst $spares {
  if { ![regexp {^spare_([0-9]{2})_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> island function index] } {
    lappend island_faults "spare cell [$inst getName] is not named spare_<island>_<function>_<index>"
    continue
  }
  lappend island_cells($island) $inst
  lappend island_members($island,$function) $inst
  set spare_island($inst) $island
  set spare_function($inst) $function
}
set islands [lsort [array names island_cells]]
lassign $island_count_range count_low count_high
if { [llength $islands] >= $count_low && [llength $islands] <= $count_high } {
  pass "[llength $islands] spare islands of [llength $spares] cells, within the specification's $count_low to $count_high (planned $island_count_planned)"
} else {
  fail "[llength $islands] spare islands of [llength $spares] cells, not the specification's $count_low to $count_high"
}

set mix_area 0.0
set mix_cells 0
set known_functions {}
set mix_summary {}
foreach { function master_name number } $island_mix {
  lappend known_functions $function
  lappend mix_summary "$number $function"
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    lappend island_faults "the island mix names $master_name, which the database lacks"
    continue
  }
  set mix_area [expr { $mix_area + $number * [um [$master getWidth]] * [um [$master getHeight]] }]
  incr mix_cells $number
}
foreach island $islands {
  foreach { function master_name number } $island_mix {
    set members {}
    if { [info exists island_members($island,$function)] } {
      set members $island_members($island,$function)
    }
    if { [llength $members] != $number } {
      lappend island_faults "island $island holds [llength $members] $function cells, not $number"
    }
    foreach inst $members {
      if { [[$inst getMaster] getName] != $master_name } {
        lappend island_faults "[$inst getName] is [[$inst getMaster] getName], not $master_name"
      }
    }
  }
}
foreach inst $spares {
  if { [info exists spare_function($inst)] && $spare_function($inst) ni $known_functions } {
    lappend island_faults "[$inst getName] is a $spare_function($inst), which the island mix lacks"
  }
}
if { [llength $islands] > 0 && [llength $island_faults] == 0 } {
  pass [format "every island holds the mix of %d cells, %.1f um2: %s" $mix_cells $mix_area [join $mix_summary ", "]]
} elseif { [llength $islands] == 0 } {
  fail "no spare island in $db_name, so the island mix cannot hold"
} else {
  foreach fault [lrange $island_faults 0 9] {
    fail $fault
  }
  if { [llength $island_faults] > 10 } {
    fail "[expr { [llength $island_faults] - 10 }] more island mix faults"
  }
}

lassign $spare_area_range area_low area_high
set spare_share [expr { $cell_area > 0 ? 100 * $spare_area / $cell_area : 0 }]
set area_figures [format "spare area %.0f um2, %.2f%% of the logic cells' %.0f um2" $spare_area $spare_share $cell_area]
if { $spare_area >= $area_low && $spare_area <= $area_high } {
  pass [format "%s, within the specification's %.0f to %.0f um2 (planned %.0f)" $area_figures $area_low $area_high $spare_area_planned]
} else {
  fail [format "%s, not the specification's %.0f to %.0f um2" $area_figures $area_low $area_high]
}

# fixed, and dont_touch but for the flops, which would stop the tree builder
set loose {}
set touchable {}
set touched_flops {}
foreach inst $spares {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    lappend loose [$inst getName]
  }
  set flop [string match "sg13g2_sdf*" [[$inst getMaster] getName]]
  if { $flop && [$inst isDoNotTouch] } {
    lappend touched_flops [$inst getName]
  } elseif { !$flop && ![$inst isDoNotTouch] } {
    lappend touchable [$inst getName]
  }
}
if { [llength $spares] == 0 } {
  fail "no spare cell in $db_name to hold fixed"
} elseif { [llength $loose] == 0 } {
  pass "[llength $spares] spare cells fixed"
} else {
  fail "[llength $loose] spare cells not fixed, such as [lrange $loose 0 2]"
}
if { [llength $spares] == 0 } {
  fail "no spare cell in $db_name to hold dont_touch"
} elseif { [llength $touchable] == 0 && [llength $touched_flops] == 0 } {
  pass "every spare cell dont_touch but the flops, which are not"
} else {
  if { [llength $touchable] > 0 } {
    fail "[llength $touchable] spare cells other than flops not dont_touch, such as [lrange $touchable 0 2]"
  }
  if { [llength $touched_flops] > 0 } {
    fail "[llength $touched_flops] spare flops dont_touch, which stops the tree builder, such as [lrange $touched_flops 0 2]"
  }
}

# two adjacent rows, cells side by side
set side_gap [expr { round(5.0 * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_faults {}
foreach island $islands {
  set ys {}
  foreach inst $island_cells($island) {
    set box [$inst getBBox]
    lappend ys [$box yMin]
    lappend row_cells($island,[$box yMin]) [list [$box xMin] [$box xMax]]
  }
  set ys [lsort -integer -unique $ys]
  if { [llength $ys] != 2 || [lindex $ys 1] - [lindex $ys 0] != $row_height } {
    lappend row_faults "island $island lies in [llength $ys] rows at y = [lmap y $ys { um $y }] um, not two adjacent rows"
  }
  set xs {}
  foreach y $ys {
    set spans [lsort -integer -index 0 $row_cells($island,$y)]
    set end [lindex $spans 0 0]
    foreach span $spans {
      lassign $span xmin xmax
      if { $xmin < $end || $xmin - $end > $side_gap } {
        lappend row_faults [format "island %s has a gap or overlap of %.2f um at x = %.2f um in its row at y = %.2f um" \
                              $island [um [expr { $xmin - $end }]] [um $xmin] [um $y]]
      }
      set end $xmax
      lappend xs $xmin $xmax
    }
  }
  set island_box($island) [list [tcl::mathfunc::min {*}$xs] [lindex $ys 0] [tcl::mathfunc::max {*}$xs] [expr { [lindex $ys end] + $row_height }]]
}
if { [llength $islands] > 0 && [llength $row_faults] == 0 } {
  pass "every island in two adjacent rows, its cells side by side"
} elseif { [llength $islands] == 0 } {
  fail "no spare island in $db_name to hold to two rows"
} else {
  foreach fault [lrange $row_faults 0 9] {
    fail $fault
  }
}

# islands apart, and their spacing
set spacings {}
set overlapping {}
foreach island $islands {
  lassign $island_box($island) xmin ymin xmax ymax
  set nearest Inf
  foreach other $islands {
    if { $other eq $island } {
      continue
    }
    lassign $island_box($other) other_xmin other_ymin other_xmax other_ymax
    if { [overlaps $island_box($island) $island_box($other)] && [string compare $island $other] < 0 } {
      lappend overlapping "$island and $other"
    }
    set spacing [expr { hypot(($xmin + $xmax - $other_xmin - $other_xmax) / 2.0,
                              ($ymin + $ymax - $other_ymin - $other_ymax) / 2.0) }]
    set nearest [expr { min($nearest, $spacing) }]
  }
  if { $nearest != Inf } {
    lappend spacings [um $nearest]
  }
}
if { [llength $spacings] < 2 } {
  fail "[llength $islands] spare islands in $db_name, too few to space"
} elseif { [llength $overlapping] == 0 } {
  set spacings [lsort -real $spacings]
  pass [format "islands apart, each %.0f to %.0f um from its nearest, %.0f um at the median" \
          [lindex $spacings 0] [lindex $spacings end] [lindex $spacings [expr { [llength $spacings] / 2 }]]]
} else {
  fail "islands overlap: [lrange $overlapping 0 4]"
}

# no island in the front end or its band, an SRAM or its halo, a blockage or the pad ring
set halo [expr { round($sram_halo * $dbu) }]
set excluded [list [list "the front end" $notch] [list "the keep-out band" $band_south] [list "the keep-out band" $band_east]]
foreach sram $srams {
  lassign [box_list [$sram getBBox]] xmin ymin xmax ymax
  lappend excluded [list "[$sram getName] or its halo" \
                      [list [expr { $xmin - $halo }] [expr { $ymin - $halo }] [expr { $xmax + $halo }] [expr { $ymax + $halo }]]]
}
foreach blockage [$block getBlockages] {
  lappend excluded [list "a placement blockage" [box_list [$blockage getBBox]]]
}
set core_box [box_list $core]
set exclusion_faults {}
foreach inst $spares {
  lassign [box_list [$inst getBBox]] xmin ymin xmax ymax
  if { $xmin < [lindex $core_box 0] || $ymin < [lindex $core_box 1] || $xmax > [lindex $core_box 2] || $ymax > [lindex $core_box 3] } {
    lappend exclusion_faults "[$inst getName] outside the core"
  }
  foreach area $excluded {
    if { [overlaps [list $xmin $ymin $xmax $ymax] [lindex $area 1]] } {
      lappend exclusion_faults "[$inst getName] in [lindex $area 0]"
    }
  }
}
set exclusion_faults [lsort -unique $exclusion_faults]
if { [llength $spares] == 0 } {
  fail "no spare cell in $db_name to hold to the exclusions"
} elseif { [llength $exclusion_faults] == 0 } {
  pass [format "no spare cell outside the core, in the front end or its band, an SRAM or its %.0f um halo, or any of %d placement blockages" \
          $sram_halo [llength [$block getBlockages]]]
} else {
  fail "[llength $exclusion_faults] spare cells in excluded places: [lrange $exclusion_faults 0 4]"
}

# CDR boxes as the spare stage took them from the registers after global
# placement, grown for the legalizer, which the database carries; most of
# each link's CDR registers must still lie in them
set cdr_faults {}
set cdr_boxes {}
set property [odb::dbStringProperty_find $block spare_cdr_boxes]
if { $property == "NULL" } {
  lappend cdr_faults "the database carries no CDR boxes of the spare stage"
} else {
  set index 0
  foreach text [split [$property getValue] ";"] {
    if { ![regexp {^[0-9]+ [0-9]+ [0-9]+ [0-9]+$} $text] } {
      lappend cdr_faults "unreadable CDR box '$text'"
      continue
    }
    set id "CDR box $index"
    incr index
    lappend cdr_boxes $id
    set cdr_box($id) $text
    lassign $text xmin ymin xmax ymax
    set cdr_bound($id) [expr { max([um [expr { $xmax - $xmin }]], [um [expr { $ymax - $ymin }]]) + $island_pitch / 2 }]
    puts [format "      %s: (%.0f, %.0f) to (%.0f, %.0f) um, %.0f x %.0f um" $id \
            [um $xmin] [um $ymin] [um $xmax] [um $ymax] [um [expr { $xmax - $xmin }]] [um [expr { $ymax - $ymin }]]]
    foreach island $islands {
      if { [overlaps $island_box($island) $cdr_box($id)] } {
        lappend cdr_faults "island $island overlaps $id"
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [regexp {^u_core\.u_link([0-3])\.u_cdr\.} [$inst getName] -> link] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
    lappend cdr_registers($link) $inst
  }
}
foreach link {0 1 2 3} {
  if { ![info exists cdr_registers($link)] } {
    lappend cdr_faults "link $link has no CDR registers, so its cluster is unknown"
    continue
  }
  set covered 0
  foreach inst $cdr_registers($link) {
    lassign [box_list [$inst getBBox]] xmin ymin xmax ymax
    set x [expr { ($xmin + $xmax) / 2 }]
    set y [expr { ($ymin + $ymax) / 2 }]
    foreach id $cdr_boxes {
      lassign $cdr_box($id) box_xmin box_ymin box_xmax box_ymax
      if { $x >= $box_xmin && $x <= $box_xmax && $y >= $box_ymin && $y <= $box_ymax } {
        incr covered
        break
      }
    }
  }
  set share [expr { double($covered) / [llength $cdr_registers($link)] }]
  puts [format "      link %d: %d of %d CDR registers in the boxes" $link $covered [llength $cdr_registers($link)]]
  if { $share < $cdr_register_share } {
    lappend cdr_faults [format "only %d of link %d's %d CDR registers lie in the CDR boxes" $covered $link [llength $cdr_registers($link)]]
  }
}
if { [llength $islands] == 0 } {
  fail "no spare island in $db_name to hold out of the CDR boxes"
} elseif { [llength $cdr_faults] == 0 } {
  pass "no island overlaps any of [llength $cdr_boxes] CDR boxes"
} else {
  foreach fault $cdr_faults {
    fail $fault
  }
}

# distance from each logic cell's centre to the nearest island
proc nearest_island { x y } {
  set best Inf
  foreach box $::island_boxes {
    lassign $box xmin ymin xmax ymax
    set dx [expr { $x < $xmin ? $xmin - $x : ($x > $xmax ? $x - $xmax : 0) }]
    set dy [expr { $y < $ymin ? $ymin - $y : ($y > $ymax ? $y - $ymax : 0) }]
    set best [expr { min($best, hypot($dx, $dy)) }]
  }
  return $best
}
set island_boxes {}
foreach island $islands {
  lappend island_boxes $island_box($island)
}
set outside_cells 0
set outside_worst 0.0
set far_cells {}
foreach id $cdr_boxes {
  set inside_cells($id) 0
  set inside_worst($id) 0.0
}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { ![string match "CORE*" $type] || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
       || [info exists is_spare($inst)] || [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  lassign [box_list [$inst getBBox]] xmin ymin xmax ymax
  set x [expr { ($xmin + $xmax) / 2.0 }]
  set y [expr { ($ymin + $ymax) / 2.0 }]
  set distance [um [nearest_island $x $y]]
  set home ""
  foreach id $cdr_boxes {
    lassign $cdr_box($id) box_xmin box_ymin box_xmax box_ymax
    if { $x >= $box_xmin && $x <= $box_xmax && $y >= $box_ymin && $y <= $box_ymax
         && ($home eq "" || $cdr_bound($id) > $cdr_bound($home)) } {
      set home $id
    }
  }
  if { $home eq "" } {
    incr outside_cells
    set outside_worst [expr { max($outside_worst, $distance) }]
    if { $distance > $island_distance } {
      lappend far_cells [format "%s at (%.0f, %.0f) um, %.0f um away" [$inst getName] [um $x] [um $y] $distance]
    }
  } else {
    incr inside_cells($home)
    set inside_worst($home) [expr { max($inside_worst($home), $distance) }]
  }
}
if { [llength $islands] == 0 } {
  fail "no spare island in $db_name, so none of $outside_cells logic cells outside the CDR boxes is within [format %.0f $island_distance] um of one"
} elseif { [llength $far_cells] == 0 } {
  pass [format "every one of %d logic cells outside the CDR boxes within %.0f um of an island, the farthest %.1f um" \
          $outside_cells $island_distance $outside_worst]
} else {
  fail [format "%d of %d logic cells outside the CDR boxes farther than %.0f um from an island, the farthest %.1f um, such as %s" \
          [llength $far_cells] $outside_cells $island_distance $outside_worst [join [lrange $far_cells 0 2] ", "]]
}
foreach id $cdr_boxes {
  set figures [format "%s: the farthest of %d logic cells inside %.1f um from an island, bound %.1f um (the longer side and half the pitch)" \
                 $id $inside_cells($id) $inside_worst($id) $cdr_bound($id)]
  if { [llength $islands] > 0 && $inside_worst($id) <= $cdr_bound($id) } {
    pass $figures
  } else {
    fail [expr { [llength $islands] == 0 ? "$id: no spare island in $db_name" : $figures }]
  }
}

# spare inputs on their island's tie-low nets, spare outputs open
proc tie_low_net { net island } {
  if { $net == "NULL" || ![regexp "^spare_${island}_low_\[0-9\]+\$" [$net getName]] } {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      lappend drivers [$iterm getInst]
    }
  }
  set driver [lindex $drivers 0]
  return [expr { [llength $drivers] == 1 && [info exists ::spare_island($driver)] && $::spare_island($driver) == $island
                 && [[$driver getMaster] getName] == "sg13g2_tielo" }]
}
set tie_faults {}
set tied_inputs 0
set tie_nets 0
set tie_loads {}
# a metal-only change may take a tie net's last load
set fewest_tie_loads [expr { $metal_mode ? 0 : 1 }]
foreach inst $spares {
  if { ![info exists spare_island($inst)] || [info exists is_used($inst)] } {
    continue
  }
  set island $spare_island($inst)
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set pin "[$inst getName]/[$mterm getName]"
    if { [$mterm getIoType] in {INPUT INOUT} } {
      if { [tie_low_net $net $island] } {
        incr tied_inputs
      } elseif { $net == "NULL" } {
        lappend tie_faults "$pin is open"
      } else {
        lappend tie_faults "$pin is on [$net getName], not a tie-low net of island $island"
      }
    } elseif { $net != "NULL" && $spare_function($inst) == "tielo" } {
      incr tie_nets
      set loads 0
      foreach load [$net getITerms] {
        if { $load == $iterm } {
          continue
        }
        set load_inst [$load getInst]
        if { ![info exists spare_island($load_inst)] || $spare_island($load_inst) != $island } {
          lappend tie_faults "[$net getName] reaches [$load_inst getName], outside island $island"
        }
        incr loads
      }
      if { [llength [$net getBTerms]] > 0 } {
        lappend tie_faults "[$net getName] reaches a port"
      }
      if { ![tie_low_net $net $island] } {
        lappend tie_faults "$pin drives [$net getName], not a tie-low net of island $island"
      }
      if { $loads < $fewest_tie_loads || $loads > $tie_fanout } {
        lappend tie_faults "$pin drives $loads inputs, not $fewest_tie_loads to $tie_fanout"
      }
      lappend tie_loads $loads
    } elseif { $net != "NULL" } {
      lappend tie_faults "$pin drives [$net getName], though spare outputs stay open"
    }
  }
}
if { [llength $spares] == 0 } {
  fail "no spare cell in $db_name to hold to its tie nets"
} elseif { [llength $tie_faults] == 0 && $metal_mode } {
  pass "every one of $tied_inputs inputs of the [expr { [llength $spares] - [llength $used_spares] }] unused spares on one of its island's $tie_nets tie-low nets, [tcl::mathfunc::max {*}$tie_loads] loads at most; every other output of an unused spare open"
} elseif { [llength $tie_faults] == 0 } {
  pass "every one of $tied_inputs spare inputs on one of its island's $tie_nets tie-low nets, [tcl::mathfunc::max {*}$tie_loads] loads at most; every other spare output open"
} else {
  foreach fault [lrange $tie_faults 0 9] {
    fail $fault
  }
  if { [llength $tie_faults] > 10 } {
    fail "[expr { [llength $tie_faults] - 10 }] more spare tie faults"
  }
}

# spare flops: tied low, and left out of the chains below; a used one is a
# chain flop
set spare_flops {}
set used_flops {}
set flop_faults {}
foreach inst $spares {
  if { ![string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
    continue
  }
  if { [info exists is_used($inst)] } {
    lappend used_flops $inst
    continue
  }
  lappend spare_flops $inst
  foreach pin {CLK SCE RESET_B D SCD} {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || ![info exists spare_island($inst)] || ![tie_low_net [$iterm getNet] $spare_island($inst)] } {
      lappend flop_faults "[$inst getName]/$pin"
    }
  }
}
set flop_names [lsort [lmap inst $spare_flops { $inst getName }]]
set used_flop_names [expr { [llength $used_flops] > 0 ? [lsort [lmap inst $used_flops { $inst getName }]] : "none" }]
for { set index 0 } { $index < [llength $flop_names] } { incr index 8 } {
  puts "      spare flops: [lrange $flop_names $index [expr { $index + 7 }]]"
}
if { [llength $spare_flops] == 0 } {
  fail "no spare flop in $db_name"
} elseif { [llength $flop_faults] == 0 && $metal_mode } {
  pass "[llength $spare_flops] unused spare flops with CLK, SCE, RESET_B, D and SCD on their islands' tie-low nets, used: $used_flop_names"
} elseif { [llength $flop_faults] == 0 } {
  pass "[llength $spare_flops] spare flops with CLK, SCE, RESET_B, D and SCD on their islands' tie-low nets"
} else {
  fail "[llength $flop_faults] spare flop pins not on their island's tie-low net, such as [lrange $flop_faults 0 4]"
}

# metal-only change: used spares as the list gives them, every other spare
# and the islands as at the start
proc pin_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    dict set nets [[$iterm getMTerm] getName] [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  return $nets
}
proc net_text { name } {
  return [expr { $name == "" ? "no net" : $name }]
}

if { $metal_mode } {
  set start_db [odb::dbDatabase_create]
  if { [catch { odb::read_db $start_db $path(METAL_START_DB) } message] || [$start_db getChip] == "NULL" } {
    fail "the start database $path(METAL_START_DB) cannot be read"
    set start_block ""
  } else {
    set start_block [[$start_db getChip] getBlock]
  }
}
if { $metal_mode && $start_block != "" } {
  foreach inst [$start_block getInsts] {
    if { [string match "spare_*" [$inst getName]] } {
      set start_spare([$inst getName]) $inst
    }
  }
  set start_faults {}
  foreach inst $spares {
    set name [$inst getName]
    if { ![info exists start_spare($name)] } {
      lappend start_faults "$name is not in the start"
      continue
    }
    set before $start_spare($name)
    set kept($name) 1
    if { [[$before getMaster] getName] != [[$inst getMaster] getName] } {
      lappend start_faults "$name is [[$inst getMaster] getName], at the start [[$before getMaster] getName]"
    }
    if { [$before getLocation] != [$inst getLocation] || [$before getOrient] != [$inst getOrient] } {
      lappend start_faults [format "%s is %s at (%.2f, %.2f) um, at the start %s at (%.2f, %.2f) um" $name \
                               [$inst getOrient] {*}[lmap value [$inst getLocation] { um $value }] \
                               [$before getOrient] {*}[lmap value [$before getLocation] { um $value }]]
    }
  }
  foreach name [lsort [array names start_spare]] {
    if { ![info exists kept($name)] } {
      lappend start_faults "$name of the start is missing"
    }
  }
  if { [llength $start_faults] == 0 && [llength $spares] > 0 } {
    pass "the [llength $islands] islands as at the start: [llength $spares] spare cells, their masters, places and orientations"
  } elseif { [llength $spares] == 0 } {
    fail "no spare cell in $db_name to hold to the start"
  } else {
    foreach fault [lrange $start_faults 0 9] {
      fail $fault
    }
    if { [llength $start_faults] > 10 } {
      fail "[expr { [llength $start_faults] - 10 }] more spare cells differ from the start"
    }
  }

  # a used spare on every pin as at the start was left where the change
  # should have connected it
  set used_faults {}
  set used_pins 0
  foreach inst $used_spares {
    set name [$inst getName]
    set nets [pin_nets $inst]
    set listed $listed_nets($inst)
    set as_before [info exists start_spare($name)]
    set start_nets [expr { $as_before ? [pin_nets $start_spare($name)] : {} }]
    dict for {pin net_name} $nets {
      if { ![dict exists $listed $pin] } {
        lappend used_faults "the list gives no net for $name/$pin, which is on [net_text $net_name]"
      } elseif { [dict get $listed $pin] != $net_name } {
        lappend used_faults "$name/$pin is on [net_text $net_name], the list gives [net_text [dict get $listed $pin]]"
      } else {
        incr used_pins
      }
      if { ![dict exists $start_nets $pin] || [dict get $start_nets $pin] != $net_name } {
        set as_before 0
      }
    }
    dict for {pin net_name} $listed {
      if { ![dict exists $nets $pin] } {
        lappend used_faults "the list names $name/$pin, which [[$inst getMaster] getName] lacks"
      }
    }
    if { $as_before } {
      lappend used_faults "$name is listed as used, yet every pin is on its net of the start"
    }
  }
  if { [llength $used_faults] == 0 } {
    pass "[llength $used_spares] used spares connected as the list gives, $used_pins pins"
  } else {
    foreach fault [lrange $used_faults 0 9] {
      fail $fault
    }
    if { [llength $used_faults] > 10 } {
      fail "[expr { [llength $used_faults] - 10 }] more used spare faults"
    }
  }

  set unused_faults {}
  set unused_pins 0
  foreach inst $spares {
    set name [$inst getName]
    if { [info exists is_used($inst)] || ![info exists start_spare($name)] } {
      continue
    }
    set before [pin_nets $start_spare($name)]
    dict for {pin net_name} [pin_nets $inst] {
      set start_net [expr { [dict exists $before $pin] ? [dict get $before $pin] : "" }]
      if { $net_name != $start_net } {
        lappend unused_faults "unused spare pin $name/$pin is on [net_text $net_name], at the start on [net_text $start_net]"
      } else {
        incr unused_pins
      }
    }
  }
  if { [llength $unused_faults] == 0 } {
    pass "[expr { [llength $spares] - [llength $used_spares] }] unused spares connected as at the start, $unused_pins pins"
  } else {
    foreach fault [lrange $unused_faults 0 9] {
      fail $fault
    }
    if { [llength $unused_faults] > 10 } {
      fail "[expr { [llength $unused_faults] - 10 }] more unused spare pins differ from the start"
    }
  }
}

# REVISION tie pairs, and the value that their used cells give
# the value is the RTL's unless a metal-only change has moved it
set revision_text ""
set rtl_file $root/rtl/register_file.v
if { [file exists $rtl_file] } {
  set handle [open $rtl_file]
  set rtl_text [read $handle]
  close $handle
  if { [regexp {localparam \[15:0\] REVISION = 16'h([0-9a-fA-F]{4});} $rtl_text -> digits] } {
    set revision_text 0x$digits
  }
}
if { [info exists ::env(REVISION_VALUE)] } {
  set revision_text $::env(REVISION_VALUE)
} elseif { $revision_text eq "" } {
  fail "$rtl_file gives no REVISION value"
}
if { [regexp {^0[xX][0-9a-fA-F]{1,4}$} $revision_text] } {
  set revision_expected [expr { $revision_text }]
} else {
  fail "REVISION_VALUE $revision_text is not a 16-bit hexadecimal value such as 0x0200"
  set revision_expected ""
}
foreach inst [$block getInsts] {
  if { [regexp {^u_core\.u_register_file\.gen_revision\\?\[([0-9]+)\\?\]\.u_bit\.u_tie_(hi|lo)$} [$inst getName] -> bit kind] } {
    set revision_tie($bit,$kind) $inst
  }
}

proc net_loads { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return {}
  }
  set loads [$net getBTerms]
  foreach load [$net getITerms] {
    if { $load != $iterm } {
      lappend loads $load
    }
  }
  return $loads
}

set revision_faults {}
set revision_value 0
set revision_pairs 0
for { set bit 0 } { $bit < 16 } { incr bit } {
  set used {}
  set complete 1
  foreach { kind master_name pin } {hi sg13g2_tiehi L_HI lo sg13g2_tielo L_LO} {
    if { ![info exists revision_tie($bit,$kind)] } {
      lappend revision_faults "bit $bit has no tie_$kind cell"
      set complete 0
      continue
    }
    set inst $revision_tie($bit,$kind)
    if { [[$inst getMaster] getName] != $master_name } {
      lappend revision_faults "bit $bit's tie_$kind is [[$inst getMaster] getName], not $master_name"
      set complete 0
      continue
    }
    if { ![$inst isDoNotTouch] } {
      lappend revision_faults "bit $bit's tie_$kind is not dont_touch"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
      lappend revision_faults "bit $bit's tie_$kind is [$inst getPlacementStatus], not fixed"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      lappend revision_faults "bit $bit's tie_$kind has no net"
    } elseif { ![$net isDoNotTouch] } {
      lappend revision_faults "bit $bit's tie_$kind net [$net getName] is not dont_touch"
    }
    set loads [net_loads $iterm]
    if { [llength $loads] > 0 } {
      lappend used [list $kind $inst $loads]
    }
  }
  if { !$complete } {
    continue
  }
  incr revision_pairs
  lassign [box_list [$revision_tie($bit,hi) getBBox]] high_xmin high_ymin high_xmax high_ymax
  lassign [box_list [$revision_tie($bit,lo) getBBox]] low_xmin low_ymin low_xmax low_ymax
  set gap [expr { max($low_xmin - $high_xmax, $high_xmin - $low_xmax) }]
  if { $high_ymin != $low_ymin || $gap < 0 || $gap > $side_gap } {
    lappend revision_faults [format "bit %d's tie cells are not side by side in one row (%.2f, %.2f) and (%.2f, %.2f) um" \
                               $bit [um $high_xmin] [um $high_ymin] [um $low_xmin] [um $low_ymin]]
  }
  if { [llength $used] != 1 } {
    lappend revision_faults "bit $bit has [llength $used] tie cells with loads, not exactly one"
    continue
  }
  lassign [lindex $used 0] kind inst loads
  if { $kind == "hi" } {
    set revision_value [expr { $revision_value | (1 << $bit) }]
  }
  lassign [box_list [$inst getBBox]] xmin ymin xmax ymax
  set x [expr { ($xmin + $xmax) / 2.0 }]
  set y [expr { ($ymin + $ymax) / 2.0 }]
  foreach load $loads {
    if { [string match "*dbBTerm" $load] } {
      lappend revision_faults "bit $bit's tie_$kind reaches port [$load getName]"
      continue
    }
    set load_inst [$load getInst]
    lassign [box_list [$load_inst getBBox]] load_xmin load_ymin load_xmax load_ymax
    set dx [expr { $x < $load_xmin ? $load_xmin - $x : ($x > $load_xmax ? $x - $load_xmax : 0) }]
    set dy [expr { $y < $load_ymin ? $load_ymin - $y : ($y > $load_ymax ? $y - $load_ymax : 0) }]
    set distance [um [expr { hypot($dx, $dy) }]]
    if { $distance > $revision_reach } {
      lappend revision_faults [format "bit %d's tie_%s is %.1f um from its load %s, more than %.0f um" \
                                 $bit $kind $distance [$load_inst getName] $revision_reach]
    }
  }
}
if { [llength $revision_faults] == 0 } {
  pass [format "16 REVISION tie pairs dont_touch, fixed and side by side in one row, one cell of each used and within %.0f um of its load" $revision_reach]
} else {
  foreach fault [lrange $revision_faults 0 9] {
    fail "REVISION: $fault"
  }
  if { [llength $revision_faults] > 10 } {
    fail "REVISION: [expr { [llength $revision_faults] - 10 }] more tie pair faults"
  }
}
set revision_read [format "0x%04X" $revision_value]
if { $revision_expected == "" } {
  fail "REVISION's tie pairs give $revision_read, and REVISION_VALUE cannot be read"
} elseif { $revision_pairs == 16 && $revision_value == $revision_expected } {
  pass "REVISION's tie pairs give $revision_read, the expected [format 0x%04X $revision_expected]"
} else {
  fail "REVISION's $revision_pairs complete tie pairs give $revision_read, not [format 0x%04X $revision_expected]"
}

# scan flops and clock gates
set plain_flops 0
set scan_flops {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [info exists is_spare($inst)] && ![info exists is_used($inst)] } {
    continue
  }
  if { [string match "sg13g2_sdf*" $master] } {
    lappend scan_flops $inst
  } elseif { [string match "sg13g2_df*" $master] } {
    incr plain_flops
  } elseif { $master == "sg13g2_slgcp_1" } {
    incr gates
  }
}
set synth_gates 0
foreach inst [$synth_block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_slgcp_1" } {
    incr synth_gates
  }
}
if { $plain_flops == 0 && [llength $scan_flops] > 0 && $metal_mode } {
  pass "[expr { [llength $scan_flops] - [llength $used_flops] }] logic flops, every one a scan flop, and [llength $spare_flops] unused spare flops apart; used spare flops with the logic flops: $used_flop_names"
} elseif { $plain_flops == 0 && [llength $scan_flops] > 0 } {
  pass "[llength $scan_flops] logic flops, every one a scan flop, and [llength $spare_flops] spare flops apart"
} else {
  fail "$plain_flops flops without scan among [expr { $plain_flops + [llength $scan_flops] }] logic flops"
}
if { $gates == $synth_gates && $gates > 0 } {
  pass "$gates clock gates of the RTL kept"
} else {
  fail "$gates clock gates placed, $synth_gates in the synthesized netlist"
}

# scan chains: each SCD from the previous flop's Q through buffers, and
# through one lock-up latch where the clock root changes
proc is_buffer { inst } {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc clock_domain { iterm } {
  set net [$iterm getNet]
  set inverted 0
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] $inverted"
    }
    set source [driver_of $net]
    if { $source == "" } {
      return "undriven"
    }
    set inst [$source getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        set inverted [expr { !$inverted }]
      }
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      default { return "[$inst getName] $inverted" }
    }
  }
  return "undriven"
}

# the placer's repair strings scan_en's fanout through dozens of buffers
proc scan_source { iterm } {
  set latches {}
  for { set depth 0 } { $depth < 256 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $latches]
    }
    set source [driver_of $net]
    if { $source == "" } {
      return {}
    }
    set driver [$source getInst]
    set master [[$driver getMaster] getName]
    switch -glob $master {
      sg13g2_sdf* { return [list flop $driver $latches] }
      sg13g2_dll* {
        lappend latches $driver
        set iterm [$driver findITerm D]
      }
      sg13g2_buf_* - sg13g2_dlygate* { set iterm [$driver findITerm A] }
      sg13g2_IOPadIn { set iterm [$driver findITerm pad] }
      default { return {} }
    }
  }
  return {}
}

# output port of a chain's last flop
proc scan_output { flop } {
  set frontier [list [[$flop findITerm Q] getNet]]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set next {}
    foreach net $frontier {
      if { $net == "NULL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || [string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
          continue
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] || [[$output getMTerm] getName] == "pad" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# synchronizer stages and the stage that must follow each
foreach flop $scan_flops {
  set domain($flop) [clock_domain [$flop findITerm CLK]]
}
foreach flop $scan_flops {
  if { ![regexp {^(.*)\.stages(\\)?\[} [$flop getName] -> prefix] } {
    continue
  }
  set net [[$flop findITerm D] getNet]
  set source [expr { $net == "NULL" ? "" : [driver_of $net] }]
  while { $source != "" && [is_buffer [$source getInst]] } {
    set source [driver_of [[[$source getInst] findITerm A] getNet]]
  }
  if { $source != "" && [regexp {^(.*)\.stages(\\)?\[} [[$source getInst] getName] -> earlier_prefix]
       && $earlier_prefix == $prefix && [info exists domain([$source getInst])] } {
    set next_stage([$source getInst]) $flop
  }
}

set heads {}
set chain_faults {}
set unfed {}
foreach flop $scan_flops {
  lassign [scan_source [$flop findITerm SCD]] kind source latches
  if { $kind == "flop" && [info exists is_spare($source)] && $metal_mode && ![info exists is_used($source)] } {
    lappend chain_faults "[$flop getName] takes SCD from unused spare flop [$source getName]"
  } elseif { $kind == "flop" && [info exists is_spare($source)] && !$metal_mode } {
    lappend chain_faults "[$flop getName] takes SCD from spare flop [$source getName]"
  } elseif { $kind == "flop" } {
    if { [info exists successor($source)] } {
      lappend chain_faults "[$source getName] feeds two scan inputs"
    }
    set successor($source) $flop
    set between($flop) $latches
  } elseif { $kind == "port" } {
    lappend heads [list $source $flop]
    set between($flop) $latches
  } else {
    lappend unfed [$flop getName]
  }
}
if { [llength $unfed] > 0 } {
  lappend chain_faults "[llength $unfed] scan flops take SCD from no flop or port, such as [lindex $unfed 0]"
}

# scan enable from its pad
set enable_misses 0
foreach flop $scan_flops {
  lassign [scan_source [$flop findITerm SCE]] kind source
  if { $kind != "port" || $source != "scan_en" } {
    incr enable_misses
  }
}
if { $enable_misses > 0 } {
  lappend chain_faults "$enable_misses scan flops take SCE from elsewhere than scan_en"
}

set chained 0
set lockups 0
set lengths {}
foreach head [lsort -index 0 $heads] {
  lassign $head port flop
  set length 0
  set launch ""
  while { 1 } {
    incr length
    set on_chain($flop) 1
    set latches $between($flop)
    if { $launch != "" && $domain($launch) != $domain($flop) } {
      if { [llength $latches] != 1 } {
        lappend chain_faults "[llength $latches] lock-up latches between [$launch getName] ([lindex $domain($launch) 0]) and [$flop getName] ([lindex $domain($flop) 0])"
      } elseif { [clock_domain [[lindex $latches 0] findITerm GATE_N]] != $domain($launch) } {
        lappend chain_faults "lock-up latch [[lindex $latches 0] getName] is not clocked by its launching flop's clock"
      } else {
        incr lockups
      }
    } elseif { [llength $latches] > 0 } {
      lappend chain_faults "latch [[lindex $latches 0] getName] in the chain where the clock does not change"
    }
    if { [info exists next_stage($flop)] } {
      if { ![info exists successor($flop)] } {
        lappend chain_faults "chain from $port ends on synchronizer stage [$flop getName]"
      } elseif { $successor($flop) != $next_stage($flop) } {
        lappend chain_faults "synchronizer stage [$flop getName] feeds [$successor($flop) getName], not its next stage"
      }
    }
    if { ![info exists successor($flop)] || [info exists on_chain($successor($flop))] } {
      break
    }
    set launch $flop
    set flop $successor($flop)
  }
  incr chained $length
  lappend lengths $length
  set output [scan_output $flop]
  puts "      chain $port to $output: $length flops"
  if { ![regexp {^fsync\[([0-3])\]$} $port -> index] || $output != "out_data\[$index\]" } {
    lappend chain_faults "a chain runs from $port to $output, not from fsync\[i\] to out_data\[i\]"
  }
}
if { [llength $heads] != 4 } {
  lappend chain_faults "[llength $heads] chains, not 4"
}
if { $chained != [llength $scan_flops] && $metal_mode } {
  lappend chain_faults "$chained of [llength $scan_flops] logic scan flops and used spare flops on a chain"
} elseif { $chained != [llength $scan_flops] } {
  lappend chain_faults "$chained of [llength $scan_flops] logic scan flops on a chain"
}
foreach flop $used_flops {
  if { ![info exists on_chain($flop)] } {
    lappend chain_faults "used spare flop [$flop getName] is on no chain"
  }
}
if { $metal_mode } {
  puts "      $chained chain flops, among them the used spare flops: $used_flop_names"
}
if { [llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2 } {
  lappend chain_faults "chain lengths $lengths differ by more than 2 flops"
}
if { [llength $chain_faults] == 0 && $metal_mode } {
  pass "four chains from fsync\[i\] to out_data\[i\] of $lengths flops hold every logic scan flop and used spare flop once and no unused spare flop, $lockups lock-up latches where the clock changes"
} elseif { [llength $chain_faults] == 0 } {
  pass "four chains from fsync\[i\] to out_data\[i\] of $lengths flops hold every logic scan flop once and no spare flop, $lockups lock-up latches where the clock changes"
} else {
  foreach fault [lrange $chain_faults 0 19] {
    fail $fault
  }
  if { [llength $chain_faults] > 20 } {
    fail "[expr { [llength $chain_faults] - 20 }] more scan chain faults"
  }
}

finish
