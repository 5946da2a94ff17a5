# Antenna fallback after the diode rounds of a detailed route.
# A net whose violation outlives the diode rounds keeps a long wire on the
# layer that breaks the rule, joined to the gate below the diodes' layer: in
# R17 and in the next build the reset net of line reader 3's words_left[2]
# kept a ratio of 322.8 on Metal2 against 200 through three rounds, each of
# which added a diode that the router joined on Metal3. Each violating gate
# pin is then driven by its own buffer at the pin, so that its wire is short,
# and the long wire ends on the buffer's input, whose gate area is 2.2 times
# that of a register's reset pin.
#
# antenna_violations report: the (net pin) pairs that a check_antennas report
# marks VIOLATED
proc antenna_violations { report } {
  set pairs {}
  set net ""
  set pin ""
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net] } {
      set pin ""
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
    } elseif { [string match *VIOLATED* $line] && $pin != "" } {
      set key [list $net $pin]
      if { $key ni $pairs } {
        lappend pairs $key
      }
    }
  }
  close $file
  return $pairs
}

# antenna_buffers report cell: one buffer of kind cell in front of each
# violating pin; returns the nets whose wires must be routed again. Call it
# between global_route -start_incremental and -end_incremental.
proc antenna_buffers { report cell } {
  set block [ord::get_db_block]
  set touched {}
  set count 0
  foreach pair [antenna_violations $report] {
    lassign $pair net_name pin_name
    set pin [get_pins -quiet $pin_name]
    if { [llength $pin] != 1 } {
      utl::error FLW 974 "antenna fallback: pin $pin_name of $net_name not found"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set units [$block getDbUnitsPerMicron]
    set name antenna_buffer_[incr ::antenna_buffer_count]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -buffer_name $name -net_name ${name}_net
    # the new buffer drives the pin now; insert_buffer may add a number to
    # the names that it is given
    set load_net [[sta::sta_to_db_pin $pin] getNet]
    set buffer ""
    foreach iterm [$load_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer == "" || [[$buffer getMaster] getName] != $cell } {
      utl::error FLW 975 "antenna fallback: no $cell drives $pin_name after insert_buffer"
    }
    foreach iterm [$buffer getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
        lappend touched [[$iterm getNet] getName]
      }
    }
    set name [$buffer getName]
    incr count
    utl::info FLW 973 "antenna fallback: $name ($cell) drives $pin_name of $net_name"
  }
  return [lsort -unique $touched]
}
set ::antenna_buffer_count 0
