# usage: ECO_START=6_final.odb ECO_FINAL=6_final.odb ECO_CELLS=cells.txt
#        openroad -no_init -exit eco/new_cells.tcl
# Lists the cells of the ECO's database that the start lacks, fill aside,
# with their masters and boxes in um, for the layout picture and the record.
read_db $::env(ECO_START)
set start {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set start [$inst getName] 1
}
set final [odb::dbDatabase_create]
odb::read_db $final $::env(ECO_FINAL)
set block [[$final getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set out [open $::env(ECO_CELLS) w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $start [$inst getName]] || [string match "sg13g2_fill*" $master] } {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" [$inst getName] $master \
    [expr { double([$box xMin]) / $units }] [expr { double([$box yMin]) / $units }] \
    [expr { double([$box xMax]) / $units }] [expr { double([$box yMax]) / $units }]]
  incr count
}
close $out
puts "new cells: $count"
