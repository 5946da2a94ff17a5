# usage: DB=routed.odb SPEF=its.spef CORNER=slow|fast [ESTIMATE=taps.txt ESTIMATE_SHA256=hash] openroad -no_init -exit scripts/clock_report.tcl
#        DB=4_cts.odb CORNER=slow ESTIMATE=taps.txt DATABASE_SHA256=hash openroad -no_init -exit scripts/clock_report.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/chip_timing.tcl
set corner $::env(CORNER)
set tree_stage [expr { ![info exists ::env(SPEF)] }]
foreach library [corner_libraries $root $corner] {
  read_liberty $library
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
if { $tree_stage } {
  source $root/flow/clock_estimate.tcl
  estimate_clock_parasitics
} else {
  read_spef $::env(SPEF)
}

# word_clk registers and the SRAMs' write clocks
set sinks {}
foreach pin [all_registers -clock word_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if { ![string match RM_IHPSG13_2P_* $master] || [get_property $pin lib_pin_name] == "A_CLK" } {
    lappend sinks $pin
  }
}

proc arrivals { pins property } {
  return [lmap pin $pins { get_property $pin $property }]
}

proc spread { values } {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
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

# A sink's tap is the first cell below the word_clk trunk on its way up,
# with the padding cells ahead of it passed over: a word_clk_tap_* buffer, a
# clock gate hung on a trunk node, or an SRAM's write clock pin itself when
# only padding lies between it and the trunk. Returns the tap's name and
# whether a clock gate lies on the way, or an empty list for a sink that
# reaches no trunk buffer.
proc tap_of { pin } {
  set tap [get_full_name $pin]
  set gated 0
  set iterm [sta::sta_to_db_pin $pin]
  for { set depth 0 } { $depth < 60 } { incr depth } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [string match word_clk_trunk_* $name] } {
      return [list $tap $gated]
    }
    if { [string match *lgcp* [[$inst getMaster] getName]] } {
      set gated 1
    }
    if { ![regexp {_pad_[0-9]+$} $name] } {
      set tap $name
    }
    set iterm [clock_input $inst]
    if { $iterm == "" } {
      return {}
    }
  }
  return {}
}

set problems {}
set taps {}
set gated 0
set lost 0
foreach pin $sinks {
  set found [tap_of $pin]
  if { $found == {} } {
    incr lost
    continue
  }
  lassign $found tap behind_gate
  dict lappend taps $tap $pin
  incr gated $behind_gate
}
if { [llength $sinks] < 4000 } {
  lappend problems "only [llength $sinks] word_clk sinks found"
}
if { $lost } {
  lappend problems "$lost word_clk sinks reach no trunk buffer"
}

