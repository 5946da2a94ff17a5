# usage: METAL_START=6_final.odb METAL_CHANGE="change.tcl ..." METAL_OUTPUT=5_route.odb
#        openroad -no_init -threads 4 -exit eco/metal/apply.tcl
set eco_dir [file dirname [file normalize [info script]]]
set output_db [file normalize $::env(METAL_OUTPUT)]
set ::env(METAL_OUTPUT_DIR) [file dirname $output_db]
set start [clock seconds]

read_db $::env(METAL_START)
set block [ord::get_db_block]
source $eco_dir/spares.tcl
source $eco_dir/route.tcl
source $eco_dir/../../flow/antenna_buffers.tcl
set placed [placement_snapshot $block]
set wiring [wiring_snapshot $block]
set connections [connection_snapshot $block]

# the change, in the commands of eco/metal/spares.tcl
foreach file $::env(METAL_CHANGE) {
  metal_note "change file $file"
  source $file
}
if { ![dict size $::metal_changed] } {
  utl::error FLW 1230 "eco metal: the change files connect nothing"
}
metal_summary
metal_write_used $::env(METAL_OUTPUT_DIR)/used_spares.txt

# a dry run stops before the route, with the spares logged
if { [info exists ::env(METAL_DRY_RUN)] && $::env(METAL_DRY_RUN) } {
  puts [format "eco metal dry run: %d spares taken, %d nets to route again, %d s" \
    [dict size $::metal_used] [dict size $::metal_changed] [expr { [clock seconds] - $start }]]
  exit
}

# new net names must not be instance names, which the extraction's name map
# would confuse
foreach name [dict keys $::metal_changed] {
  if { [$block findInst $name] != "NULL" } {
    utl::error FLW 1231 "eco metal: net $name has the name of an instance"
  }
}

# route; a follow-up file for the next round (METAL_OUTPUT_DIR/next.tcl)
# routes again the held nets that the change's wires could not pass, or else
# puts a spare diode on each pin that breaks an antenna rule, since a second
# route in the same session is not possible
set names [dict keys $::metal_changed]
lassign [held_route $names change] violations antennas
set next {}
if { $violations > 0 } {
  set blockers [held_route_blockers change $names]
  if { ![llength $blockers] } {
    utl::error FLW 1232 "eco metal: $violations router violations among the change's own nets, see $::env(METAL_OUTPUT_DIR)/change_route_drc.rpt"
  }
  foreach name $blockers {
    lappend next "# held wiring in the way of the change"
    lappend next [list route_net $name]
  }
} elseif { $antennas > 0 } {
  foreach pair [antenna_violations $::env(METAL_OUTPUT_DIR)/change_antennas.rpt] {
    lassign $pair net_name pin_name
    lappend next "# antenna violation on $net_name"
    lappend next [list antenna_diode $pin_name]
  }
}
set file [open $::env(METAL_OUTPUT_DIR)/next.tcl w]
foreach line $next {
  puts $file $line
}
close $file

# no cell added, removed, resized or moved
set changes [placement_changes $placed [placement_snapshot $block]]
dict for {kind names} $changes {
  if { [llength $names] } {
    utl::error FLW 1233 "eco metal: [llength $names] cells $kind: [lrange $names 0 9]"
  }
}

# held wiring: every net outside the change keeps its shapes
set final_wiring [wiring_snapshot $block]
set held 0
set differ {}
dict for {name shapes} $wiring {
  if { [dict exists $::metal_changed $name] } {
    continue
  }
  if { [dict get $final_wiring $name] ne $shapes } {
    lappend differ $name
  } elseif { [llength [lindex $shapes 0]] || [llength [lindex $shapes 1]] } {
    incr held
  }
}
if { [llength $differ] } {
  utl::error FLW 1234 "eco metal: [llength $differ] nets outside the change have other wiring: [lrange $differ 0 9]"
}

write_db $output_db

# the nets routed again, and what the change did to each
set file [open $::env(METAL_OUTPUT_DIR)/rerouted.txt w]
foreach name [lsort [dict keys $::metal_changed]] {
  puts $file $name
}
close $file
set final_connections [connection_snapshot $block]
set file [open $::env(METAL_OUTPUT_DIR)/change.txt w]
foreach note $::metal_notes {
  puts $file $note
}
foreach name [lsort [dict keys $::metal_changed]] {
  set before [expr { [dict exists $connections $name] ? [dict get $connections $name] : "new net" }]
  set length 0
  foreach shape [lindex [dict get $final_wiring $name] 0] {
    lassign $shape layer xmin ymin xmax ymax
    if { [string match Metal* $layer] } {
      incr length [expr { max($xmax - $xmin, $ymax - $ymin) }]
    }
  }
  puts $file [format "net %s, %.1f um of wire: %s -> %s" $name [metal_um $length] $before [dict get $final_connections $name]]
}
close $file
puts [format "eco metal apply: %d spares used, %d nets rerouted, %d nets held, %d router and %d antenna violations, %d follow-up commands, 0 cells added, removed, resized or moved, %d s" \
  [dict size $::metal_used] [dict size $::metal_changed] $held $violations $antennas [expr { [llength $next] / 2 }] [expr { [clock seconds] - $start }]]
