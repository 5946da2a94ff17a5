# taps padded to the latest tap's mean sink arrival at the slow corner, with
# delay cells for the bulk and buffers for the rest

source [file join [file dirname [info script]] clock_pads.tcl]
source [file join [file dirname [info script]] clock_estimate.tcl]

# one coarse pass, then fine passes, all against the first measurement's
# latest tap, so that an overshoot never raises the target
proc balance_taps { clock taps { floor 0.0 } { statistic mean } } {
  clock_spread $clock $taps "before balancing"
  set target $floor
  dict for {tap entry} $taps {
    set target [expr { max($target, [$statistic [tap_arrivals [lindex $entry 1]]]) }]
  }
  foreach pass {coarse fine fine} {
    set deficits {}
    dict for {tap entry} $taps {
      dict set deficits $tap [expr { $target - [$statistic [tap_arrivals [lindex $entry 1]]] }]
    }
    dict for {tap entry} $taps {
      lassign $entry input pins
      set deficit [dict get $deficits $tap]
      set coarse 0
      if { $pass == "coarse" } {
        set coarse [expr { max(0, int($deficit / $::env(TAP_PAD_COARSE_DELAY))) }]
        pad_tap $tap $input $::env(TAP_PAD_COARSE) $coarse
        set deficit [expr { $deficit - $coarse * $::env(TAP_PAD_COARSE_DELAY) }]
      }
      set fine [expr { max(0, int(round($deficit / $::env(TAP_PAD_DELAY)))) }]
      pad_tap $tap $input $::env(TAP_PAD_BUFFER) $fine
      if { $coarse + $fine > 0 } {
        utl::info FLW 961 [format "%s: %.3f ns early, %d %s and %d %s" $tap [dict get $deficits $tap] \
          $coarse $::env(TAP_PAD_COARSE) $fine $::env(TAP_PAD_BUFFER)]
      }
    }
    estimate_clock_parasitics
  }
  clock_spread $clock $taps "after balancing"
}

# clock wires from a global route, as the clock report estimates them
estimate_clock_parasitics
set ::clock_pad_count 0

# The global route misjudges the tree builder's long inner nets one by one.
# In R84 the nets of 90 to 190 fF of estimated wire, all behind
# sg13g2_buf_8, routed with 1.28 to 1.64 times their estimated wire
# capacitance (0.64 to 1.75 on such nets in R75), and five of the 64 taps
# ended 0.051 to 0.117 ns off the estimate, while nets under 80 fF scattered
# far less. The mean tap error was 0.000 ns, so no factor removes it. Each
# inner buffer whose net carries more than CLOCK_LONG_NET_CAP of estimated
# wire at the slow corner goes up to CLOCK_LONG_NET_BUFFER, which leaves the
# net's delay less dependent on its wire, and the taps are then balanced on
# the new estimate. The final legalization finds the wider cells their sites.
set long_net_master [[ord::get_db] findMaster $::env(CLOCK_LONG_NET_BUFFER)]
set long_net_limit [expr { $::env(CLOCK_LONG_NET_CAP) * 1e-15 }]
set long_net_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match clkbuf_* [$inst getName]] || [$inst getMaster] == $long_net_master } {
    continue
  }
  set output [$inst findITerm X]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set net_name [[$output getNet] getName]
  set net [get_nets -quiet $net_name]
  if { $net == "" } {
    utl::error FLW 957 "long clock net $net_name not found in the timing graph"
  }
  set wire [$net wire_capacitance [sta::cmd_scene] max]
  if { $wire <= $long_net_limit } {
    continue
  }
  set previous [[$inst getMaster] getName]
  $inst swapMaster $long_net_master
  incr long_net_count
  utl::info FLW 958 [format "%s: %.1f fF of estimated wire, %s sized from %s to %s" $net_name \
    [expr { $wire * 1e15 }] [$inst getName] $previous $::env(CLOCK_LONG_NET_BUFFER)]
}
if { $long_net_count > 0 } {
  estimate_clock_parasitics
}
utl::info FLW 959 "$long_net_count clock tree buffers sized for long nets over $::env(CLOCK_LONG_NET_CAP) fF"

