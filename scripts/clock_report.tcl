# usage: DB=6_final.odb [SPEF=6_final.spef] CORNER=slow|fast openroad -no_init -exit scripts/clock_report.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set libraries [list \
  slow [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
             $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $root/views/coax_frontend_slow.lib] \
  fast [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
             $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $root/views/coax_frontend_fast.lib]]
foreach library $libraries($corner) {
  read_liberty $library
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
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

puts [format "slack %s: setup %.3f ns (tns %.3f ns), hold %.3f ns (tns %.3f ns)" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

set derated_late [arrivals $sinks arrival_max_rise]
set derated_early [arrivals $sinks arrival_min_rise]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [spread [arrivals $sinks arrival_max_rise]] earliest latest
set skew [expr { $latest - $earliest }]
puts [format "word_clk %s: %d sinks, insertion %.3f ns, skew %.3f ns, derated spread %.3f ns" $corner \
  [llength $sinks] $latest $skew \
  [expr { [tcl::mathfunc::max {*}$derated_late] - [tcl::mathfunc::min {*}$derated_early] }]]

# limits at the slow corner, nominal arrivals; the budgets are reported only
set problems {}
if { [llength $sinks] < 4000 } {
  lappend problems "only [llength $sinks] word_clk sinks found"
}
if { $corner == "slow" } {
  if { $latest > 2.7 } {
    lappend problems [format "word_clk insertion %.3f ns over 2.7 ns" $latest]
  }
  if { $skew > 0.6 } {
    lappend problems [format "word_clk skew %.3f ns over 0.6 ns" $skew]
  }
  puts [format "word_clk budgets: insertion %s 2.4 ns, skew %s 0.4 ns" \
    [expr { $latest > 2.4 ? "over" : "within" }] [expr { $skew > 0.4 ? "over" : "within" }]]
}

# output bus against the forwarded clock, at the pads' outside pins
set block [ord::get_db_block]
proc outside_pin { port } {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return $iterm
    }
  }
}
set bus_clock_pins {}
set lags {}
set forward [get_property [get_pins [[[outside_pin out_fwd_clk] getInst] getName]/pad] arrival_max_rise]
foreach port [get_ports {out_data* out_valid}] {
  set pad [[outside_pin [get_full_name $port]] getInst]
  set register ""
  set net [[$pad findITerm c2p] getNet]
  while { $register == "" } {
    set driver ""
    foreach core_pin [$net getITerms] {
      if { [$core_pin isOutputSignal] } {
        set driver [$core_pin getInst]
      }
    }
    if { $driver == "" } {
      lappend problems "$port has no driver"
      break
    }
    if { [string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      set net [[$driver findITerm A] getNet]
    } else {
      set register $driver
    }
  }
  if { $register != "" } {
    lappend bus_clock_pins [get_pins [$register getName]/CLK]
  }
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    lappend lags [expr { [get_property [get_pins [$pad getName]/pad] $property] - $forward }]
  }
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
