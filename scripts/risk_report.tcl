# usage: DB=6_final.odb SPEF=slow_1p08V_125C.spef CORNER=slow|fast openroad -no_init -threads 2 -exit scripts/risk_report.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/chip_timing.tcl

proc fail { message } {
  puts "risk report $::corner: FAIL ($message)"
  exit 1
}

set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "" }]
if { $corner ni {slow fast} } {
  fail "CORNER must be slow or fast"
}
foreach name {DB SPEF} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    fail "$name is not set or cannot be read"
  }
}

suppress_message STA 1214
foreach library [corner_libraries $root $corner] {
  read_liberty $library
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
puts "risk report $corner: [file tail $::env(DB)] with [file tail $::env(SPEF)]"

# nets that the extraction leaves without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { [regexp -all {Found \d+} $annotation] != 2 } {
  fail "report_parasitic_annotation gave no counts"
}

# a port's own net, to its pad and bond pad, has no wire; a data net without
# parasitics would time as a zero wire, so it stops the report
set block [ord::get_db_block]
set clock_nets {}
set untimed_nets {}
foreach line [lrange [split $annotation \n] 1 end] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  if { [regexp {^(.*)/([^/]+)$} $name -> instance terminal] } {
    set driver [[$block findInst $instance] findITerm $terminal]
  } else {
    set driver [$block findBTerm $name]
  }
  set net [$driver getNet]
  if { $net == "NULL" } {
    continue
  }
  set wired 0
  set clocked 0
  set timed 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(PAD|COVER)} [[[$iterm getInst] getMaster] getType]] } {
      set wired 1
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if { [llength [get_property $pin clocks]] } {
      set clocked 1
    } elseif { [string is double -strict $slack] && abs($slack) < 1e3 } {
      set timed 1
    }
  }
  if { !$wired } {
    continue
  }
  if { $clocked } {
    dict set clock_nets [$net getName] 1
  } elseif { $timed } {
    fail "data net [$net getName] has no parasitics"
  } else {
    dict set untimed_nets [$net getName] 1
  }
}
puts "clock nets without full parasitics: [expr { [dict size $clock_nets] ? [join [lsort [dict keys $clock_nets]] {, }] : {none} }]"
puts "untimed nets without parasitics: [expr { [dict size $untimed_nets] ? [join [lsort [dict keys $untimed_nets]] {, }] : {none} }]"

proc ns { seconds } {
  return [format %.3f [expr { $seconds * 1e9 }]]
}

# worst path of a search; the timer frees its paths at the next search, so
# only figures are kept
proc worst { label args } {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if { [llength $ends] == 0 } {
    fail "$label: no path found"
  }
  set worst_end ""
  foreach end $ends {
    if { $worst_end == "" || [$end slack] < [$worst_end slack] } {
      set worst_end $end
    }
  }
  if { abs([$worst_end slack]) > 1e-6 } {
    fail "$label: unconstrained"
  }
  set start [get_property $worst_end startpoint]
  return [dict create slack [ns [$worst_end slack]] start [get_full_name $start] \
            end [get_full_name [$worst_end pin]] register [get_full_name [[$worst_end pin] instance]] \
            arrival [ns [$worst_end data_arrival_time]]]
}

proc slack_of { label args } {
  return [dict get [worst $label {*}$args] slack]
}

set misses {}
proc note { label slack } {
  if { $slack < 0 } {
    lappend ::misses "$label $slack ns"
  }
  return $slack
}

set registers {}
foreach cell [all_registers -cells] {
  lappend registers [get_full_name $cell] $cell
}

proc registers_named { prefixes } {
  set found {}
  foreach {name cell} $::registers {
    foreach prefix $prefixes {
      if { [string first $prefix $name] == 0 } {
        lappend found $cell
        break
      }
    }
  }
  return $found
}

