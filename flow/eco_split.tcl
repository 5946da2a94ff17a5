# Load and slew misses for the routed repair stage, on the flow's extraction.
# A net whose driver exceeds its capacitance limit, or whose loads see more
# slew than theirs, is split: the loads farther from the driver than the
# median distance get a sg13g2_buf_4 at the centre of their box, so that the
# driver's wire ends at that buffer. A net with one load gets the
# sg13g2_buf_4 beside its driver instead, which then drives the whole wire:
# in R104 three gates already at their largest size drove one load each across
# an SRAM row, 270 to 540 um away, at up to 2.665 ns of slew against 2.507 ns. Nets of the pad cells are left alone, as
# sign-off holds the pads' loads to their own tables. A net is left whole when
# the far loads' setup slack at the slow corner is under ECO_SPLIT_SETUP (ns,
# default 0.3), since the buffer adds about 0.15 ns to them.
# eco_split_nets: the nets to route again. Call it between
# global_route -start_incremental and -end_incremental.
proc eco_violating_nets {} {
  set nets {}
  foreach kind {-max_capacitance -max_slew} {
    sta::redirect_string_begin
    report_check_types $kind -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
        set pin [get_pins -quiet $name]
        if { [llength $pin] != 1 } {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if { [llength $net] == 1 && [lsearch -exact $nets [get_full_name $net]] < 0 } {
          lappend nets [get_full_name $net]
        }
      }
    }
  }
  return $nets
}

proc eco_split_nets {} {
  if { ![info exists ::env(ECO_SPLIT_SETUP)] } {
    set ::env(ECO_SPLIT_SETUP) 0.3
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set touched {}
  set count 0
  foreach name [eco_violating_nets] {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { $driver == "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0
         || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]] } {
      utl::warn FLW 980 "eco: $name misses its load or slew limit but has no driver cell and no load to split"
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy

    # one load: a buffer beside the driver
    if { [llength $loads] == 1 } {
      set load [lindex $loads 0]
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      incr count
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list [expr { double($dx) / $units }] [expr { double($dy) / $units }]] \
        -buffer_name eco_split_$count -net_name eco_split_${count}_net
      lappend touched $name [[$load getNet] getName]
      utl::info FLW 1260 [format "eco: %s driven through a sg13g2_buf_4 beside its driver, its one load %.0f um away" $name \
        [expr { double(abs([lindex [[$load getInst] getLocation] 0] - $dx) + abs([lindex [[$load getInst] getLocation] 1] - $dy)) / $units }]]
      continue
    }
    set ranked [lsort -real -index 1 [lmap iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      list $iterm [expr { abs($x - $dx) + abs($y - $dy) }] $x $y
    }]]
    set far [lrange $ranked [expr { [llength $ranked] / 2 }] end]
    set pins {}
    set xs {}
    set ys {}
    set slack 1e9
    foreach entry $far {
      lassign $entry iterm distance x y
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend pins $pin
      lappend xs $x
      lappend ys $y
      set slack [expr { min($slack, [get_property $pin slack_max]) }]
    }
    if { $slack < $::env(ECO_SPLIT_SETUP) } {
      utl::warn FLW 981 [format "eco: %s misses its load or slew limit, but its far loads have %.3f ns of setup: not split" $name $slack]
      continue
    }
    set cx [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $units }]
    set cy [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $units }]
    incr count
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list $cx $cy] \
      -buffer_name eco_split_$count -net_name eco_split_${count}_net
    lappend touched $name [[[lindex $far 0 0] getNet] getName]
    utl::info FLW 982 [format "eco: %s split, %d of %d loads behind a sg13g2_buf_4 (setup %.3f ns)" $name [llength $far] [llength $loads] $slack]
  }
  return [lsort -unique $touched]
}
