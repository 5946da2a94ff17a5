# usage: POWER_LIBS="a.lib b.lib" POWER_DB=6_final.odb POWER_CELLS=names.txt POWER_PADS=out.tsv
#        openroad -no_init -exit scripts/power_pads.tcl
# No clock and no activity are read, as in a power session that takes only
# the ports' loads, so each pin shows the activity that the timer assumes
# where no annotation reaches it.
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_DB)
set_cmd_units -time ns -capacitance pF -resistance kOhm

set names [open $::env(POWER_CELLS)]
set out [open $::env(POWER_PADS) w]
foreach name [split [string trim [read $names]] \n] {
  set inst [get_cells $name]
  puts $out [join [list power $name {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  foreach pin [get_pins -of_objects $inst] {
    if { [$pin is_pwr_gnd] } {
      continue
    }
    set net [$pin net]
    set net_name [expr { $net == "NULL" ? "-" : [get_full_name $net] }]
    puts $out [join [list pin [get_full_name $pin] [get_property $pin direction] $net_name {*}[get_property $pin activity]] \t]
  }
}
close $names
close $out
puts "power pads: done"
