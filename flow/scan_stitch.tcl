set block [ord::get_db_block]
set db [ord::get_db]

# netlist walking
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc source_through_buffers { net } {
  while { 1 } {
    set source [driver_of $net]
    if { $source == "" || ![is_buffer [$source getInst]] } {
      return $source
    }
    set net [[input_of [$source getInst]] getNet]
  }
}

proc loads_through_buffers { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [is_buffer [$iterm getInst]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# clock root behind buffers, inverters and clock gates, with its polarity
proc clock_domain { flop } {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] $inverted"
    }
    set source [driver_of $net]
    if { $source == "" } {
      utl::error FLW 981 "clock of [$flop getName] is undriven"
    }
    set inst [$source getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        set inverted [expr { !$inverted }]
      }
      sg13g2_slgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return "[$inst getName] $inverted"
      }
    }
  }
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc pad_of_port { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 982 "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 983 "port $port reaches no pad cell"
}

# locations
# the flow skips placement without pads once the pad ring stands, so the
# core cells get a rough placement here to order the chains by
set flops {}
foreach inst [$block getInsts] {
  if { [string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 984 "no scan flops to stitch"
}
if { ![[lindex $flops 0] isPlaced] } {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# domains and synchronizer stages
foreach flop $flops {
  set domain($flop) [clock_domain $flop]
  lassign [$flop getLocation] x y
  set ::location($flop) [list $x $y]
}
foreach flop $flops {
  if { ![regexp {^(.*)\.stages(\\)?\[} [$flop getName] -> prefix] } {
    continue
  }
  set source [source_through_buffers [[$flop findITerm D] getNet]]
  if { $source == "" } {
    continue
  }
  set earlier [$source getInst]
  if { [info exists domain($earlier)] && [regexp {^(.*)\.stages(\\)?\[} [$earlier getName] -> earlier_prefix]
       && $earlier_prefix == $prefix } {
    set next($earlier) $flop
    set previous($flop) $earlier
  }
}

# units: a synchronizer's stages stay together and in order, so that no
# stage but the last feeds anything other than the next stage
set units {}
foreach flop $flops {
  if { [info exists previous($flop)] } {
    continue
  }
  set unit [list $flop]
  while { [info exists next([lindex $unit end])] } {
    lappend unit $next([lindex $unit end])
  }
  foreach member $unit {
    if { $domain($member) != $domain($flop) } {
      utl::error FLW 985 "synchronizer stages [$flop getName] and [$member getName] are on different clocks"
    }
    set unit_of($member) $unit
  }
  lappend units $unit
}

# chain ends: the fsync synchronizer at the head, the bus register at the tail
# each chain ends on the out_data register that drives its pad, so shift mode
# needs no output mux, which would delay four bus bits against out_fwd_clk
set scan_enable [[[pad_of_port $block scan_en] findITerm p2c] getNet]
for { set chain 0 } { $chain < 4 } { incr chain } {
  set scan_in($chain) [[[pad_of_port $block "fsync\[$chain\]"] findITerm p2c] getNet]
  set head ""
  foreach load [loads_through_buffers $scan_in($chain)] {
    if { [[$load getMTerm] getName] == "D" && [info exists domain([$load getInst])] } {
      set head [$load getInst]
    }
  }
  if { $head == "" || [info exists previous($head)] } {
    utl::error FLW 986 "fsync\[$chain\] reaches no synchronizer's first stage"
  }
  set head_unit($chain) $unit_of($head)

  set output_net [[[pad_of_port $block "out_data\[$chain\]"] findITerm c2p] getNet]
  set source [source_through_buffers $output_net]
  if { $source == "" || ![info exists domain([$source getInst])] || [[$source getMTerm] getName] != "Q" } {
    utl::error FLW 987 "out_data\[$chain\] is not driven by a scan flop"
  }
  set tail($chain) [$source getInst]
  set tail_unit($chain) $unit_of($tail($chain))
  if { [llength $tail_unit($chain)] != 1 } {
    utl::error FLW 988 "out_data\[$chain\] is driven by a synchronizer"
  }
  set reserved($head_unit($chain)) 1
  set reserved($tail_unit($chain)) 1
}
set head_domain $domain([lindex $head_unit(0) 0])
set tail_domain $domain($tail(0))
for { set chain 1 } { $chain < 4 } { incr chain } {
  if { $domain([lindex $head_unit($chain) 0]) != $head_domain || $domain($tail($chain)) != $tail_domain } {
    utl::error FLW 989 "chain heads or tails lie on different clocks"
  }
}
if { $head_domain == $tail_domain } {
  utl::error FLW 990 "the fsync synchronizers and the bus registers share a clock"
}

# bus registers, in their pads' order counter-clockwise round the ring
# a chain visits them from pad to pad, so that the scan wiring does not pull
# them away from their pads; the run ends on the chain tail beside its end
set die [$block getDieArea]
proc ring_position { die inst } {
  lassign [$inst getLocation] x y
  set width [$die dx]
  set height [$die dy]
  set x [expr { $x - [$die xMin] }]
  set y [expr { $y - [$die yMin] }]
  set distances [list $y [expr { $width - $x }] [expr { $height - $y }] $x]
  switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
    0 { return $x }
    1 { return [expr { $width + $y }] }
    2 { return [expr { 2 * $width + $height - $x }] }
    default { return [expr { 2 * ($width + $height) - $y }] }
  }
}
set keyed {}
foreach bterm [$block getBTerms] {
  if { ![string match "out_data*" [$bterm getName]] && [$bterm getName] != "out_valid" } {
    continue
  }
  set pad [pad_of_port $block [$bterm getName]]
  set source [source_through_buffers [[$pad findITerm c2p] getNet]]
  if { $source == "" || ![info exists domain([$source getInst])] } {
    continue
  }
  set flop [$source getInst]
  if { $domain($flop) == $tail_domain && ![info exists reserved($unit_of($flop))] && [llength $unit_of($flop)] == 1 } {
    lappend keyed [list [ring_position $die $pad] $flop]
    set reserved($unit_of($flop)) 1
  }
}
set bus_run {}
foreach entry [lsort -integer -index 0 $keyed] {
  lappend bus_run [lindex $entry 1]
}
set run_chain ""
if { [llength $bus_run] > 0 } {
  set best ""
  for { set chain 0 } { $chain < 4 } { incr chain } {
    foreach end {0 end} {
      set gap [distance $::location([lindex $bus_run $end]) $::location($tail($chain))]
      if { $best == "" || $gap < $best } {
        set best $gap
        set run_chain $chain
        set run_end $end
      }
    }
  }
  if { $run_end == 0 } {
    set bus_run [lreverse $bus_run]
  }
}

# unit pools by domain
foreach unit $units {
  if { ![info exists reserved($unit)] } {
    lappend pool($domain([lindex $unit 0])) $unit
  }
}
if { ![info exists pool($tail_domain)] } {
  set pool($tail_domain) {}
}

# serpentine over 40 um strips, west to east and back
set ::strip_height [expr { 40 * [$block getDbUnitsPerMicron] }]
proc serpentine_key { point } {
  lassign $point x y
  set strip [expr { $y / $::strip_height }]
  return [list $strip [expr { $strip % 2 ? -$x : $x }]]
}

proc serpentine { units } {
  set keyed {}
  foreach unit $units {
    lappend keyed [list {*}[serpentine_key $::location([lindex $unit 0])] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# pieces end where the running count first reaches the running target, so
# that a two-stage synchronizer never shifts the later pieces
proc cut { units sizes } {
  set pieces {}
  set piece {}
  set count 0
  set target [lindex $sizes 0]
  set index 0
  foreach unit $units {
    if { $index < [llength $sizes] - 1 && $count >= $target } {
      lappend pieces $piece
      set piece {}
      incr index
      incr target [lindex $sizes $index]
    }
    lappend piece $unit
    incr count [llength $unit]
  }
  lappend pieces $piece
  return $pieces
}

proc flop_count { units } {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

# a piece that follows a lock-up latch must not start with a synchronizer
proc lead_with_single { piece } {
  for { set i 0 } { $i < [llength $piece] } { incr i } {
    if { [llength [lindex $piece $i]] == 1 } {
      set single [lindex $piece $i]
      return [list $single {*}[lreplace $piece $i $i]]
    }
  }
  return $piece
}

# chains sorted along the serpentine by an anchor point each
proc chains_along { anchors } {
  set keyed {}
  foreach {chain point} $anchors {
    lappend keyed [list {*}[serpentine_key $point] $chain]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# tail domain: four pieces, each run toward its bus register or bus run
set tail_total [expr { [flop_count $pool($tail_domain)] + [llength $bus_run] + 4 }]
set anchors {}
for { set chain 0 } { $chain < 4 } { incr chain } {
  set goal($chain) $::location($tail($chain))
  if { $chain == $run_chain } {
    set goal($chain) $::location([lindex $bus_run 0])
  }
  lappend anchors $chain $goal($chain)
}
set tail_order [chains_along $anchors]
set sizes {}
foreach chain $tail_order {
  set size [expr { $tail_total / 4 - 1 }]
  if { $chain == $run_chain } {
    set size [expr { max(0, $size - [llength $bus_run]) }]
  }
  lappend sizes $size
}
set pieces [cut [serpentine $pool($tail_domain)] $sizes]
foreach chain $tail_order piece $pieces {
  if { [llength $piece] > 0 && [distance $::location([lindex $piece 0 0]) $goal($chain)]
       < [distance $::location([lindex $piece end end]) $goal($chain)] } {
    set piece [lreverse $piece]
  }
  set tail_piece($chain) [lead_with_single $piece]
  if { $chain == $run_chain } {
    foreach flop $bus_run {
      lappend tail_piece($chain) [list $flop]
    }
  }
}

# other domains: each whole on the chain that is shortest so far
for { set chain 0 } { $chain < 4 } { incr chain } {
  set middle($chain) {}
  set length($chain) [expr { [flop_count $tail_piece($chain)] + 1 + [llength $head_unit($chain)] }]
}
set others {}
foreach name [array names pool] {
  if { $name ni [list $head_domain $tail_domain] } {
    lappend others [list [flop_count $pool($name)] $name]
  }
}
foreach entry [lsort -integer -decreasing -index 0 $others] {
  set name [lindex $entry 1]
  set shortest 0
  for { set chain 1 } { $chain < 4 } { incr chain } {
    if { $length($chain) < $length($shortest) } {
      set shortest $chain
    }
  }
  lappend middle($shortest) [lead_with_single [serpentine $pool($name)]]
  incr length($shortest) [flop_count $pool($name)]
}

# head domain: pieces sized to balance the chains, each run away from its
# fsync synchronizer
set total [llength $flops]
set anchors {}
for { set chain 0 } { $chain < 4 } { incr chain } {
  lappend anchors $chain $::location([lindex $head_unit($chain) end])
}
set head_order [chains_along $anchors]
set sizes {}
foreach chain $head_order {
  set target [expr { $total / 4 + ($chain < $total % 4 ? 1 : 0) }]
  lappend sizes [expr { $target - $length($chain) }]
}
set pieces [cut [serpentine $pool($head_domain)] $sizes]
foreach chain $head_order piece $pieces {
  set start $::location([lindex $head_unit($chain) end])
  if { [llength $piece] > 0 && [distance $::location([lindex $piece end 0]) $start]
       < [distance $::location([lindex $piece 0 0]) $start] } {
    set piece [lreverse $piece]
  }
  set head_piece($chain) $piece
}

# stitch: SCD from the previous flop, through a lock-up latch wherever the
# clock root changes; the latch opens while the launching clock is low
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set head_delay_master [$db findMaster $::env(SCAN_HEAD_DELAY_CELL)]
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set stitched 0
for { set chain 0 } { $chain < 4 } { incr chain } {
  set order [list {*}$head_unit($chain) {*}[join $head_piece($chain)]]
  foreach group $middle($chain) {
    lappend order {*}[join $group]
  }
  lappend order {*}[join $tail_piece($chain)] $tail($chain)

  set signal $scan_in($chain)
  set launch ""
  set lockups 0
  set wire 0
  foreach flop $order {
    if { $launch != "" && $domain($launch) != $domain($flop) } {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset_n]
      set latched [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $signal
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      lassign $::location($launch) x y
      foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      puts $report "chain $chain lock-up $name: [lindex $domain($launch) 0] to [lindex $domain($flop) 0], after [$launch getName]"
      set signal $latched
      incr lockups
    }
    foreach pin {SCD SCE} {
      set iterm [$flop findITerm $pin]
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
    }
    if { $launch == "" } {
      # the tester drives fsync with no hold time against scan_clk, and shift
      # mode times the head register's D and SCD alike, so a delay line
      # between the pad and both inputs keeps shift-mode hold at the fast
      # corner behind the clock's insertion; in func it only delays an
      # asynchronous input inside its one-period bound
      lassign $::location($flop) x y
      set cells {}
      for { set stage 0 } { $stage < $::env(SCAN_HEAD_DELAY_CELLS) } { incr stage } {
        set name "scan_head_delay_${chain}_$stage"
        set cell [odb::dbInst_create $block $head_delay_master $name]
        set delayed [odb::dbNet_create $block ${name}_z]
        [input_of $cell] connect $signal
        [$cell findITerm X] connect $delayed
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend cells $cell
        set signal $delayed
      }
      set data [$flop findITerm D]
      $data disconnect
      $data connect $signal
      puts $report "chain $chain head: $::env(SCAN_HEAD_DELAY_CELLS) $::env(SCAN_HEAD_DELAY_CELL) between fsync\[$chain\] and [$flop getName]"
    }
    [$flop findITerm SCD] connect $signal
    [$flop findITerm SCE] connect $scan_enable
    if { $launch != "" } {
      incr wire [distance $::location($launch) $::location($flop)]
    }
    set signal [[$flop findITerm Q] getNet]
    if { $signal == "NULL" } {
      utl::error FLW 991 "[$flop getName] has no output net"
    }
    set launch $flop
  }
  if { $chain == $run_chain } {
    puts $report "chain $chain bus run: [llength $bus_run] bus registers from [[lindex $bus_run 0] getName] to [[lindex $bus_run end] getName]"
  }
  incr stitched [llength $order]
  set wire_mm [format %.1f [expr { double($wire) / [$block getDbUnitsPerMicron] / 1000 }]]
  puts $report "chain $chain: fsync\[$chain\] to out_data\[$chain\], [llength $order] flops, $lockups lock-up latches, $wire_mm mm between flops"
  utl::info FLW 992 "scan chain $chain: [llength $order] flops, $lockups lock-up latches, $wire_mm mm between flops"
}
close $report

# the delay lines are buffers to the placer's remove_buffers, so they are kept
# once their supplies are joined
global_connect
foreach inst [$block getInsts] {
  if { [string match scan_head_delay_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
if { $stitched != [llength $flops] } {
  utl::error FLW 993 "$stitched of [llength $flops] scan flops stitched"
}
