# The taps are balanced on their sinks' mean arrival, and the tree below a
# large tap spreads its registers over up to 0.22 ns (R69's placement), so
# the word clock's skew stays near 0.4 ns after the taps are padded. Leaves
# whose registers all lie earlier than WORD_CLK_LEAF_SKEW before the latest
# sink get pad cells ahead of their buffer, never past the latest sink, and
# an early register on a net that also drives later loads gets a cell ahead
# of its own clock pin. This is done here on the estimate, since no tap or
# leaf is edited after routing.

proc word_clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock word_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { ![string match RM_IHPSG13_2P_* $master] || [get_property $pin lib_pin_name] == "A_CLK" } {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc sink_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

# a buffer that drives registers and SRAM clock pins alone
proc leaf_driver { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set master [[$iterm getInst] getMaster]
      if { ![$master isBlock] && ![$master isSequential] } {
        return ""
      }
    }
  }
  return [$driver getInst]
}

set leaf_step $::env(TAP_PAD_DELAY)
set leaf_cells 0
set pin_cells 0

# every pass pads against the first measurement's latest sink, since a
# target taken anew each pass rose with the padding: on R99's placement the
# leaves took 1,635 cells and the insertion went from 2.121 to 2.399 ns
set latest [tcl::mathfunc::max {*}[lmap pin [word_clock_sinks] { sink_arrival $pin }]]
set floor [expr { $latest - $::env(WORD_CLK_LEAF_SKEW) }]
foreach pass {1 2 3} {
  set sinks [word_clock_sinks]
  set arrivals [lmap pin $sinks { sink_arrival $pin }]
  set nets {}
  foreach pin $sinks arrival $arrivals {
    if { $arrival < $floor } {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend nets [$net getName] $pin
    }
  }
  dict for {name early} $nets {
    set net [[ord::get_db_block] findNet $name]
    set driver [leaf_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set load_arrivals [lmap pin $loads { sink_arrival $pin }]
    set net_latest [tcl::mathfunc::max {*}$load_arrivals]
    if { $driver != "" && $net_latest < $floor } {
      set count [expr { min(int(($latest - $net_latest) / $leaf_step),
                             int(ceil(($floor - [tcl::mathfunc::min {*}$load_arrivals]) / $leaf_step))) }]
      if { $count > 0 } {
        pad_tap word_clk_leaf [$driver getName]/A $::env(TAP_PAD_BUFFER) $count
        incr leaf_cells $count
      }
    } else {
      foreach pin $early {
        if { [sink_arrival $pin] + $leaf_step <= $latest } {
          pad_tap word_clk_leaf [get_full_name $pin] $::env(LEAF_PAD_PIN_BUFFER) 1
          incr pin_cells
        }
      }
    }
  }
  estimate_clock_parasitics
  set arrivals [lmap pin [word_clock_sinks] { sink_arrival $pin }]
  utl::info FLW 1259 [format "word_clk leaf pass %d: %d and %d cells so far, latest register %.3f ns against %.3f ns" \
    $pass $leaf_cells $pin_cells [tcl::mathfunc::max {*}$arrivals] $latest]
}
set arrivals [lmap pin [word_clock_sinks] { sink_arrival $pin }]
utl::info FLW 971 [format "word_clk leaves: %d cells ahead of leaf buffers, %d ahead of clock pins; insertion %.3f ns, skew %.3f ns" \
  $leaf_cells $pin_cells [tcl::mathfunc::max {*}$arrivals] \
  [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]]
