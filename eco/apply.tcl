# usage: ECO_DB=5_route.odb ECO_CONES=cones.tcl ECO_PREFIX=name ECO_OUTPUT=edit.odb
#        openroad -no_init -threads N -exit eco/apply.tcl
# Copies the cones that eco/cones.tcl wrote into the routed database: the
# changed registers' old cones are cut off and swept, the new logic cells and
# registers are placed beside what they connect to with every other cell
# held, and the changed nets are routed again.
set root [file dirname [file dirname [file normalize [info script]]]]
set output_db [file normalize $::env(ECO_OUTPUT)]
set output_dir [file dirname $output_db]
set prefix $::env(ECO_PREFIX)
set start [clock seconds]
set max_fanout 8

read_db $::env(ECO_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(ECO_CONES)
source $root/flow/eco_route.tcl
set placed [eco_open]
set log [open $output_dir/edit.txt w]

proc note { text } {
  puts $::log $text
  flush $::log
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1110 "eco: $name is not in the database"
  }
  return $inst
}

# the nets that carry the same signal as net: it and those behind its buffers
proc buffer_tree { net } {
  set nets [list $net]
  set seen [dict create $net 1]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]] } {
        set next [[$inst findITerm X] getNet]
        if { $next != "NULL" && ![dict exists $seen $next] } {
          lappend nets $next
          dict set seen $next 1
        }
      }
    }
  }
  return $nets
}

# the net at the head of the buffers that lead to net
proc tree_root { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# a net of the tree with room for one more load, nearest to point by its
# driver or loads; a net that a logic cell drives (a reset's gate, say) comes
# last, because a long wire there slows every load. Where every net is full,
# one load of the nearest net moves behind a new buffer, whose output then
# takes the new load.
set ::fanout_buffers 0
proc net_gap { net point } {
  set gap ""
  foreach iterm [$net getITerms] {
    set d [distance [center [$iterm getInst]] $point]
    if { $gap eq "" || $d < $gap } {
      set gap $d
    }
  }
  set driver [driver_of $net]
  if { $driver ne "" && ![regexp {^sg13g2_(buf_|s?df)} [[[$driver getInst] getMaster] getName]] } {
    set gap [expr { $gap + 1000 * $::units }]
  }
  return $gap
}

proc net_with_room { nets point } {
  set best ""
  set nearest ""
  foreach net $nets {
    set gap [net_gap $net $point]
    if { [load_count $net] < $::max_fanout && ($best eq "" || $gap < $best_gap) } {
      set best $net
      set best_gap $gap
    }
    if { $nearest eq "" || $gap < $nearest_gap } {
      set nearest $net
      set nearest_gap $gap
    }
  }
  if { $best ne "" } {
    return $best
  }
  set moved ""
  foreach iterm [$nearest getITerms] {
    if { [$iterm isInputSignal] } {
      set moved $iterm
    }
  }
  incr ::fanout_buffers
  set name ${::prefix}_fanout_$::fanout_buffers
  set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $moved disconnect
  $moved connect $net
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm X] connect $net
  lassign $point x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::rerouted [$nearest getName] $nearest
  note "fanout buffer $name on [$nearest getName], taking [[$moved getInst] getName]/[[$moved getMTerm] getName]"
  return $net
}

# registers
set new_registers {}
set changed_registers {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name master
  if { [$block findInst $name] == "NULL" } {
    lappend new_registers $name
  } else {
    lappend changed_registers $name
  }
}
foreach name $eco_registers {
  if { [$block findInst $name] == "NULL" && [lsearch -exact -index 0 $eco_endpoints $name] < 0 } {
    note "register $name of the new netlist is not in the database and not changed (merged with an equal register)"
  }
}
foreach source [dict values $eco_cells] {
  foreach {pin from} [lindex $source 2] {
    if { [lindex $from 0] eq "pin" && [lindex $from 1] ni $new_registers } {
      find_inst [lindex $from 1]
    }
  }
}

