# usage: METAL_START=start.odb METAL_FINAL=6_final.odb METAL_REROUTED=rerouted.txt
#        openroad -no_init -exit eco/metal/compare.tcl
source [file join [file dirname [file normalize [info script]]] wiring.tcl]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(METAL_START)
set start_block [[$start_db getChip] getBlock]
set start_wiring [wiring_snapshot $start_block]
set start_connections [connection_snapshot $start_block]
set start_placement [placement_snapshot $start_block]
odb::dbDatabase_destroy $start_db

read_db $::env(METAL_FINAL)
set block [ord::get_db_block]
set final_wiring [wiring_snapshot $block]
set final_connections [connection_snapshot $block]
set final_placement [placement_snapshot $block]

set rerouted {}
set file [open $::env(METAL_REROUTED)]
while { [gets $file name] >= 0 } {
  dict set rerouted $name 1
}
close $file

# nets: outside the rerouted list, the same wiring shapes (signal and
# special) and the same pins
set held 0
set unrouted 0
set faults {}
dict for {name shapes} $start_wiring {
  if { ![dict exists $final_wiring $name] } {
    lappend faults "net $name is gone"
    continue
  }
  if { [dict exists $rerouted $name] } {
    continue
  }
  if { [dict get $final_wiring $name] ne $shapes } {
    lappend faults "net $name has other wiring"
  } elseif { [llength [lindex $shapes 0]] || [llength [lindex $shapes 1]] } {
    incr held
  } else {
    incr unrouted
  }
  if { [dict get $final_connections $name] ne [dict get $start_connections $name] } {
    lappend faults "net $name has other pins but was not routed again"
  }
}
set new_nets 0
dict for {name shapes} $final_wiring {
  if { ![dict exists $start_wiring $name] } {
    incr new_nets
    if { ![dict exists $rerouted $name] } {
      lappend faults "new net $name was not routed"
    }
  }
}
set changed_wiring 0
dict for {name value} $rerouted {
  if { [dict exists $start_wiring $name] && [dict exists $final_wiring $name] &&
       [dict get $start_wiring $name] ne [dict get $final_wiring $name] } {
    incr changed_wiring
  }
}

# cells: none added, removed, resized or moved
set changes [placement_changes $start_placement $final_placement]
dict for {kind names} $changes {
  foreach name [lrange $names 0 4] {
    lappend faults "cell $name $kind"
  }
  if { [llength $names] > 5 } {
    lappend faults "and [expr { [llength $names] - 5 }] more cells $kind"
  }
}

puts [format "metal compare: %d nets rerouted (%d new, %d with other wiring), %d nets held with identical wiring, %d nets without wiring in both" \
  [dict size $rerouted] $new_nets $changed_wiring $held $unrouted]
puts [format "metal compare: cells added %d, removed %d, resized %d, moved %d" \
  [llength [dict get $changes added]] [llength [dict get $changes removed]] \
  [llength [dict get $changes resized]] [llength [dict get $changes moved]]]
foreach fault [lrange $faults 0 19] {
  puts "metal compare: $fault"
}
if { [llength $faults] } {
  puts "metal compare: FAIL ([llength $faults] faults)"
  exit 1
}
puts "metal compare: PASS"
