# deliberate test bug: removes from the placed database the spare island that alone serves the most logic cells outside the CDR boxes
set results build/flow/results/ihp-sg13g2/mookaite_chip/base
read_db $results/3_place.odb
set block [ord::get_db_block]
set reach [expr { 150 * [$block getDbUnitsPerMicron] }]

proc grow { name box } {
  upvar $name bounds
  if { ![info exists bounds] } {
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $bounds xmin ymin xmax ymax
  set bounds [list [expr { min($xmin, [$box xMin]) }] [expr { min($ymin, [$box yMin]) }] \
                   [expr { max($xmax, [$box xMax]) }] [expr { max($ymax, [$box yMax]) }]]
}

# island and CDR boxes
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(spare_[0-9]+)_} $name -> island] } {
    lappend cells($island) $inst
    grow island_box($island) [$inst getBBox]
  } elseif { [[$inst getMaster] getType] == "CORE" } {
    lappend logic $inst
    if { [regexp {^u_core\.u_link([0-3])\.u_cdr\.} $name -> link] && [string match "sg13g2_sdf*" [[$inst getMaster] getName]] } {
      grow cdr_box($link) [$inst getBBox]
    }
  }
}

# logic cells outside the CDR boxes that only one island reaches
foreach island [array names island_box] {
  set alone($island) 0
}
foreach inst $logic {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set inside 0
  foreach link [array names cdr_box] {
    lassign $cdr_box($link) xmin ymin xmax ymax
    if { $x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax } {
      set inside 1
    }
  }
  if { $inside } {
    continue
  }
  set near {}
  foreach island [array names island_box] {
    lassign $island_box($island) xmin ymin xmax ymax
    set dx [expr { $x < $xmin ? $xmin - $x : ($x > $xmax ? $x - $xmax : 0) }]
    set dy [expr { $y < $ymin ? $ymin - $y : ($y > $ymax ? $y - $ymax : 0) }]
    if { hypot($dx, $dy) <= $reach } {
      lappend near $island
    }
  }
  if { [llength $near] == 1 } {
    incr alone([lindex $near 0])
  }
}
set victim ""
foreach island [array names alone] {
  if { $victim == "" || $alone($island) > $alone($victim) } {
    set victim $island
  }
}
puts "removing $victim, the only island within 150 um of $alone($victim) logic cells"

foreach inst $cells($victim) {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [string match "${victim}_low_*" [$net getName]] } {
      set nets([$net getName]) $net
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach name [array names nets] {
  odb::dbNet_destroy $nets($name)
}
write_db $results/3_place.odb
exit