# the old cones: each changed register's data input is cut, and the cells and
# nets that then drive nothing are swept
set ::swept {}
set ::rerouted {}
proc sweep { nets } {
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { [llength [$net getBTerms]] } {
      continue
    }
    set diodes {}
    set live 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]] } {
        lappend diodes [$iterm getInst]
      } else {
        set live 1
      }
    }
    if { $live } {
      dict set ::rerouted [$net getName] $net
      continue
    }
    set driver [driver_of $net]
    if { $driver ne "" } {
      set inst [$driver getInst]
      if { ![string match "sg13g2_*" [[$inst getMaster] getName]] ||
           [regexp {^sg13g2_(s?df|dl[lh]|IOPad|slgcp|lgcp)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if { [$iterm isInputSignal] && $input != "NULL" && ![$input isSpecial] } {
          lappend nets $input
        }
      }
      lappend ::swept [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
    foreach diode $diodes {
      lappend ::swept [list [$diode getName] [[$diode getMaster] getName]]
      odb::dbInst_destroy $diode
    }
    dict unset ::rerouted [$net getName]
    odb::dbNet_destroy $net
  }
}
set cut {}
foreach name $changed_registers {
  set data [[find_inst $name] findITerm D]
  lappend cut [$data getNet]
  $data disconnect
}
sweep $cut
note "swept [llength $::swept] cells of the old cones"

# new registers: scan flops, as the flow's scan replacement gives
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set added {}
foreach name $new_registers {
  set master [dict get $scan_masters [lindex [lsearch -exact -index 0 -inline $eco_endpoints $name] 1]]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  regsub {\$.*$} $name "" net_name
  [$inst findITerm Q] connect [odb::dbNet_create $block $net_name]
  lappend added $inst
}

# new logic cells and their output nets
set count 0
dict for {name cell} $eco_cells {
  incr count
  lassign $cell master output
  set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$count]
  [$inst findITerm $output] connect [odb::dbNet_create $block ${prefix}_net_$count]
  set new_cell($name) $inst
  lappend added $inst
}

# a source of the new netlist in the database: a new cell's output net or the
# net on a pin of a kept or new register, pad or macro
proc source_net { source } {
  switch [lindex $source 0] {
    cell {
      set inst $::new_cell([lindex $source 1])
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          return [$iterm getNet]
        }
      }
    }
    pin {
      set net [[find_inst [lindex $source 1]] findITerm [lindex $source 2]]
      return [$net getNet]
    }
    port {
      return [[$::block findBTerm [lindex $source 1]] getNet]
    }
  }
}

# sinks of each new cell and register, with the source they take
set sinks {}
dict for {name cell} $eco_cells {
  foreach {pin source} [lindex $cell 2] {
    lappend sinks [list $new_cell($name) $pin $source]
  }
}
foreach connection $eco_connections {
  lassign $connection name pin source
  lappend sinks [list [find_inst $name] $pin $source]
}