proc data_pins { cells } {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin lib_pin_name] == "D" } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# notch: sample buses from the front end's pins to the cdr input registers
for { set link 0 } { $link < 4 } { incr link } {
  set cdr u_core.u_link$link.u_cdr
  set input_registers [registers_named [list $cdr.sample_word]]
  set samples [get_pins u_frontend/sample$link*]
  if { [llength $samples] != 70 || [llength $input_registers] != 70 } {
    fail "link $link: [llength $samples] sample pins and [llength $input_registers] input registers, not 70 of each"
  }

  set ends [find_timing_paths -through $samples -path_delay max -group_path_count 100 -endpoint_path_count 1]
  set reached [lsort -unique [lmap end $ends { get_full_name [[$end pin] instance] }]]
  if { $reached != [lsort [lmap cell $input_registers { get_full_name $cell }]] } {
    fail "link $link: the sample pins reach [llength $reached] registers, not exactly its 70 input registers"
  }

  set setup [worst "notch link $link setup" -through $samples -path_delay max]
  set hold [worst "notch link $link hold" -through $samples -path_delay min]
  puts [format "notch link %d: setup %s ns (%s to %s, arrival %s ns), hold %s ns (%s)" $link \
    [note "notch link $link setup" [dict get $setup slack]] [dict get $setup start] [dict get $setup end] \
    [dict get $setup arrival] [note "notch link $link hold" [dict get $hold slack]] [dict get $hold end]]
}

# cdr loop: one register stage a cycle from the input register to the picker offset
set stages {
  1 {partial counts} {sample_word last_sample u_edge_vote.word_parity} {u_edge_vote.partial_count u_edge_vote.partial_parity}
  2 {class votes} {u_edge_vote.partial_count u_edge_vote.partial_parity} {u_edge_vote.vote}
  3 {comparisons} {u_edge_vote.vote} {u_phase_loop.greater u_phase_loop.less}
  4 {phase and frequency} {u_phase_loop.greater u_phase_loop.less u_phase_loop.phase u_phase_loop.frequency}
    {u_phase_loop.phase u_phase_loop.frequency u_phase_loop.class_previous}
  5 {picker offset} {u_phase_loop.phase u_phase_loop.class_previous u_bit_picker.pick_start} {u_bit_picker.pick_start}
}
for { set link 0 } { $link < 4 } { incr link } {
  set cdr u_core.u_link$link.u_cdr
  set figures {}
  set worst_slack ""
  foreach {cycle name sources targets} $stages {
    set label "cdr link $link cycle $cycle"
    set from [registers_named [lmap source $sources { string cat $cdr. $source }]]
    set to [data_pins [registers_named [lmap target $targets { string cat $cdr. $target }]]]
    if { [llength $from] == 0 || [llength $to] == 0 } {
      fail "$label: no $name registers found"
    }
    set slack [note $label [slack_of $label -from $from -to $to -path_delay max]]
    lappend figures "$cycle $name $slack"
    if { $worst_slack == "" || $slack < $worst_slack } {
      set worst_slack $slack
      set worst_cycle $cycle
    }
  }
  puts "cdr link $link: [join $figures {, }] ns; worst cycle $worst_cycle"
}