# A clock gate adds about 0.3 ns and its own first buffer to its branch, and
# a tap whose registers lie on both sides of an SRAM row reaches the far side
# only round the row's end, so such a branch can end well after the others
# and the padding would lift the whole tree to it. A tap or gate whose latest
# register comes more than WORD_CLK_BRANCH_MARGIN after the latest tap's mean
# moves up the trunk, one node at a time, in two rounds, since each move
# changes the load on the nodes of the others.
proc trunk_driver { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match word_clk_trunk_* [[$driver getInst] getName]] } {
    return ""
  }
  return [$driver getInst]
}
proc net_loads { net } {
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

# the latest register of the whole word clock
proc word_clock_latest {} {
  set latest 0.0
  dict for {tap entry} $::word_clock_taps {
    set latest [expr { max($latest, [tcl::mathfunc::max {*}[tap_arrivals [lindex $entry 1]]]) }]
  }
  return $latest
}

# a trunk node whose taps and gates all moved up drives nothing: it is
# removed, and so is a node above it that this leaves without a load
proc remove_unloaded_trunk { node } {
  set removed 0
  while { $node != "" } {
    set net [[$node getFirstOutput] getNet]
    if { [net_loads $net] > 0 } {
      break
    }
    set input [[$node findITerm A] getNet]
    set name [$node getName]
    odb::dbInst_destroy $node
    odb::dbNet_destroy $net
    utl::info FLW 1257 "trunk node $name removed, since it drives no load"
    incr removed
    set node [trunk_driver $input]
  }
  return $removed
}
set tap_mean 0.0
dict for {tap entry} $::word_clock_taps {
  if { [string match word_clk_tap_* $tap] } {
    set tap_mean [expr { max($tap_mean, [mean [tap_arrivals [lindex $entry 1]]]) }]
  }
}
set branch_limit [expr { $tap_mean + $::env(WORD_CLK_BRANCH_MARGIN) }]
foreach round {1 2} {
  dict for {tap entry} $::word_clock_taps {
    if { ![string match word_clk_gate_* $tap] && ![string match word_clk_tap_* $tap] } {
      continue
    }
    lassign $entry input pins
    set clock_pin [sta::sta_to_db_pin [get_pins $input]]
    set moves 0
    while { [tcl::mathfunc::max {*}[tap_arrivals $pins]] > $branch_limit } {
      set node [trunk_driver [$clock_pin getNet]]
      if { $node == "" } {
        break
      }
      # the next node up with room under the kit's fanout limit (R75: 11
      # loads on word_clk_trunk_west_3)
      set upstream [[$node findITerm A] getNet]
      while { [trunk_driver $upstream] != "" && [net_loads $upstream] >= $::env(CLOCK_MAX_FANOUT) } {
        set upstream [[[trunk_driver $upstream] findITerm A] getNet]
      }
      if { [trunk_driver $upstream] == "" } {
        break
      }

      # A move loads the node above with the branch's wire, which delays
      # every other branch below that node. In R99's first tree the late
      # branches of the lower band's east end moved onto the middle drop,
      # whose SRAM write clocks then came 0.39 ns later than before, so a
      # move that makes the tree's latest register later is taken back.
      set latest [word_clock_latest]
      set previous [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $upstream
      estimate_clock_parasitics
      set moved_latest [word_clock_latest]
      if { $moved_latest > $latest + 0.001 } {
        $clock_pin disconnect
        $clock_pin connect $previous
        estimate_clock_parasitics
        utl::info FLW 1258 [format "%s kept on its node: a move up makes the latest register %.3f ns, against %.3f ns" \
          $input $moved_latest $latest]
        break
      }
      incr moves
    }
    if { $moves > 0 } {
      utl::info FLW 974 [format "%s moved %d trunk nodes up, latest register %.3f ns against %.3f ns" \
        $input $moves [tcl::mathfunc::max {*}[tap_arrivals $pins]] $branch_limit]
    }
  }
}
set unloaded {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match word_clk_trunk_* [$inst getName]] && [net_loads [[$inst getFirstOutput] getNet]] == 0 } {
    lappend unloaded [$inst getName]
  }
}
set removed 0
foreach name $unloaded {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst != "NULL" } {
    incr removed [remove_unloaded_trunk $inst]
  }
}
if { $removed > 0 } {
  estimate_clock_parasitics
}

