# usage: POWER_DB=6_final.odb POWER_NETLIST=out.tsv openroad -no_init -exit scripts/power_netlist.tcl
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set out [open $::env(POWER_NETLIST) w]

# one line for each instance, then one for each signal pin on a net
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out [join [list instance [$inst getName] [$master getName] [$master getType]] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if { $net == "NULL" || [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    puts $out [join [list pin [$mterm getName] [$mterm getIoType] [$net getName] [$net getSigType]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net != "NULL" } {
    puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName] [$net getSigType]] \t]
  }
}
puts $out "end\t[llength [$block getInsts]]"
close $out
