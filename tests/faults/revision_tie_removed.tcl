# deliberate test bug: removes the unused tie-low cell of REVISION bit 9 from the placed database, as dead-logic removal would
set results build/flow/results/ihp-sg13g2/mookaite_chip/base
read_db $results/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [regexp {gen_revision\\?\[9\\?\]\.u_bit\.u_tie_lo$} [$inst getName]] } {
    set net [[$inst findITerm L_LO] getNet]
    if { $net != "NULL" } {
      $net setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}
write_db $results/3_place.odb
exit
