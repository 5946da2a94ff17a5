# deliberate test bug: moves spare island 00 onto the median of link 0's CDR registers in the placed database
set results build/flow/results/ihp-sg13g2/mookaite_chip/base
read_db $results/3_place.odb
set block [ord::get_db_block]

# the median of link 0's CDR registers lies inside its largest group
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if { [string match "u_core.u_link0.u_cdr.*" [$inst getName]] && [string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set x [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]]
set y [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]

# whole rows and sites, so that the island keeps its shape
set cells {}
foreach inst [$block getInsts] {
  if { [string match "spare_00_*" [$inst getName]] } {
    lappend cells $inst
  }
}
set site [[lindex [$block getRows] 0] getSite]
set anchor [[lindex $cells 0] getBBox]
set dx [expr { (($x - [$anchor xMin]) / [$site getWidth]) * [$site getWidth] }]
set dy [expr { (($y - [$anchor yMin]) / (2 * [$site getHeight])) * 2 * [$site getHeight] }]
foreach inst $cells {
  lassign [$inst getLocation] cell_x cell_y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { $cell_x + $dx }] [expr { $cell_y + $dy }]
  $inst setPlacementStatus FIRM
}
write_db $results/3_place.odb
exit
