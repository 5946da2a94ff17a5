# writes the outline of every placed instance and blockage of DB to SHAPES, for placement_picture.py
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  set kind cell
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master isPad] } {
    set kind pad
  } elseif { [string match *Filler* $name] || [string match *Corner* $name] } {
    set kind padfill
  } elseif { [string match bondpad* $name] } {
    set kind bond
  } elseif { [string match *u_cdr* [$inst getName]] } {
    set kind cdr
  } elseif { [string match *u_line_writer* [$inst getName]] || [$inst getGroup] != "NULL" } {
    set kind writer
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
exit
