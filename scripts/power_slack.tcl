# usage: POWER_DB=6_final.odb POWER_SPEF=slow.spef POWER_CELLS=names.txt POWER_SLACKS=out.tsv
#        openroad -no_init -exit scripts/power_slack.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/chip_timing.tcl
foreach library [corner_libraries $root slow] {
  read_liberty $library
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
read_spef $::env(POWER_SPEF)

set wanted {}
set names [open $::env(POWER_CELLS)]
foreach name [split [string trim [read $names]] \n] {
  dict set wanted $name 1
}
close $names

# worst setup slack through each listed cell's outputs
set out [open $::env(POWER_SLACKS) w]
set found 0
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if { ![dict exists $wanted $name] } {
    continue
  }
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  puts $out "$name\t$worst"
  incr found
}
close $out
puts "power slack: $found of [dict size $wanted] cells"