# line buffer srams: writer to port A, port B to the read registers
for { set link 0 } { $link < 4 } { incr link } {
  set writer_pins [data_pins [registers_named [list u_core.u_link$link.u_line_writer.]]]
  if { [llength $writer_pins] == 0 } {
    fail "link $link: no line writer registers found"
  }
  set writer [worst "writer link $link" -to $writer_pins -path_delay max]
  puts [format "writer link %d: setup %s ns (%s to %s)" $link \
    [note "writer link $link setup" [dict get $writer slack]] [dict get $writer start] [dict get $writer end]]

  foreach half {low high} {
    set macro u_core.u_ram${link}_$half.u_macro
    set label "sram link $link $half"
    set write_pins [get_pins [lmap pin {A_ADDR* A_DIN* A_WEN A_MEN} { string cat $macro/ $pin }]]
    set address_pins [get_pins [lmap pin {B_ADDR* B_REN B_MEN} { string cat $macro/ $pin }]]
    set read_pins [get_pins $macro/B_DOUT*]
    if { [llength $write_pins] != 43 || [llength $address_pins] != 11 || [llength $read_pins] != 32 } {
      fail "$label: pins of $macro not found"
    }
    set write [worst "$label write" -to $write_pins -path_delay max]
    set read [worst "$label read data" -through $read_pins -path_delay max]
    puts [format "sram link %d %s: write setup %s ns hold %s ns (from %s), read address setup %s ns hold %s ns, read data setup %s ns hold %s ns (to %s)" \
      $link $half \
      [note "$label write setup" [dict get $write slack]] \
      [note "$label write hold" [slack_of "$label write" -to $write_pins -path_delay min]] \
      [dict get $write start] \
      [note "$label read address setup" [slack_of "$label read address" -to $address_pins -path_delay max]] \
      [note "$label read address hold" [slack_of "$label read address" -to $address_pins -path_delay min]] \
      [note "$label read data setup" [dict get $read slack]] \
      [note "$label read data hold" [slack_of "$label read data" -through $read_pins -path_delay min]] \
      [dict get $read register]]
  }
}

# output bus: lag of every bit behind the forwarded clock, and its register's clock
proc finite { label value } {
  if { ![string is double -strict $value] || abs($value) > 100 } {
    fail "$label: no arrival ($value)"
  }
  return $value
}

proc lag_windows { ports } {
  set forward [finite "out_fwd_clk pad" [get_property [pad_pin out_fwd_clk] arrival_max_rise]]
  set windows [dict create forward $forward]
  foreach port $ports {
    set lags [lmap lag [bus_lags $port $forward] { finite "$port pad" $lag }]
    dict set windows $port [list [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
  }
  return $windows
}

set ports [lsort -dictionary [lmap port [get_ports {out_data* out_valid}] { get_full_name $port }]]
if { [llength $ports] != 33 } {
  fail "[llength $ports] bus ports found, not 33"
}
set bus_registers {}
foreach port $ports {
  set register [bus_register $port]
  if { $register == "" } {
    fail "$port has no driving register"
  }
  dict set bus_registers $port [get_pins [$register getName]/CLK]
}

set setup [worst "bus setup" -to [get_ports $ports] -path_delay max]
set hold [worst "bus hold" -to [get_ports $ports] -path_delay min]
set derated [lag_windows $ports]

# the lag and the registers' spread are read on nominal arrivals, as the clock report reads them
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [lag_windows $ports]
set clocks [dict map {port pin} $bus_registers { finite "$port register" [get_property $pin arrival_max_rise] }]
set earliest [tcl::mathfunc::min {*}[dict values $clocks]]
set latest [tcl::mathfunc::max {*}[dict values $clocks]]
foreach port $ports {
  puts [format "bus %s: lag %.3f to %.3f ns (derated %.3f to %.3f ns), register clock %.3f ns (+%.3f ns)" $port \
    {*}[dict get $nominal $port] {*}[dict get $derated $port] [dict get $clocks $port] [expr { [dict get $clocks $port] - $earliest }]]
}

proc lag_range { windows ports } {
  set lags [concat {*}[lmap port $ports { dict get $windows $port }]]
  return [list [tcl::mathfunc::min {*}$lags] [tcl::mathfunc::max {*}$lags]]
}
puts [format "bus: %d bits, lag %.3f to %.3f ns (derated %.3f to %.3f ns), out_fwd_clk pad %.3f ns, registers clocked within %.3f ns" \
  [llength $ports] {*}[lag_range $nominal $ports] {*}[lag_range $derated $ports] [dict get $nominal forward] [expr { $latest - $earliest }]]
puts [format "bus outputs: setup %s ns (%s), hold %s ns (%s)" \
  [note "bus setup" [dict get $setup slack]] [dict get $setup end] [note "bus hold" [dict get $hold slack]] [dict get $hold end]]

puts "negative slack: [expr { [llength $misses] ? [join $misses {, }] : {none} }]"
puts "risk report $corner: complete"
