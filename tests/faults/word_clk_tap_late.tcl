# deliberate test bug: four delay cells ahead of one word_clk tap in the routed database
set results build/flow/results/ihp-sg13g2/mookaite_chip/base
read_db $results/6_final.odb
set block [ord::get_db_block]
set tap ""
foreach inst [$block getInsts] {
  if { [string match word_clk_tap_* [$inst getName]] && [[$inst getMaster] getName] == "sg13g2_buf_8" } {
    set tap $inst
    break
  }
}
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set pin [$tap findITerm A]
for { set i 0 } { $i < 4 } { incr i } {
  set cell [odb::dbInst_create $block $master late_tap_$i]
  set net [odb::dbNet_create $block late_tap_${i}_out]
  [$cell findITerm A] connect [$pin getNet]
  [$cell findITerm X] connect $net
  $pin disconnect
  $pin connect $net
  $cell setLocation {*}[$tap getLocation]
  $cell setPlacementStatus PLACED
}
global_connect
write_db $results/6_final.odb
exit
