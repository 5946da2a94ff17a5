# usage: METAL_FINAL=6_final.odb METAL_USED=used_spares.txt METAL_MARKS=marks.txt
#        openroad -no_init -exit eco/metal/used_marks.tcl
# the used spares' masters and boxes in um, for the layout picture
read_db $::env(METAL_FINAL)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set used [open $::env(METAL_USED)]
set out [open $::env(METAL_MARKS) w]
set count 0
while { [gets $used line] >= 0 } {
  if { [string match "#*" $line] || [llength $line] < 2 } {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  if { $inst == "NULL" } {
    puts "used marks: [lindex $line 0] is not in $::env(METAL_FINAL)"
    exit 1
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr { double([$box xMin]) / $units }] [expr { double([$box yMin]) / $units }] \
    [expr { double([$box xMax]) / $units }] [expr { double([$box yMax]) / $units }]]
  incr count
}
close $out
close $used
if { $count == 0 } {
  puts "used marks: no used spare in $::env(METAL_USED)"
  exit 1
}
puts "used marks: $count spares"
