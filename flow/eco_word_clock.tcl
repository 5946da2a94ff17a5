# The word clock balanced on the flow's routed extraction, the routed repair
# stage's first step.
# usage: ECO_DB=5_3_fillcell.odb ECO_SPEF_DIR=folder ECO_OUTPUT=5_3_word_clock.odb
#        openroad -no_init -threads N -exit flow/eco_word_clock.tcl
# ECO_SPEF_DIR holds slow.spef of ECO_DB (flow/eco_extract.tcl).
#
# The tree step pads the word clock's taps to one arrival on the placement
# estimate (flow/clock_balance.tcl). The band taps feed registers on both
# sides of an SRAM row, and their leaves across the row were moved onto their
# registers (flow/clock_leaves.tcl); the estimate does not see the wire over
# the SRAM, and on the routed extraction those leaves came 0.3 ns after the
# ones beside the tap. In R22 that put the insertion at 2.418 ns and the skew at
# 0.463 ns against the specification's budgets of 2.4 and 0.4 ns. This step's
# extraction gave the same arrivals as sign-off's, to the picosecond, where the
# global route's estimate was 0.1 to 0.27 ns late by tap.
#
# 1. A tap whose latest register lies after ECO_WORD_CLK_INSERTION (ns, default
#    2.34) loses the sg13g2_buf_2 pads next to its input, one at a time, while
#    the pad ahead of the one removed is a pad too, so that no trunk net is
#    routed again (about 0.10 ns a pad).
#    A tap that is still late with no pad left is sized up from the tap
#    buffer to sg13g2_buf_16 and drives the loads of the tree's first buffer
#    below it, which is taken out, and its trunk and output nets are routed
#    again. In R48 the lower band's second tap had no pad, and its registers
#    came at 2.411 ns on sign-off's extraction, behind five buffer levels.
# 2. Every sink earlier than the latest arrival less ECO_WORD_CLK_SKEW (ns,
#    default 0.34) is padded, at most three cells each and never past the
#    latest arrival: a leaf whose registers are all early gets a cell ahead of
#    its buffer (sg13g2_buf_8, about 0.09 ns, or sg13g2_buf_2, about 0.14 ns),
#    any other early sink a sg13g2_buf_1 ahead of its clock pin (about
#    0.10 ns). In R22 these were single registers on the tree's inner nets,
#    one buffer level earlier than their neighbours.
# Arrivals are nominal at the slow corner, as the clock report and the
# budgets take them, and are read again after each edit: the new cells stand
# at their loads, and the nets whose pins change keep their extracted wire up
# to the new cell.
# With the word clock already within both targets the database is copied
# unchanged. Hold and setup are judged afterwards on a new extraction by the
# stage's later steps.
set root [file dirname [file dirname [file normalize [info script]]]]
set output [file normalize $::env(ECO_OUTPUT)]
set output_dir [file dirname $output]
set start [clock seconds]
foreach {name value} {ECO_WORD_CLK_INSERTION 2.34 ECO_WORD_CLK_SKEW 0.34 TAP_BUFFER sg13g2_buf_8} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $value
  }
}
set insertion_target $::env(ECO_WORD_CLK_INSERTION)
set skew_target $::env(ECO_WORD_CLK_SKEW)
set pad_buffer sg13g2_buf_2