# first places: new cells at the mean of what they connect to, found again
# twenty times for the cells that feed one another
foreach inst $added {
  set neighbours([$inst getName]) {}
}
foreach sink $sinks {
  lassign $sink inst pin source
  set from [lindex $source 0] 
  if { $from eq "cell" } {
    set other $new_cell([lindex $source 1])
  } elseif { $from eq "pin" } {
    set other [find_inst [lindex $source 1]]
  } else {
    continue
  }
  if { [info exists neighbours([$inst getName])] } {
    lappend neighbours([$inst getName]) $other
  }
  if { [info exists neighbours([$other getName])] } {
    lappend neighbours([$other getName]) $inst
  }
}
set anchor {0 0}
set anchors 0
foreach name $changed_registers {
  lassign [center [find_inst $name]] x y
  set anchor [list [expr { [lindex $anchor 0] + $x }] [expr { [lindex $anchor 1] + $y }]]
  incr anchors
}
set anchor [list [expr { [lindex $anchor 0] / $anchors }] [expr { [lindex $anchor 1] / $anchors }]]
foreach inst $added {
  set point([$inst getName]) $anchor
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set others $neighbours([$inst getName])
    if { ![llength $others] } {
      continue
    }
    foreach other $others {
      if { [info exists point([$other getName])] } {
        lassign $point([$other getName]) x y
      } else {
        lassign [center $other] x y
      }
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set point([$inst getName]) [list [expr { $sum_x / [llength $others] }] [expr { $sum_y / [llength $others] }]]
  }
}
foreach inst $added {
  lassign $point([$inst getName]) x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# the data connections, each kept net's load on a net of its buffer tree
# with room under the fanout limit
set reconnected 0
foreach sink $sinks {
  lassign $sink inst pin source
  set net [source_net $source]
  if { $net == "NULL" || $net eq "" } {
    utl::error FLW 1111 "eco: source $source of [$inst getName]/$pin has no net"
  }
  if { [lindex $source 0] ne "cell" && [lindex $source 1] ni $new_registers } {
    set net [net_with_room [buffer_tree $net] [center $inst]]
    dict set ::rerouted [$net getName] $net
    incr reconnected
  }
  [$inst findITerm $pin] connect $net
}
note "connected [llength $sinks] inputs of new cells and changed registers, $reconnected of them to kept nets"

# clock: each new register joins the nearest leaf of its peers' clock with
# room under the fanout limit, or a new leaf on a parent with room
proc clock_root { net } {
  set inverted 0
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        set inverted [expr { !$inverted }]
      }
      default {
        return [list [$inst getName] $inverted]
      }
    }
  }
}
set leaf_buffers 0
foreach entry $eco_register_pins {
  lassign $entry name pin peers
  set inst [$block findInst $name]
  if { $name ni $new_registers } {
    continue
  }
  set peer_nets {}
  foreach peer $peers {
    set peer_inst [$block findInst $peer]
    if { $peer_inst != "NULL" && $peer ni $new_registers && [[$peer_inst findITerm $pin] getNet] != "NULL" } {
      lappend peer_nets [[$peer_inst findITerm $pin] getNet]
    }
  }
  if { ![llength $peer_nets] } {
    utl::error FLW 1112 "eco: no register in the database shares $pin with $name"
  }
  if { $pin eq "RESET_B" } {
    set roots {}
    foreach net $peer_nets {
      dict set roots [tree_root $net] 1
    }
    set candidates {}
    foreach root [dict keys $roots] {
      lappend candidates {*}[buffer_tree $root]
    }
    set net [net_with_room $candidates [center $inst]]
    [$inst findITerm RESET_B] connect $net
    dict set ::rerouted [$net getName] $net
    continue
  }
  set root [clock_root [lindex $peer_nets 0]]
  if { ![info exists leaves($root)] } {
    set leaves($root) {}
    foreach register [$block getInsts] {
      if { ![string match "sg13g2_sdf*" [[$register getMaster] getName]] } {
        continue
      }
      set net [[$register findITerm CLK] getNet]
      if { $net != "NULL" && $net ni $leaves($root) && [clock_root $net] eq $root } {
        lappend leaves($root) $net
      }
    }
  }
  set best ""
  foreach net $leaves($root) {
    set gap [distance [center [[driver_of $net] getInst]] [center $inst]]
    if { [load_count $net] < $max_fanout && ($best eq "" || $gap < $best_gap) } {
      set best $net
      set best_gap $gap
    }
  }
  if { $best eq "" || $best_gap > 100 * $units } {
    set parent ""
    foreach net $leaves($root) {
      set leaf_buffer [[driver_of $net] getInst]
      set upper [[$leaf_buffer findITerm A] getNet]
      set gap [distance [center $leaf_buffer] [center $inst]]
      if { [load_count $upper] < $max_fanout && ($parent eq "" || $gap < $parent_gap) } {
        set parent $upper
        set parent_gap $gap
        set parent_master [$leaf_buffer getMaster]
      }
    }
    if { $parent eq "" } {
      utl::error FLW 1113 "eco: no parent of $root's leaves has room for a new leaf"
    }
    incr leaf_buffers
    set leaf_name ${prefix}_clock_leaf_$leaf_buffers
    set leaf_buffer [odb::dbInst_create $block $parent_master $leaf_name]
    set best [odb::dbNet_create $block ${leaf_name}_net]
    $best setSigType CLOCK
    [$leaf_buffer findITerm A] connect $parent
    [$leaf_buffer findITerm X] connect $best
    lassign [center $inst] x y
    $leaf_buffer setLocation $x $y
    $leaf_buffer setPlacementStatus PLACED
    lappend added $leaf_buffer
    lappend leaves($root) $best
    dict set ::rerouted [$parent getName] $parent
    note "new clock leaf $leaf_name on [$parent getName]"
  }
  [$inst findITerm CLK] connect $best
  dict set ::rerouted [$best getName] $best
  note "$name clocked from [$best getName] ([load_count $best] loads)"
}

