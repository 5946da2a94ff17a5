# usage: DB=6_final.odb [SPEF=6_final.spef] CORNER=slow|fast openroad -no_init -exit scripts/clock_report.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/chip_timing.tcl
set corner $::env(CORNER)
foreach library [corner_libraries $root $corner] {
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
