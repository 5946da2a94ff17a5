# usage: PLACED_DB=6_final.odb PAD_LIST=pad_list.csv openroad -no_init -exit scripts/pad_list.tcl
# writes the same rows as text beside the CSV (pad_list.txt)
set database $::env(PLACED_DB)
set output $::env(PAD_LIST)
set text_output [file rootname $output].txt
file delete $output $text_output
if { ![file exists $database] } {
  puts "pad list: FAIL ($database does not exist)"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# bond pads by the pad cell that they serve
foreach inst [$block getInsts] {
  if { [string match "COVER*" [[$inst getMaster] getType]] } {
    set bond([string range [$inst getName] [string length "IO_BOND_"] end]) $inst
  }
}

set functions {
  sg13g2_IOPadVdd {core supply}
  sg13g2_IOPadVss {core ground}
  sg13g2_IOPadIOVdd {I/O supply}
  sg13g2_IOPadIOVss {I/O ground}
  sg13g2_IOPadIn input
  sg13g2_IOPadOut4mA output
  sg13g2_IOPadOut16mA output
  sg13g2_IOPadTriOut16mA {tristate output}
}

# the front end's pin on an analog pad's net names what the pad carries
set analog_functions {avdd {analog supply} avss {analog ground} coax {coax input}}

set problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match "PAD*" [[$inst getMaster] getType]] || [[$inst getMaster] getType] == "PAD_SPACER" } {
    continue
  }
  set name [$inst getName]
  if { ![info exists bond($name)] } {
    lappend problems "$name has no bond pad"
    continue
  }
  set bond_pin [lindex [$bond($name) getITerms] 0]
  if { $bond_pin == "" || [$bond_pin getNet] == "NULL" } {
    lappend problems "the bond pad of $name is not connected"
    continue
  }
  set net [[$bond_pin getNet] getName]

  if { [dict exists $functions $master] } {
    set function [dict get $functions $master]
  } else {
    set function ""
    foreach iterm [[$bond_pin getNet] getITerms] {
      if { [[$iterm getInst] getName] == "u_frontend" } {
        set bus [lindex [split [[$iterm getMTerm] getName] {[}] 0]
        if { [dict exists $analog_functions $bus] } {
          set function [dict get $analog_functions $bus]
        }
      }
    }
    if { $function == "" } {
      lappend problems "$name ($master, net $net) has no known function"
      continue
    }
  }

  set box [$bond($name) getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set row [list $name $master $net $function $x $y]
  set cell [$inst getBBox]
  if { [$cell yMax] <= [$core yMin] } {
    lappend side(south) [linsert $row 0 $x]
  } elseif { [$cell yMin] >= [$core yMax] } {
    lappend side(north) [linsert $row 0 $x]
  } elseif { [$cell xMax] <= [$core xMin] } {
    lappend side(west) [linsert $row 0 $y]
  } else {
    lappend side(east) [linsert $row 0 $y]
  }
}

# lead 1 is the north end of the west side and leads count counter-clockwise;
# the order column follows each side as the specification lists it, south
# and north from west to east, east and west from south to north
set rows {}
set lead 0
foreach {name direction} {west -decreasing south -increasing east -increasing north -decreasing} {
  if { ![info exists side($name)] } {
    lappend problems "no pads on the $name side"
    continue
  }
  set pads [lsort -real $direction -index 0 $side($name)]
  set count [llength $pads]
  set index 0
  foreach pad $pads {
    incr lead
    incr index
    set order [expr { $direction == "-increasing" ? $index : $count + 1 - $index }]
    lassign $pad position instance master net function x y
    lappend rows [list $lead $name $order $instance $master $net $function [format "%.3f" $x] [format "%.3f" $y]]
  }
}
if { [llength $problems] > 0 } {
  foreach problem $problems {
    puts "pad list: $problem"
  }
  puts "pad list: FAIL"
  exit 1
}

file mkdir [file dirname $output]
set columns {lead side order pad cell net function bond_x_um bond_y_um}
set file [open $output.partial w]
puts $file [join $columns ,]
foreach row $rows {
  puts $file [join $row ,]
}
close $file

set format "%4s  %-5s  %5s  %-22s  %-22s  %-12s  %-15s  %9s  %9s"
set file [open $text_output.partial w]
puts $file [format $format {*}$columns]
foreach row $rows {
  puts $file [format $format {*}$row]
}
close $file
file rename -force $output.partial $output
file rename -force $text_output.partial $text_output
puts "pad list: $lead pads written to $output and $text_output"
