# deliberate test bug: draws a TopMetal1 wire on one signal net of the routed database
set results build/flow/results/ihp-sg13g2/mookaite_chip/base
read_db $results/6_final.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    break
  }
}
set iterm [lindex [$net getITerms] 0]
lassign [[$iterm getInst] getLocation] x y
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[[ord::get_db] getTech] findLayer TopMetal1] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr { $x + 20000 }] $y
$encoder end
write_db $results/6_final.odb
exit
