# one corner of the capture-mode hold report, run by scripts/capture_timing.sh
foreach name {CAPTURE_DATABASE CAPTURE_SPEF CAPTURE_SDC CAPTURE_LIBS CAPTURE_CORNER CAPTURE_REPORT} {
  if {![info exists ::env($name)]} {
    puts "capture timing: $name is not set"
    exit 1
  }
}
set corner $::env(CAPTURE_CORNER)

# design and parasitics
suppress_message STA 1212
suppress_message STA 1214
foreach library $::env(CAPTURE_LIBS) {
  read_liberty $library
}
read_db $::env(CAPTURE_DATABASE)
# sign-off writes its SPEF with its own divider, which the reader must be given
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CAPTURE_SPEF)] 1]
read_spef $::env(CAPTURE_SPEF)
sta::set_path_divider /

# constraints with the masked checks left in
set ::clock_tree_built 1
set ::env(CAPTURE_UNMASKED) 1
uplevel #0 [list source $::env(CAPTURE_SDC)]
if {![info exists ::capture_masks] || [llength $::capture_mask_pins] == 0} {
  puts "capture timing: $::env(CAPTURE_SDC) defines no capture masks"
  exit 1
}
set masked {}
foreach pin $::capture_mask_pins {
  dict set masked [get_full_name $pin] 1
}

# clock roots
# every register below a root is found by walking its tree through buffers,
# inverters, delay cells and clock gates. The out_clk walk stops at the two
# root muxes, so that each register gets one root.
set block [ord::get_db_block]
set root_muxes {u_core.u_word_clock_mux.u_cell u_core.u_spi_clock_mux.u_cell}
set root_of {}

proc walk_tree {net root} {
  global root_of root_muxes
  set pending [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      set name [$instance getName]
      set master [[$instance getMaster] getName]
      if {$name in $root_muxes} {
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
        dict set root_of $name $root
        continue
      }
      foreach output [$instance getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
}

foreach {root instance pin} {
  word_root u_core.u_word_clock_mux.u_cell X
  spi_root u_core.u_spi_clock_mux.u_cell X
  out_clk u_pad_out_clk p2c
} {
  set found [$block findInst $instance]
  if {$found eq "NULL"} {
    puts "capture timing: clock root $instance is not in the database"
    exit 1
  }
  walk_tree [[$found findITerm $pin] getNet] $root
}
set registers [llength [all_registers -cells]]
puts "$corner: [dict size $root_of] clock sinks below the three roots, $registers registers and latches"

proc root_of_pin {pin} {
  global root_of
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  if {[dict exists $root_of $name]} {
    return [dict get $root_of $name]
  }
  return none
}

# hold misses
set report [open $::env(CAPTURE_REPORT) w]
puts $report "endpoint\tslack_ns\tstartpoint\tlaunch_root\tcapture_root\tmasked"
set misses 0
set crossing 0
set covered 0
set uncovered 0
set worst_unmasked ""
foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
  set slack [expr {[$end slack] * 1e9}]
  if {$slack >= 0.0} {
    continue
  }
  set endpoint [$end pin]
  set startpoint [sta::get_property $end startpoint]
  set launch [root_of_pin $startpoint]
  set capture [root_of_pin $endpoint]
  set name [get_full_name $endpoint]
  set is_masked [dict exists $masked $name]
  incr misses
  if {$launch ne $capture && $launch ni {port none} && $capture ne "none"} {
    incr crossing
  }
  if {$is_masked} {
    incr covered
  } else {
    incr uncovered
    if {$worst_unmasked eq "" || $slack < $worst_unmasked} {
      set worst_unmasked $slack
    }
    puts "$corner: not masked: $name [format %.3f $slack] ns from [get_full_name $startpoint] ($launch to $capture)"
  }
  puts $report [join [list $name [format %.3f $slack] [get_full_name $startpoint] $launch $capture [expr {$is_masked ? "yes" : "no"}]] \t]
}
close $report

# summary
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "%s: worst setup %.3f ns, worst hold %.3f ns with the masked checks kept" $corner $worst_setup $worst_hold]
puts "$corner: [llength $::capture_mask_pins] masked D inputs"
puts "$corner: $misses hold misses, $crossing between roots, $covered masked, $uncovered not masked"
puts "CAPTURE CORNER DONE $corner $misses $covered $uncovered"
