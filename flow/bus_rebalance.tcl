# the bus registers' taps are balanced again on the global route's
# parasitics, since the placement estimate that the tree step balances on
# left them 0.214 ns apart after routing (R10) against the 0.15 ns allowed
source [file join [file dirname [info script]] clock_pads.tcl]
set block [ord::get_db_block]

proc tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
    } elseif { [[$inst getMaster] isSequential] } {
      lappend sinks [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

# fine pad cells straight ahead of the tap, newest first
proc unpad_tap { tap input count } {
  set pin [sta::sta_to_db_pin [get_pins $input]]
  for { set removed 0 } { $removed < $count } { incr removed } {
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match ${tap}_pad_* [$driver getName]]
         || [[$driver getMaster] getName] != $::env(TAP_PAD_BUFFER) } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $pin connect $upstream
  }
  return $removed
}

# pad cells are numbered on from the tree step's
set ::clock_pad_count 0
foreach inst [$block getInsts] {
  if { [regexp {_pad_([0-9]+)$} [$inst getName] -> number] } {
    set ::clock_pad_count [expr { max($::clock_pad_count, $number) }]
  }
}

set bus_taps {}
foreach inst [$block getInsts] {
  if { [regexp {^out_clk_tap_bus_[a-z]+(_[0-9]+)?$} [$inst getName]] } {
    set sinks [tree_sinks [[$inst findITerm X] getNet]]
    dict set bus_taps [$inst getName] [list [$inst getName]/A $sinks]
  }
}
set count 0
dict for {tap entry} $bus_taps {
  incr count [llength [lindex $entry 1]]
}
if { $count != 33 } {
  utl::error FLW 964 "$count bus registers found behind the bus taps, not 33"
}

clock_spread out_clk $bus_taps "bus taps on the global route"
foreach pass {1 2} {
  set means {}
  dict for {tap entry} $bus_taps {
    dict set means $tap [mean [tap_arrivals [lindex $entry 1]]]
  }
  set target [mean [dict values $means]]
  global_route -start_incremental
  dict for {tap entry} $bus_taps {
    set steps [expr { int(round(($target - [dict get $means $tap]) / $::env(TAP_PAD_DELAY))) }]
    if { $steps > 0 } {
      pad_tap $tap [lindex $entry 0] $::env(TAP_PAD_BUFFER) $steps
    } elseif { $steps < 0 } {
      set steps [expr { -[unpad_tap $tap [lindex $entry 0] [expr { -$steps }]] }]
    }
    if { $steps != 0 } {
      utl::info FLW 965 [format "%s: %+.3f ns from the mean, %+d %s" $tap \
        [expr { [dict get $means $tap] - $target }] $steps $::env(TAP_PAD_BUFFER)]
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
clock_spread out_clk $bus_taps "bus taps rebalanced"
