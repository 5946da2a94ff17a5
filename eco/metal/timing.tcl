# usage: METAL_DB=5_route.odb METAL_SPEF_DIR=folder METAL_CORNER=fast|slow
#        METAL_REROUTED=rerouted.txt METAL_HOLD_CHANGE=hold.tcl
#        openroad -no_init -threads 4 -exit eco/metal/timing.tcl
# One corner a session, since with both loaded the forwarded clock's latency
# mixes them (as in the routed repair stage).
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set corner $::env(METAL_CORNER)
set margin [expr { [info exists ::env(METAL_HOLD_MARGIN)] ? $::env(METAL_HOLD_MARGIN) : 0.03 }]

source $root/scripts/chip_timing.tcl
foreach file [corner_libraries $root $corner] {
  read_liberty $file
}
read_db $::env(METAL_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
# scan_en is left free at the fast corner, so that shift paths get hold too
if { $corner eq "fast" } {
  set ::env(LAYOUT_FLOW) 1
}
read_sdc $root/constraints/func.sdc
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

# paths through the change; at the fast corner each register or macro input
# with less than METAL_HOLD_MARGIN of hold gets a spare delay cell in the next
# round, and at the slow corner negative setup stops the build, since a
# metal-only change has no other repair
set paths {}
if { [llength $pins] } {
  set delay [expr { $corner eq "fast" ? "min" : "max" }]
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
}
set worst ""
set misses {}
foreach path $paths {
  set slack [expr { [$path slack] * 1e9 }]
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
  }
  set endpoint [get_full_name [$path pin]]
  if { $corner eq "fast" && $slack < $margin && [get_ports -quiet $endpoint] eq "" } {
    lappend misses [list $endpoint $slack]
  }
}
set design [expr { $corner eq "fast" ? [worst_slack -min] : [worst_slack -max] }]
set worst_text [expr { $worst eq "" ? "no timed path" : [format "worst %.3f ns" $worst] }]

if { $corner eq "fast" } {
  set file [open $::env(METAL_HOLD_CHANGE) w]
  foreach miss $misses {
    lassign $miss endpoint slack
    puts $file "# hold [format %.3f $slack] ns at the fast corner"
    puts $file [list insert_spare delay $endpoint]
  }
  close $file
  puts [format "eco metal timing fast: %d paths through the change, hold %s, %d endpoints under %.3f ns; design hold %.3f ns" \
    [llength $paths] $worst_text [llength $misses] $margin $design]
} else {
  puts [format "eco metal timing slow: %d paths through the change, setup %s; design setup %.3f ns" \
    [llength $paths] $worst_text $design]
  if { $worst ne "" && $worst < 0 } {
    utl::error FLW 1240 [format "eco metal: setup %.3f ns through the change at the slow corner" $worst]
  }
}
