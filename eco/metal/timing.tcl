# usage: METAL_DB=5_route.odb METAL_SPEF_DIR=folder METAL_CORNER=fast|slow METAL_MODE=func|shift|capture
#        METAL_REROUTED=rerouted.txt METAL_HOLD_CHANGE=hold.tcl
#        openroad -no_init -threads 2 -exit eco/metal/timing.tcl
# One corner and one mode a session, with the mode's sign-off constraints,
# since with both corners loaded the forwarded clock's latency mixes them (as
# in the routed repair stage). In func the paths from the SPI request
# registers are crossings with hold false, but in capture both ends are on
# scan_clk and hold is timed, so every mode is read.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set corner $::env(METAL_CORNER)
set mode $::env(METAL_MODE)
set margin [expr { [info exists ::env(METAL_HOLD_MARGIN)] ? $::env(METAL_HOLD_MARGIN) : 0.03 }]
if { $corner eq "slow" } {
  set margin 0.0
}

source $root/scripts/chip_timing.tcl
foreach file [corner_libraries $root $corner] {
  read_liberty $file
}
read_db $::env(METAL_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
read_spef $::env(METAL_SPEF_DIR)/$corner.spef

# pins of the rerouted nets that still connect something
set pins {}
set file [open $::env(METAL_REROUTED)]
while { [gets $file name] >= 0 } {
  set net [$block findNet $name]
  if { $net == "NULL" || [llength [$net getITerms]] < 2 } {
    continue
  }
  set sta_net [get_nets -quiet $name]
  if { [llength $sta_net] != 1 } {
    utl::error FLW 1241 "eco metal timing: net $name is not found by the timer"
  }
  lappend pins {*}[get_pins -of_objects $sta_net]
}
close $file

# setup and hold of the paths through the change; a register or macro input
# under the hold margin gets a spare delay cell in the next round, and
# negative setup stops the build, since a metal-only change has no other
# repair
set worst {}
set counts {}
set misses {}
foreach delay {max min} {
  set paths {}
  if { [llength $pins] } {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  }
  dict set counts $delay [llength $paths]
  foreach path $paths {
    set slack [$path slack]
    if { ![string is double -strict $slack] || $slack > 1e6 } {
      continue
    }
    set slack [expr { $slack * 1e9 }]
    if { ![dict exists $worst $delay] || $slack < [dict get $worst $delay] } {
      dict set worst $delay $slack
    }
    set endpoint [get_full_name [$path pin]]
    if { $delay eq "min" && $slack < $margin && [get_ports -quiet $endpoint] eq "" } {
      lappend misses [list $endpoint $slack]
    }
  }
}
proc slack_text { worst delay } {
  return [expr { [dict exists $worst $delay] ? [format "%.3f ns" [dict get $worst $delay]] : "no timed path" }]
}

set file [open $::env(METAL_HOLD_CHANGE) w]
foreach miss $misses {
  lassign $miss endpoint slack
  puts $file "[list insert_spare delay $endpoint] ;# hold [format %.3f $slack] ns, $corner $mode"
}
close $file
puts [format "eco metal timing %s %s: %d setup and %d hold paths through the change, setup %s, hold %s, %d endpoints under %.3f ns of hold; design setup %.3f ns, hold %.3f ns" \
  $corner $mode [dict get $counts max] [dict get $counts min] [slack_text $worst max] [slack_text $worst min] \
  [llength $misses] $margin [worst_slack -max] [worst_slack -min]]
if { [dict exists $worst max] && [dict get $worst max] < 0 } {
  utl::error FLW 1240 [format "eco metal: setup %.3f ns through the change, %s corner, %s mode" [dict get $worst max] $corner $mode]
}
