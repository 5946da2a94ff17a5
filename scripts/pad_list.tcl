# usage: openroad -no_init -exit scripts/pad_list.tcl
# PLACED_DB and PAD_LIST override the defaults below
set root [file dirname [file dirname [file normalize [info script]]]]
set database $root/build/flow/results/ihp-sg13g2/mookaite_chip/base/3_place.odb
if { [info exists ::env(PLACED_DB)] } {
  set database $::env(PLACED_DB)
}
set output $root/build/handoff/pad_list.csv
if { [info exists ::env(PAD_LIST)] } {
  set output $::env(PAD_LIST)
}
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
  if { [string match "bondpad*" [[$inst getMaster] getName]] } {
    set bond([string range [$inst getName] [string length "IO_BOND_"] end]) $inst
  }
}

# pad cells by side
set problems {}
foreach inst [$block getInsts] {
  if { ![string match "sg13g2_IOPad*" [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set signal [string range $name [string length "u_pad_"] end]
  set pad_pin [$inst findITerm pad]
  if { $pad_pin != "NULL" && [$pad_pin getNet] != "NULL" } {
    foreach bterm [[$pad_pin getNet] getBTerms] {
      set signal [$bterm getName]
    }
  }
  if { ![info exists bond($name)] } {
    lappend problems "$name has no bond pad"
    continue
  }
  set box [$bond($name) getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set cell [$inst getBBox]
  if { [$cell yMax] <= [$core yMin] } {
    lappend side(south) [list $x $name $signal $x $y]
  } elseif { [$cell yMin] >= [$core yMax] } {
    lappend side(north) [list $x $name $signal $x $y]
  } elseif { [$cell xMax] <= [$core xMin] } {
    lappend side(west) [list $y $name $signal $x $y]
  } else {
    lappend side(east) [list $y $name $signal $x $y]
  }
}

# leads count counter-clockwise from the north end of the west side; the
# order column follows each row as the specification lists it, south and
# north from west to east, east and west from south to north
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
    lassign $pad position instance signal x y
    lappend rows [format "%d,%s,%d,%s,%s,%.3f,%.3f" $lead $name $order $instance $signal $x $y]
  }
}
if { $lead != 84 } {
  lappend problems "$lead bonded pads, not the package's 84 leads"
}
if { [llength $problems] > 0 } {
  foreach problem $problems {
    puts "pad list: $problem"
  }
  puts "pad list: FAIL"
  exit 1
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file "lead,side,order,pad,signal,bond_x_um,bond_y_um"
foreach row $rows {
  puts $file $row
}
close $file
puts "pad list: 84 pads written to $output"