# scan: the chains traced from their tails at the bus pads; each new register
# goes into the shortest chain, after the nearest register of its clock that
# is neither a synchronizer stage nor followed by one
proc scan_source { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match "sg13g2_sdf*" $master] } {
      return $inst
    }
    if { [string match "sg13g2_dllrq*" $master] } {
      set net [[$inst findITerm D] getNet]
    } elseif { [string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      note "scan path ends at [$inst getName] ($master)"
      return ""
    }
  }
  return ""
}
set scan_enable ""
for { set chain 0 } { $chain < 4 } { incr chain } {
  set pad [find_inst "u_pad_out_data_$chain"]
  set register [scan_source [$pad findITerm c2p]]
  set chains($chain) {}
  while { $register ne "" } {
    set chains($chain) [linsert $chains($chain) 0 $register]
    set chain_of($register) $chain
    set sce [[$register findITerm SCE] getNet]
    if { $scan_enable eq "" && $sce != "NULL" } {
      set scan_enable $sce
    }
    set register [scan_source [$register findITerm SCD]]
  }
  note "scan chain $chain: [llength $chains($chain)] registers before the edit"
}
set scan_enable_tree [buffer_tree [tree_root $scan_enable]]
foreach name $new_registers {
  set inst [$block findInst $name]
  set clock [[$inst findITerm CLK] getNet]
  set root [clock_root $clock]
  set shortest 0
  for { set chain 1 } { $chain < 4 } { incr chain } {
    if { [llength $chains($chain)] < [llength $chains($shortest)] } {
      set shortest $chain
    }
  }
  set best ""
  set registers $chains($shortest)
  for { set i 0 } { $i < [llength $registers] - 2 } { incr i } {
    set launch [lindex $registers $i]
    set capture [lindex $registers [expr { $i + 1 }]]
    if { [string match "*.stages*" [$launch getName]] || [string match "*.stages*" [$capture getName]] } {
      continue
    }
    if { [clock_root [[$launch findITerm CLK] getNet]] ne $root || [clock_root [[$capture findITerm CLK] getNet]] ne $root } {
      continue
    }
    set gap [distance [center $launch] [center $inst]]
    if { $best eq "" || $gap < $best_gap } {
      set best $i
      set best_gap $gap
    }
  }
  if { $best eq "" } {
    utl::error FLW 1114 "eco: chain $shortest has no place for $name"
  }
  set capture [lindex $registers [expr { $best + 1 }]]
  set scan_data [$capture findITerm SCD]
  set shifted [$scan_data getNet]
  $scan_data disconnect
  [$inst findITerm SCD] connect $shifted
  $scan_data connect [[$inst findITerm Q] getNet]
  set chains($shortest) [linsert $registers [expr { $best + 1 }] $inst]
  set enable [net_with_room $scan_enable_tree [center $inst]]
  [$inst findITerm SCE] connect $enable
  dict set ::rerouted [$shifted getName] $shifted
  dict set ::rerouted [$enable getName] $enable
  note "$name in scan chain $shortest between [[lindex $registers $best] getName] and [$capture getName]"
}
for { set chain 0 } { $chain < 4 } { incr chain } {
  note "scan chain $chain: [llength $chains($chain)] registers after the edit"
}

# new nets over the fanout limit get a tree of sg13g2_buf_4, each buffer at
# the centre of up to seven loads that lie together
set tree_buffers 0
proc load_point { iterm } {
  return [center [$iterm getInst]]
}
proc fanout_tree { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= $::max_fanout } {
    return
  }
  set groups [list $loads]
  set done {}
  while { [llength $groups] } {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if { [llength $group] <= 7 } {
      lappend done $group
      continue
    }
    set xs [lmap iterm $group { lindex [load_point $iterm] 0 }]
    set ys [lmap iterm $group { lindex [load_point $iterm] 1 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
    set keyed [lsort -integer -index 0 [lmap iterm $group { list [lindex [load_point $iterm] $axis] $iterm }]]
    set half [expr { [llength $keyed] / 2 }]
    lappend groups [lmap entry [lrange $keyed 0 [expr { $half - 1 }]] { lindex $entry 1 }]
    lappend groups [lmap entry [lrange $keyed $half end] { lindex $entry 1 }]
  }
  foreach group $done {
    incr ::tree_buffers
    set name ${::prefix}_tree_$::tree_buffers
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_4] $name]
    set branch [odb::dbNet_create $::block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [load_point $iterm] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    lappend ::added $buffer
  }
  fanout_tree $net
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      fanout_tree [$iterm getNet]
    }
  }
}
note "fanout trees: $tree_buffers sg13g2_buf_4 on the new nets"

# unconnected inputs would leave the edit half done
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] == "NULL" } {
      utl::error FLW 1115 "eco: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# legal places, every start cell held
eco_legalize $placed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [lrange [dict get $placed $name] 1 2] ne [$inst getLocation] } {
    incr moved
  }
}
if { $moved } {
  utl::error FLW 1116 "eco: legalization moved $moved start cells"
}

# route the nets of the new cells and the nets that lost or gained a load
set kept {}
dict for {name net} $::rerouted {
  if { [$block findNet $name] != "NULL" && ![$net isSpecial] } {
    dict set kept $name $net
  }
}
eco_route $placed $kept $output_dir edit
write_db $output_db

foreach entry $::swept {
  note "removed [join $entry]"
}
foreach inst [$block getInsts] {
  if { ![dict exists $placed [$inst getName]] && ![string match "sg13g2_fill*" [[$inst getMaster] getName]] } {
    note "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
close $log
set file [open $output_dir/added.txt w]
foreach inst [$block getInsts] {
  if { ![dict exists $placed [$inst getName]] && ![string match "sg13g2_fill*" [[$inst getMaster] getName]] } {
    puts $file [$inst getName]
  }
}
close $file
puts [format "eco edit: %d registers changed, %d new registers, %d logic cells added, %d clock leaves, %d fanout buffers, %d tree buffers, %d cells swept, %d kept nets reconnected" \
  [llength $changed_registers] [llength $new_registers] [dict size $eco_cells] $leaf_buffers $::fanout_buffers $tree_buffers [llength $::swept] [dict size $kept]]
puts "eco edit: wrote $output_db after [expr { [clock seconds] - $start }] s"
