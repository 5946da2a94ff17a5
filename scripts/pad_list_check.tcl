# usage: tclsh scripts/pad_list_check.tcl pad_list.csv
set leads 84
set pairs {core 7 io 5}
set analog_pads 8

set path [lindex $argv 0]
if { $argc != 1 || ![file exists $path] } {
  puts "pad list check: FAIL (no pad list $path)"
  exit 1
}

set file [open $path]
set header [split [gets $file] ,]
set columns {lead side order pad cell net function bond_x_um bond_y_um}
if { $header != $columns } {
  puts "pad list check: FAIL (header [join $header ,], expected [join $columns ,])"
  exit 1
}

set problems {}
set rows 0
array set count {}
while { [gets $file line] >= 0 } {
  incr rows
  set fields [split $line ,]
  if { [llength $fields] != [llength $columns] } {
    lappend problems "row $rows has [llength $fields] fields: $line"
    continue
  }
  lassign $fields lead side order pad cell net function x y
  if { ![string is integer -strict $lead] || $lead < 1 || $lead > $leads } {
    lappend problems "row $rows: lead \"$lead\" is not one of 1 to $leads"
    continue
  }
  if { ![string is double -strict $x] || ![string is double -strict $y] } {
    lappend problems "lead $lead: bond pad centre \"$x $y\" is not a coordinate"
  }
  if { [lsearch {north east south west} $side] < 0 } {
    lappend problems "lead $lead: side \"$side\""
  }
  lappend seen($lead) $pad
  lappend instances($pad) $lead
  incr count($function)
}
close $file

# every lead once, every pad on one lead
for { set lead 1 } { $lead <= $leads } { incr lead } {
  if { ![info exists seen($lead)] } {
    lappend problems "lead $lead is missing"
  } elseif { [llength $seen($lead)] > 1 } {
    lappend problems "lead $lead appears [llength $seen($lead)] times ([join $seen($lead) {, }])"
  }
}
foreach pad [array names instances] {
  if { [llength $instances($pad)] > 1 } {
    lappend problems "$pad is on leads [join $instances($pad) {, }]"
  }
}

# supplies as the specification counts them
foreach {group expected} $pairs {
  set label [dict get {core core io I/O} $group]
  foreach function [list "$label supply" "$label ground"] {
    set found [expr { [info exists count($function)] ? $count($function) : 0 }]
    if { $found != $expected } {
      lappend problems "$found pads of $function, the specification has $expected"
    }
  }
}
set analog 0
foreach function {"analog supply" "analog ground"} {
  if { [info exists count($function)] } {
    incr analog $count($function)
  }
}
if { $analog != $analog_pads } {
  lappend problems "$analog analog supply pads, the specification has $analog_pads"
}

foreach problem $problems {
  puts "pad list check: $problem"
}
if { [llength $problems] > 0 } {
  puts "pad list check: FAIL $path"
  exit 1
}
set summary {}
foreach function [lsort [array names count]] {
  lappend summary "$count($function) $function"
}
puts "pad list check: PASS $rows leads, [join $summary {, }]"
