# usage: CHECK=reference|lef|liberty|netlist|spef|sdc FILE=VIEW openroad -no_init -exit scripts/handoff_check.tcl
# reference takes DB and writes FILE; every other check takes REFERENCE and CELL,
# netlist also INSTANCES (logic or all), netlist, spef and sdc also LEFS,
# spef and sdc also NETLIST, sdc also LIBERTY
set check $::env(CHECK)
set view $::env(FILE)
set problems {}

proc fail { message } {
  puts "handoff check: FAIL $message"
  exit 1
}

proc micron { value } {
  return [format "%.3f" [expr { $value / 1000.0 }]]
}

proc direction { text } {
  return [string tolower $text]
}

# figures of the final database that every view is held to
if { $check == "reference" } {
  read_db $::env(DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set file [open $view.partial w]
  puts $file "design [$block getName] [micron [$die dx]] [micron [$die dy]]"
  foreach bterm [$block getBTerms] {
    puts $file "pin [$block getName] [$bterm getName] [direction [$bterm getIoType]] [direction [$bterm getSigType]]"
  }

  # instance counts with and without the cells that only the layout needs
  set all 0
  set logic 0
  set bond 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    incr all
    if { [string match "COVER*" $type] } {
      incr bond
    }
    if { [string match "BLOCK*" $type] } {
      dict set macros [$master getName] $master
    }
    set physical 0
    foreach pattern {COVER* RING PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
      if { [string match $pattern $type] } {
        set physical 1
      }
    }
    if { !$physical } {
      incr logic
    }
  }

  # nets without a wire, which an extraction cannot see
  foreach net [$block getNets] {
    if { [lsearch {POWER GROUND} [$net getSigType]] < 0 && [$net getWire] == "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      puts $file "unwired [string map {\\ {}} [$net getName]]"
    }
  }
  puts $file "instances all $all"
  puts $file "instances logic $logic"
  puts $file "bond_pads $bond"

  # the front end's master as the flow read it
  set master [dict get $macros coax_frontend]
  puts $file "design coax_frontend [micron [$master getWidth]] [micron [$master getHeight]]"
  foreach mterm [$master getMTerms] {
    puts $file "pin coax_frontend [$mterm getName] [direction [$mterm getIoType]] [direction [$mterm getSigType]]"
  }
  close $file
  file rename -force $view.partial $view
  puts "handoff check: reference of [$block getName] written, $all instances, $logic without physical cells, $bond bond pads"
  exit
}

if { ![file exists $view] } {
  fail "$check: $view does not exist"
}

# expected figures
set cell $::env(CELL)
if { ![file exists $::env(REFERENCE)] } {
  fail "$check: reference $::env(REFERENCE) does not exist"
}
set unwired {}
set file [open $::env(REFERENCE)]
while { [gets $file line] >= 0 } {
  switch [lindex $line 0] {
    design { set size([lindex $line 1]) [lrange $line 2 3] }
    pin { lassign [lrange $line 1 end] design name io type; dict set pins($design) $name [list $io $type] }
    instances { set instances([lindex $line 1]) [lindex $line 2] }
    bond_pads { set bond_pads [lindex $line 1] }
    unwired { dict set unwired [lindex $line 1] 1 }
  }
}
close $file
if { ![info exists pins($cell)] || ![info exists size($cell)] } {
  fail "$check: reference has no pins of $cell"
}
set expected $pins($cell)

# names on both sides, and directions of all but the supplies where the view
# gives them; supply ports are inout in a netlist and input in the database
proc compare_pins { found directions } {
  upvar expected expected problems problems cell cell
  foreach name [dict keys $expected] {
    if { ![dict exists $found $name] } {
      lappend problems "pin $name of $cell is missing"
    } elseif { $directions && [lsearch {power ground} [lindex [dict get $expected $name] 1]] < 0
               && [dict get $found $name] != [lindex [dict get $expected $name] 0] } {
      lappend problems "pin $name is [dict get $found $name], the database has [lindex [dict get $expected $name] 0]"
    }
  }
  foreach name [dict keys $found] {
    if { ![dict exists $expected $name] } {
      lappend problems "pin $name is not in the database"
    }
  }
}

proc read_libraries { } {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}