# the word clock's taps are balanced on their latest register, so that no
# branch with a wide spread ends after the target; the leaves then close the
# spread below it
proc latest { values } {
  return [tcl::mathfunc::max {*}$values]
}
balance_taps word_clk $::word_clock_taps 0.0 latest
source [file join [file dirname [info script]] clock_leaf_balance.tcl]
# the bus registers are balanced among themselves, behind their offset, and
# the rest of out_clk apart from them
set bus_taps [dict filter $::output_clock_taps key out_clk_tap_bus_*]
balance_taps out_clk $bus_taps
# the core registers and SRAMs are clocked a set lead ahead of the bus
# registers, which their data paths end on
set bus_arrivals {}
dict for {tap entry} $bus_taps {
  lappend bus_arrivals {*}[tap_arrivals [lindex $entry 1]]
}
balance_taps out_clk [dict filter $::output_clock_taps key out_clk_tap_core_* out_clk_sram_*] \
  [expr { [mean $bus_arrivals] - $::env(OUT_CLK_CORE_LEAD) }]

# In test mode the spi_sck root takes out_clk through its clock mux like the
# word_clk root, and capture times the SPI slave's request fields into the
# register file as paths inside scan_clk. The spi_sck tree is far shorter than
# the word_clk trunk and its taps, so delay cells go in front of the mux's test
# input until the chain covers the difference between the two trees' mean
# arrivals at the register file's and the SPI slave's registers, measured from
# each mux's output at the slow corner. The functional input is untouched.
proc offset_spi_test_root { cell } {
  set spi_mux u_core.u_spi_clock_mux.u_cell
  set word_mux u_core.u_word_clock_mux.u_cell
  set spi_sinks [lmap pin [all_registers -clock spi_clk -clock_pins] { get_full_name $pin }]
  set file_sinks {}
  foreach pin [all_registers -clock word_clk -clock_pins] {
    if { [string match u_core.u_register_file.* [get_full_name $pin]] } {
      lappend file_sinks [get_full_name $pin]
    }
  }
  if { [llength $spi_sinks] == 0 || [llength $file_sinks] == 0 } {
    utl::error FLW 976 "spi test root: no sinks found ([llength $spi_sinks] spi_clk, [llength $file_sinks] register file)"
  }
  set spi_tree [expr { [mean [tap_arrivals $spi_sinks]] - [get_property [get_pins $spi_mux/X] arrival_max_rise] }]
  set file_tree [expr { [mean [tap_arrivals $file_sinks]] - [get_property [get_pins $word_mux/X] arrival_max_rise] }]
  set deficit [expr { $file_tree - $spi_tree }]
  set chain_input [get_property [get_pins $word_mux/A1] arrival_max_rise]
  set count 0
  set chain 0.0
  while { $chain < $deficit && $count < 8 } {
    pad_tap spi_test_root $spi_mux/A1 $cell 1
    incr count
    estimate_clock_parasitics
    set chain [expr { [get_property [get_pins $spi_mux/A1] arrival_max_rise] - $chain_input }]
  }
  utl::info FLW 966 [format "spi test root: trees %.3f ns (spi_sck) and %.3f ns (register file), %d %s give %.3f ns" \
    $spi_tree $file_tree $count $cell $chain]
}
offset_spi_test_root $::env(TAP_PAD_COARSE)

# the flow's estimate again for repair, with the estimate's incremental
# route closed
global_route -end_incremental -allow_congestion
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
