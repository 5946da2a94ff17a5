# usage: tclsh scripts/handoff_sdc.tcl constraints/MODE.sdc OUTPUT
proc fail { message } {
  puts "handoff sdc: FAIL $message"
  exit 1
}

if { [llength $argv] != 2 } {
  fail "usage: handoff_sdc.tcl constraints/MODE.sdc OUTPUT"
}
lassign $argv source output
file delete $output

# the routed design as sign-off reads it: the clock tree is built, and no
# switch of the flow or of a script is set
set routed [interp create -safe]
$routed eval { set ::clock_tree_built 1; array set ::env {} }

# a command that reads a switch, or a variable set from one
set switches {::clock_tree_built ::env(}
proc reads_switch { command } {
  foreach name $::switches {
    if { [string first $name $command] >= 0 } {
      return 1
    }
  }
  return 0
}

proc unindent { body } {
  set lines {}
  foreach line [split [string trim $body "\n"] "\n"] {
    regsub {^  } $line {} line
    lappend lines $line
  }
  return [join $lines "\n"]
}

set file [open $source]
set text [read $file]
close $file

# top-level commands, each with the comment lines just above it; a switch's
# comment explains the switch and goes with it
set written {}
set comments {}
set command ""
foreach line [split $text "\n"] {
  if { $command == "" && [regexp {^\s*#} $line] } {
    lappend comments $line
    continue
  }
  if { $command == "" && [string trim $line] == "" } {
    lappend written {*}$comments $line
    set comments {}
    continue
  }
  append command $line "\n"
  if { ![info complete $command] } {
    continue
  }

  if { ![reads_switch $command] } {
    lappend written {*}$comments [string trimright $command "\n"]
  } elseif { [regexp {^\s*set\s+(\w+)\s} $command -> name] } {
    if { [catch { $routed eval $command } error] } {
      fail "$source: [string trimright $command] stops with: $error"
    }
    lappend switches "\$$name"
  } elseif { ![catch { llength $command } words] && $words == 3 && [lindex $command 0] == "if" } {
    if { [catch { $routed eval [list expr [lindex $command 1]] } taken] } {
      fail "$source: the condition [lindex $command 1] stops with: $taken"
    }
    if { $taken } {
      lappend written [unindent [lindex $command 2]]
    }
  } else {
    fail "$source: a switch is read by a command other than set or if without else: [string trimright $command]"
  }
  set comments {}
  set command ""
}
if { $command != "" } {
  fail "$source ends inside a command"
}
lappend written {*}$comments

# a switch read inside a resolved body would still depend on the flow
set result [string trimright [join $written "\n"] "\n"]
if { [reads_switch $result] } {
  fail "$source: a switch is still read after resolving"
}
set file [open $output.partial w]
puts $file $result
close $file
file rename -force $output.partial $output
puts "handoff sdc: [file tail $output] written from $source"