if { !$tree_stage } {
  puts [format "slack %s: setup %.3f ns (tns %.3f ns), hold %.3f ns (tns %.3f ns)" $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

set derated_late [arrivals $sinks arrival_max_rise]
set derated_early [arrivals $sinks arrival_min_rise]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [spread [arrivals $sinks arrival_max_rise]] earliest latest
set skew [expr { $latest - $earliest }]
set derated_spread [expr { [tcl::mathfunc::max {*}$derated_late] - [tcl::mathfunc::min {*}$derated_early] }]
set totals [format "%d sinks (%d behind clock gates), insertion %.3f ns, skew %.3f ns, derated spread %.3f ns" \
  [llength $sinks] $gated $latest $skew $derated_spread]
puts "word_clk $corner: $totals"

# each tap's sinks, nominal arrivals
set figures {}
dict for {tap pins} $taps {
  set values [arrivals $pins arrival_max_rise]
  dict set figures $tap [list [llength $pins] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# the word clock's own cells, named by the flow, and the clock gates
proc word_clock_cell { inst } {
  return [expr { [string match word_clk_* [$inst getName]] || [string match *lgcp* [[$inst getMaster] getName]] }]
}

# estimate file: a header line, the database, one line a tap, the totals and the verdict
if { $tree_stage } {
  if { $corner != "slow" } {
    puts "clock estimate $corner: FAIL (the tree stage is judged at the slow corner only)"
    exit 1
  }
  if { $latest > 2.3 } {
    lappend problems [format "insertion %.3f ns over 2.3 ns" $latest]
  }
  if { $skew > 0.3 } {
    lappend problems [format "skew %.3f ns over 0.3 ns" $skew]
  }
  set verdict [expr { [llength $problems] ? "FAIL ([join $problems {, }])" : "PASS" }]
  set output $::env(ESTIMATE)
  set file [open $output.new w]
  puts $file "word_clk taps at the clock-tree stage, slow corner, written by scripts/clock_report.sh --tree"
  puts $file "database [file normalize $::env(DB)] sha256 $::env(DATABASE_SHA256)"
  foreach tap [lsort [dict keys $figures]] {
    puts $file [format "tap %s %d %.4f %.4f" $tap {*}[dict get $figures $tap]]
    puts [format "tap %-56s %5d sinks, mean %.3f ns, latest %.3f ns" $tap {*}[dict get $figures $tap]]
  }
  # the cell of each of the word clock's own cells (trunk buffers, taps, the
  # padding of taps, gates, SRAM clock pins and leaves) and of each clock
  # gate, which the routed database must keep: no tap is sized after the
  # tree stage
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [word_clock_cell $inst] } {
      puts $file "cell [$inst getName] [[$inst getMaster] getName]"
      incr cells
    }
  }
  puts "word_clk tree cells: $cells"
  puts $file "totals $totals"
  puts $file "verdict $verdict"
  close $file
  file rename -force $output.new $output
  puts "wrote $output"
  puts "clock estimate $corner: $verdict"
  exit [expr { [llength $problems] > 0 }]
}

# the tree stage's estimate, at the slow corner
set ::estimate_cells {}
proc read_estimate { path expected_hash } {
  set problems {}
  set estimate {}
  if { ![file exists $path] } {
    return [list {} [list "no clock-tree-stage estimate $path"]]
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set hash ""
  set verdict ""
  if { ![string match "word_clk taps at the clock-tree stage*" [lindex $lines 0]] } {
    lappend problems "$path does not begin with its title line"
  }
  foreach line [lrange $lines 1 end] {
    if { [regexp {^database \S+ sha256 ([0-9a-f]{64})$} $line -> hash] } {
      continue
    }
    if { [regexp {^tap (\S+) (\d+) ([0-9.]+) ([0-9.]+)$} $line -> tap count average last] } {
      dict set estimate $tap [list $count $average $last]
      continue
    }
    if { [regexp {^cell (\S+) (\S+)$} $line -> name master] } {
      dict set ::estimate_cells $name $master
      continue
    }
    if { [regexp {^totals (.*)$} $line -> totals] } {
      puts "estimate: $totals"
      continue
    }
    if { [regexp {^verdict (.*)$} $line -> verdict] } {
      continue
    }
    lappend problems "unread line in $path: $line"
  }
  if { $hash == "" || $verdict == "" || [dict size $estimate] == 0 || [dict size $::estimate_cells] == 0 } {
    lappend problems "$path is incomplete"
  } elseif { $hash ne $expected_hash } {
    lappend problems "$path is stale: it was written from another tree-stage database"
  }
  puts "estimate: $path, tree stage $verdict"
  return [list $estimate $problems]
}

set tolerance 0.05
if { $corner == "slow" && [info exists ::env(ESTIMATE)] } {
  lassign [read_estimate $::env(ESTIMATE) $::env(ESTIMATE_SHA256)] estimate estimate_problems
  lappend problems {*}$estimate_problems
  set worst 0.0
  foreach tap [lsort [dict keys $figures]] {
    lassign [dict get $figures $tap] count average last
    if { ![dict exists $estimate $tap] } {
      puts [format "tap %-56s %5d sinks, mean %.3f ns, latest %.3f ns, not in the estimate" $tap $count $average $last]
      lappend problems "$tap is not in the clock-tree-stage estimate"
      continue
    }
    lassign [dict get $estimate $tap] estimated_count estimated_average estimated_last
    set mean_difference [expr { $average - $estimated_average }]
    set latest_difference [expr { $last - $estimated_last }]
    set worst [expr { max($worst, abs($mean_difference), abs($latest_difference)) }]
    puts [format "tap %-56s %5d sinks, mean %.3f ns (%+.3f), latest %.3f ns (%+.3f)" $tap \
      $count $average $mean_difference $last $latest_difference]
    if { $count != $estimated_count } {
      lappend problems "$tap has $count sinks, $estimated_count at the tree stage"
    }
    # judged to the picosecond, as printed
    if { abs(round($mean_difference * 1000)) > round($tolerance * 1000)
         || abs(round($latest_difference * 1000)) > round($tolerance * 1000) } {
      lappend problems [format "%s %+.3f ns (mean) and %+.3f ns (latest) from the clock-tree-stage estimate" \
        $tap $mean_difference $latest_difference]
    }
  }
  foreach tap [dict keys $estimate] {
    if { ![dict exists $figures $tap] } {
      lappend problems "$tap of the clock-tree-stage estimate is not in the routed database"
    }
  }
  # the trunk, taps and padding as the tree stage left them
  set block [ord::get_db_block]
  set sized 0
  dict for {name master} $::estimate_cells {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      lappend problems "$name of the clock-tree stage is not in the routed database"
    } elseif { [[$inst getMaster] getName] ne $master } {
      lappend problems "$name sized after the clock-tree stage: [[$inst getMaster] getName], $master in the estimate"
      incr sized
    }
  }
  foreach inst [$block getInsts] {
    if { [word_clock_cell $inst] && ![dict exists $::estimate_cells [$inst getName]] } {
      lappend problems "[$inst getName] is not in the clock-tree-stage estimate"
    }
  }
  puts [format "word_clk tree cells: %d at the tree stage, %d sized since" [dict size $::estimate_cells] $sized]
  puts [format "word_clk taps: %d, largest difference from the estimate %.3f ns, at most %.2f ns allowed" \
    [dict size $figures] $worst $tolerance]
} elseif { $corner == "slow" } {
  lappend problems "no clock-tree-stage estimate given"
}

# routed targets at the slow corner, nominal arrivals and the derated spread
if { $corner == "slow" } {
  if { $latest > 2.4 } {
    lappend problems [format "word_clk insertion %.3f ns over 2.4 ns" $latest]
  }
  if { $skew > 0.4 } {
    lappend problems [format "word_clk skew %.3f ns over 0.4 ns" $skew]
  }
  if { $derated_spread > 0.6 } {
    lappend problems [format "word_clk derated spread %.3f ns over 0.6 ns" $derated_spread]
  }
}

# output bus against the forwarded clock, at the pads' outside pins
set bus_clock_pins {}
set lags {}
set forward [get_property [pad_pin out_fwd_clk] arrival_max_rise]
foreach port [get_ports {out_data* out_valid}] {
  set register [bus_register [get_full_name $port]]
  if { $register == "" } {
    lappend problems "[get_full_name $port] has no driver"
  } else {
    lappend bus_clock_pins [get_pins [$register getName]/CLK]
  }
  lappend lags {*}[bus_lags [get_full_name $port] $forward]
}
lassign [spread [arrivals $bus_clock_pins arrival_max_rise]] earliest latest
lassign [spread $lags] shortest longest
puts [format "out_data %s: %d bus registers clocked within %.3f ns, %.3f ns after out_clk; out_fwd_clk pin %.3f ns; lag %.3f to %.3f ns" \
  $corner [llength $bus_clock_pins] [expr { $latest - $earliest }] $earliest $forward $shortest $longest]

if { [llength $bus_clock_pins] != 33 } {
  lappend problems "[llength $bus_clock_pins] bus registers found, not 33"
}
if { $latest - $earliest > 0.15 } {
  lappend problems [format "bus registers spread %.3f ns over 0.15 ns" [expr { $latest - $earliest }]]
}
if { $shortest < 1.0 || $longest > 5.5 } {
  lappend problems [format "bus lag %.3f to %.3f ns outside 1.0 to 5.5 ns" $shortest $longest]
}
if { [llength $problems] } {
  puts "clock report $corner: FAIL ([join $problems {, }])"
  exit 1
}
puts "clock report $corner: PASS"
