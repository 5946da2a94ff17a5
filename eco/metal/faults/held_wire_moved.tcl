# deliberate test bug: one Metal2 segment more on a net that the metal-only change did not route again
set final [expr { [info exists ::env(METAL_FINAL)] ? $::env(METAL_FINAL) :
                  "build/flow/results/ihp-sg13g2/mookaite_chip/bc_control/6_final.odb" }]
set rerouted [expr { [info exists ::env(METAL_REROUTED)] ? $::env(METAL_REROUTED) : "build/metal/bc_control/edit/rerouted.txt" }]
set file [open $rerouted]
set names [split [string trim [read $file]] \n]
close $file

read_db $final
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" && [$net getName] ni $names } {
    break
  }
}
set iterm [lindex [$net getITerms] 0]
lassign [[$iterm getInst] getLocation] x y
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[[ord::get_db] getTech] findLayer Metal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr { $y + 2000 }]
$encoder end
write_db $final
exit