source $root/scripts/chip_timing.tcl
foreach library [corner_libraries $root slow] {
  read_liberty $library
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $root/flow/layer_rc.tcl
read_spef $::env(ECO_SPEF_DIR)/slow.spef
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# the word clock's registers and the SRAMs' write clocks, as the clock
# report counts them
set sinks {}
foreach pin [all_registers -clock word_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { ![string match RM_IHPSG13_2P_* $master] || [get_property $pin lib_pin_name] == "A_CLK" } {
    lappend sinks $pin
  }
}
if { [llength $sinks] < 4000 } {
  utl::error FLW 983 "eco word clock: only [llength $sinks] word_clk sinks found"
}

# pins are STA pin objects
proc arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc word_clock_report { label } {
  set arrivals [lmap pin $::sinks { arrival $pin }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts [format "eco word clock %s: %d sinks, insertion %.3f ns, skew %.3f ns" $label \
    [llength $arrivals] $latest [expr { $latest - $earliest }]]
  return [list $earliest $latest]
}

proc net_driver { net } {
  set driver [$net getFirstOutput]
  return [expr { $driver == "NULL" ? "" : $driver }]
}

proc sta_pin { iterm } {
  return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# a cell's clock input: a buffer's A, a clock gate's CLK
proc clock_input { inst } {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return ""
}

# the tap whose pad chain a sink hangs behind, with the pin that the chain
# drives, or "" for a sink with no pads ahead of it
proc tap_of { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [net_driver [$iterm getNet]]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [regexp {^(word_clk_.+)_pad_[0-9]+$} [$inst getName] -> tap] } {
      return [list $tap $iterm]
    }
    if { [string match word_clk_trunk_* [$inst getName]] } {
      return ""
    }
    set iterm [clock_input $inst]
    if { $iterm == "" } {
      return ""
    }
  }
  return ""
}

# remove the pad that drives iterm when it is a pad buffer driven by a pad;
# the net ahead of it is to be routed again
proc remove_pad { iterm } {
  set net [$iterm getNet]
  set pad [[net_driver $net] getInst]
  if { [[$pad getMaster] getName] ne $::pad_buffer } {
    return 0
  }
  set upstream [[$pad findITerm A] getNet]
  set feeder [net_driver $upstream]
  if { $feeder == "" || ![regexp {_pad_[0-9]+$} [[$feeder getInst] getName]] } {
    return 0
  }
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $iterm connect $upstream
  dict set ::reroute [$upstream getName] $upstream
  return 1
}

# a cell ahead of a pin, at the pin's cell
proc pad_pin { pin cell } {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set name word_clk_eco_pad_[incr ::pad_count]
  insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
    -buffer_name $name -net_name ${name}_net
  # insert_buffer may number the names that it is given
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [net_driver $net]
  if { $driver == "" || [[[$driver getInst] getMaster] getName] ne $cell } {
    utl::error FLW 984 "eco word clock: no net ${name}_net after inserting $cell ahead of [get_full_name $pin]"
  }
  $net setSigType CLOCK
}

lassign [word_clock_report before] earliest latest
if { $latest <= $insertion_target && $latest - $earliest <= $skew_target } {
  file copy -force $::env(ECO_DB) $output
  puts "eco word clock: within both targets, database unchanged"
  exit
}

source $root/flow/eco_route.tcl
set placed [eco_open]
set ::reroute {}
set ::pad_count 0

# 1. late taps lose pads
set tap_inputs {}
set tap_sinks {}
foreach pin $sinks {
  set tap [tap_of $pin]
  if { $tap != "" } {
    lassign $tap name input
    dict set tap_inputs $name $input
    dict lappend tap_sinks $name $pin
  }
}
set removed_total 0
dict for {name input} $tap_inputs {
  set members [dict get $tap_sinks $name]
  set removed 0
  while { [tcl::mathfunc::max {*}[lmap pin $members { arrival $pin }]] > $insertion_target } {
    if { ![remove_pad $input] } {
      break
    }
    incr removed
  }
  if { $removed > 0 } {
    incr removed_total $removed
    utl::info FLW 985 [format "eco word clock: %s lost %d %s, latest register now %.3f ns" $name $removed $pad_buffer \
      [tcl::mathfunc::max {*}[lmap pin $members { arrival $pin }]]]
  }
}

# 1b. a tap that is still late with no pad left is sized up from the tap
# buffer to sg13g2_buf_16; its trunk and output nets are routed again
proc tap_above { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver [net_driver [$iterm getNet]]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [regexp {^word_clk_tap_[a-z0-9_]+$} [$inst getName]] && ![regexp {_pad_[0-9]+$} [$inst getName]] } {
      return $inst
    }
    if { [string match word_clk_trunk_* [$inst getName]] } {
      return ""
    }
    set iterm [clock_input $inst]
    if { $iterm == "" } {
      return ""
    }
  }
  return ""
}
proc input_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins $iterm
    }
  }
  return $pins
}
set sized_taps {}
foreach pin $sinks {
  if { [arrival $pin] <= $insertion_target } {
    continue
  }
  set tap [tap_above $pin]
  if { $tap == "" || [[$tap getMaster] getName] ne $::env(TAP_BUFFER) || [dict exists $sized_taps [$tap getName]] } {
    continue
  }
  if { [dict exists $tap_inputs [$tap getName]] } {
    set input [dict get $tap_inputs [$tap getName]]
    if { [regexp {_pad_[0-9]+$} [[[net_driver [$input getNet]] getInst] getName]] } {
      continue
    }
  }
  dict set sized_taps [$tap getName] 1
  $tap swapMaster [[ord::get_db] findMaster sg13g2_buf_16]

  # the tree's first buffer, the tap's only load, is taken out, and the tap
  # drives its loads
  set tap_net [[$tap findITerm X] getNet]
  set loads [input_pins $tap_net]
  if { [llength $loads] == 1 && [string match clkbuf_* [[[lindex $loads 0] getInst] getName]] } {
    set first [[lindex $loads 0] getInst]
    set first_name [$first getName]
    set first_output [[$first findITerm X] getNet]
    set moved [input_pins $first_output]
    foreach iterm $moved {
      $iterm disconnect
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $first_output
    foreach iterm $moved {
      $iterm connect $tap_net
    }
    utl::info FLW 989 "eco word clock: [$tap getName] drives the [llength $moved] loads of $first_name in its place"
  }
  foreach iterm [$tap getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      dict set ::reroute [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
foreach name [dict keys $sized_taps] {
  utl::info FLW 988 "eco word clock: $name sized up to sg13g2_buf_16"
}

# 2. early sinks are padded
lassign [word_clock_report "after the taps"] earliest latest
set floor [expr { $latest - $skew_target }]
set early_nets {}
foreach pin $sinks {
  if { [arrival $pin] < $floor } {
    dict lappend early_nets [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
}
set leaf_pads 0
set sink_pads 0
dict for {net_name early} $early_nets {
  set net [$block findNet $net_name]
  set driver [[net_driver $net] getInst]
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] || [$master isBlock] } {
      lappend registers [sta_pin $iterm]
    } elseif { ![string match clkload* [[$iterm getInst] getName]] } {
      incr buffers
    }
  }
  if { $buffers == 0 && [llength $early] == [llength $registers] && [llength $registers] > 1
       && ![string match *lgcp* [[$driver getMaster] getName]] } {
    # the whole leaf is early: a cell ahead of its buffer
    set input [sta_pin [clock_input $driver]]
    set first [tcl::mathfunc::min {*}[lmap pin $registers { arrival $pin }]]
    for { set count 0 } { $count < 3 } { incr count } {
      set arrivals [lmap pin $registers { arrival $pin }]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      if { $low >= $floor } {
        break
      }
      if { $floor - $low > 0.09 && $high + 0.14 <= $latest } {
        set cell sg13g2_buf_2
      } elseif { $high + 0.09 <= $latest } {
        set cell sg13g2_buf_8
      } else {
        break
      }
      pad_pin $input $cell
      incr leaf_pads
    }
    utl::info FLW 986 [format "eco word clock: leaf %s, %d registers from %.3f to %.3f ns" \
      [$driver getName] [llength $registers] $first [tcl::mathfunc::min {*}[lmap pin $registers { arrival $pin }]]]
  } else {
    foreach pin $early {
      set before [arrival $pin]
      for { set count 0 } { $count < 3 && [arrival $pin] < $floor && [arrival $pin] + 0.1 <= $latest } { incr count } {
        pad_pin $pin sg13g2_buf_1
        incr sink_pads
      }
      utl::info FLW 987 [format "eco word clock: %s from %.3f to %.3f ns" [get_full_name $pin] $before [arrival $pin]]
    }
  }
}
puts [format "eco word clock: %d pads removed, %d taps sized up, %d cells ahead of leaves, %d ahead of sinks" \
  $removed_total [dict size $sized_taps] $leaf_pads $sink_pads]
word_clock_report "balanced, before the route"

set changed [eco_legalize $placed]
puts "eco word clock: [llength $changed] cells new"
eco_route $placed $::reroute $output_dir word_clock
write_db $output
puts "eco word clock: wrote $output after [expr {[clock seconds] - $start}] s"