# a view that its reader rejects fails the check by name
proc read_view { command } {
  if { [catch { uplevel #0 $command } error] } {
    fail "$::check: $::view cannot be read ($error)"
  }
}

# abstract: the master's size and every pin with a shape
if { $check == "lef" } {
  read_lef [lindex $::env(LEFS) 0]
  read_view [list read_lef $view]
  set master [[ord::get_db] findMaster $cell]
  if { $master == "NULL" } {
    fail "lef: $view has no macro $cell"
  }
  set found {}
  foreach mterm [$master getMTerms] {
    dict set found [$mterm getName] [direction [$mterm getIoType]]
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if { $shapes == 0 } {
      lappend problems "pin [$mterm getName] has no shape"
    }
  }
  compare_pins $found 1
  set drawn [list [micron [$master getWidth]] [micron [$master getHeight]]]
  if { $drawn != $size($cell) } {
    lappend problems "macro is $drawn um, the database has $size($cell)"
  }
  set summary "[dict size $found] pins, [join $drawn { by }] um"
}

# timing model: one cell and its pins, supplies included
if { $check == "liberty" } {
  read_view [list read_liberty $view]
  set cells [get_lib_cells -quiet */$cell]
  if { [llength $cells] != 1 } {
    fail "liberty: $view has [llength $cells] cells named $cell"
  }
  set found {}
  set iterator [[lindex $cells 0] liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    set bits [list $port]
    if { [$port is_bus] } {
      set bits {}
      set members [$port member_iterator]
      while { [$members has_next] } {
        lappend bits [$members next]
      }
    }
    foreach bit $bits {
      dict set found [get_name $bit] [get_property $bit direction]
    }
  }

  # analog pins are inputs in Liberty and inout in LEF, so names are compared alone
  compare_pins $found 0
  set summary "cell $cell with [dict size $found] pins"
}

# netlist: one flat module that links, its ports and instances
if { $check == "netlist" } {
  set modules 0
  set file [open $view]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*module\s} $line] } {
      incr modules
    }
  }
  close $file
  if { $modules != 1 } {
    lappend problems "$modules modules, the flat netlist has one"
  }
  read_libraries
  read_view [list read_verilog $view]
  read_view [list link_design $cell]
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    dict set found [$bterm getName] [direction [$bterm getIoType]]
  }

  # without supply nets the netlist has no supply ports
  if { $::env(INSTANCES) == "logic" } {
    dict for {name figures} $expected {
      if { [lsearch {power ground} [lindex $figures 1]] >= 0 } {
        dict unset expected $name
      }
    }
  }
  compare_pins $found 1
  set count [llength [$block getInsts]]
  if { $count != $instances($::env(INSTANCES)) } {
    lappend problems "$count instances, the database has $instances($::env(INSTANCES))"
  }
  set summary "$modules module, [dict size $found] ports, $count instances"
}

# parasitics: every net in the SPEF is in the netlist, and every net with
# two or more pins in the netlist has its parasitics unless the database
# has no wire on it
if { $check == "spef" } {
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $cell
  set block [ord::get_db_block]
  set joined {}
  foreach net [$block getNets] {
    if { [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
      continue
    }
    set name [string map {\\ {}} [$net getName]]
    dict set joined $name [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  }

  set file [open $view]
  set section header
  set design ""
  set nets {}
  set open_net ""
  set unparsed 0
  while { [gets $file line] >= 0 } {
    if { [regexp {^\*DESIGN\s+"(.*)"} $line -> design] } {
      continue
    }
    if { $line == "*NAME_MAP" } {
      set section map
      continue
    }
    if { [regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key capacitance] } {
      set section nets
      if { $open_net != "" } {
        lappend problems "net $open_net has no *END"
      }
      if { [info exists map($key)] } {
        set open_net $map($key)
      } else {
        set open_net $key
      }
      if { ![string is double -strict $capacitance] } {
        incr unparsed
      }
      dict set nets $open_net 1
      continue
    }
    if { $line == "*END" } {
      set open_net ""
      continue
    }
    if { $section == "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> key name] } {
      set map($key) [string map {\\ {}} $name]
    }
  }
  close $file
  if { $open_net != "" } {
    lappend problems "the file ends inside net $open_net"
  }
  if { $unparsed > 0 } {
    lappend problems "$unparsed *D_NET lines without a capacitance"
  }
  if { $design != $cell } {
    lappend problems "design is \"$design\", not $cell"
  }
  set unknown 0
  foreach name [dict keys $nets] {
    if { ![dict exists $joined $name] } {
      incr unknown
      if { $unknown <= 5 } {
        lappend problems "net $name is not in the netlist"
      }
    }
  }
  set missing 0
  dict for {name count} $joined {
    if { $count >= 2 && ![dict exists $nets $name] && ![dict exists $unwired $name] } {
      incr missing
      if { $missing <= 5 } {
        lappend problems "net $name has no parasitics"
      }
    }
  }
  if { $unknown > 0 || $missing > 0 } {
    lappend problems "$unknown nets not in the netlist, $missing joined nets without parasitics"
  }
  set summary "[dict size $nets] nets of [dict size $joined] in the netlist, [dict size $unwired] without wires in the database"
}

# constraints: read against the netlist, every clock bound to a source and
# propagated, since the file is read for the routed design without the flow
if { $check == "sdc" } {
  foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
  }
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $cell

  set declared {}
  set file [open $view]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*create_(generated_)?clock\s.*-name\s+(\S+)} $line -> generated name] } {
      lappend declared $name
    }
  }
  close $file

  sta::redirect_string_begin
  set failed [catch { source $view } error]
  set messages [sta::redirect_string_end]
  if { $failed } {
    fail "sdc: $view stops with: $error"
  }
  foreach line [split $messages "\n"] {
    if { [regexp -nocase {warning|error} $line] } {
      lappend problems "reading it: $line"
    }
  }
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
    if { [llength [get_property $clock sources]] == 0 } {
      lappend problems "clock [get_name $clock] has no source in the netlist"
    }
    if { ![get_property $clock is_propagated] } {
      lappend problems "clock [get_name $clock] is ideal, not propagated"
    }
  }
  if { [lsort $clocks] != [lsort -unique $declared] || [llength $declared] == 0 } {
    lappend problems "clocks [lsort $clocks], the file declares [lsort -unique $declared]"
  }
  set summary "[llength $clocks] clocks ([join [lsort $clocks] {, }]), all propagated"
}

if { ![info exists summary] } {
  fail "unknown check $check"
}
foreach problem $problems {
  puts "handoff check: $problem"
}
if { [llength $problems] > 0 } {
  fail "$check: $view"
}
puts "handoff check: PASS $check [file tail $view], $summary"
