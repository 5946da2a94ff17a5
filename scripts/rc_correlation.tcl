# usage: OUT=folder [LAYER_RC=layer_rc.tcl] [FLOW_SPEF=6_final.spef] [SIGNOFF_SPEF=slow.spef]
#        openroad -no_init -threads 4 -exit scripts/rc_correlation.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set out [file normalize $::env(OUT)]
set results $root/build/r09/results
set grt_db [expr {[info exists ::env(GRT_DB)] ? $::env(GRT_DB) : "$results/5_1_grt.odb"}]
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$results/6_final.odb"}]
set flow_spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : "$results/6_final.spef"}]
set signoff_spef [expr {[info exists ::env(SIGNOFF_SPEF)] ? $::env(SIGNOFF_SPEF) : "$root/build/r10_signoff/parasitics/slow_1p08V_125C.spef"}]
set layer_rc [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl"}]
set part [expr {[info exists ::env(CORRELATION_PART)] ? $::env(CORRELATION_PART) : "table"}]
set net_count 20
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
file mkdir $out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                    $root/views/coax_frontend_slow.lib]
suppress_message STA 1214

proc fail { message } {
  puts "rc correlation: FAIL $message"
  exit 1
}

proc constrain {} {
  set ::clock_tree_built 1
  set here [pwd]
  cd $::root
  read_sdc $::root/constraints/func.sdc
  cd $here
}

proc read_lines { file } {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# estimate session, on the nets and path that the table session found
if { $part == "estimate" } {
  define_corners slow
  foreach library $libraries {
    read_liberty -corner slow $library
  }
  read_db $grt_db
  constrain
  source $layer_rc

  set start [clock milliseconds]
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
  puts [format "estimate took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

  # nets that the final names stage renamed apart from their drivers
  set block [ord::get_db_block]
  set names [open $out/estimate_names.txt w]
  foreach net [read_lines $out/nets.txt] {
    if { [sta::find_net $net] == "NULL" && [string match *_out $net] } {
      puts $names "$net [string range $net 0 end-4]"
    } else {
      puts $names "$net $net"
    }
  }
  close $names

  set through {}
  foreach pin [read_lines $out/path.txt] {
    lappend through -through [get_pins $pin]
  }
  set ends [find_timing_paths -path_delay max {*}$through]
  if { [llength $ends] != 1 } {
    fail "the worst path of sign-off is not found in $grt_db"
  }
  set end [lindex $ends 0]
  set channel [open $out/estimate_path.txt w]
  puts $channel "[$end data_arrival_time] [$end slack]"
  close $channel
  exit 0
}

# sign-off's worst setup paths
define_corners signoff flow
foreach library $libraries {
  read_liberty -corner signoff $library
  read_liberty -corner flow $library
}
read_db $final_db
constrain
read_spef -corner signoff $signoff_spef
read_spef -corner flow $flow_spef

# stage delay of each net on those paths
sta::redirect_string_begin
report_checks -path_delay max -corner signoff -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -format json
set json [sta::redirect_string_end]
set paths 0
set writers 0
set worst_path {}
foreach check [regexp -all -inline -indices {"type": "check"} $json] {
  set from [lindex $check 0]
  set to [string first {"type": } $json [expr {$from + 10}]]
  if { $to < 0 } {
    set to [string length $json]
  }
  set text [string range $json $from $to]
  if { ![regexp {"path_group": "word_clk"} $text] } {
    continue
  }
  incr paths
  regexp {"startpoint": "([^"]*)"} $text -> startpoint
  if { [string match *u_line_writer* $startpoint] } {
    incr writers
  }
  set clock_at [string first {"source_clock_path"} $text]
  set data_at [string first {"source_path"} $text]
  set target_at [string first {"target_clock_path"} $text]
  set points [regexp -all -inline {"pin": "([^"]*)",\s*"net": "([^"]*)",[^\}]*?"arrival": ([-0-9.e+]+)(,\s*"capacitance")?} \
    [string range $text $clock_at $target_at]]
  set sequence {}
  foreach {- pin net arrival driver} $points {
    lappend sequence [list $pin $net $arrival [expr {$driver ne ""}]]
  }
  set launch [expr {[llength [regexp -all -inline {"pin"} [string range $text $clock_at $data_at]]] - 1}]
  set sequence [lrange $sequence $launch end]
  if { $worst_path == {} } {
    set worst_path [lmap point [lrange $sequence 1 end] { lindex $point 0 }]
  }
  for {set k 1} {$k < [llength $sequence] - 1} {incr k} {
    lassign [lindex $sequence $k] pin net arrival driver
    if { !$driver } {
      continue
    }
    set stage [expr {[lindex $sequence $k+1 2] - [lindex $sequence $k-1 2]}]
    if { ![info exists delay($net)] || $stage > $delay($net) } {
      set delay($net) $stage
    }
  }
}
if { $paths == 0 } {
  fail "no word_clk path in the timing report"
}
set ranked [lsort -real -decreasing -stride 2 -index 1 [array get delay]]
set nets [lmap {net stage} [lrange $ranked 0 [expr {2 * $net_count - 1}]] { set net }]
set channel [open $out/nets.txt w]
puts $channel [join $nets \n]
close $channel
set channel [open $out/path.txt w]
puts $channel [join $worst_path \n]
close $channel

# path delay at sign-off and in the flow's extraction
set through {}
foreach pin $worst_path {
  lappend through -through [get_pins $pin]
}
foreach corner {signoff flow} {
  set end [lindex [find_timing_paths -path_delay max -corner $corner {*}$through] 0]
  set path_delay($corner) [list [$end data_arrival_time] [$end slack]]
}

# global-route estimate in a session on the routed-globally database
set command [list openroad -no_init -no_splash -threads 4 -exit [info script]]
set ::env(CORRELATION_PART) estimate
set ::env(LAYER_RC) $layer_rc
set ::env(OUT) $out
set ::env(CORNERS) slow
if { [catch { exec {*}$command > $out/estimate.log 2>@1 } message] } {
  fail "the estimate session failed, see $out/estimate.log"
}
set path_delay(estimate) [lindex [read_lines $out/estimate_path.txt] 0]
foreach line [read_lines $out/estimate_names.txt] {
  lassign $line net name
  set estimate_name($net) $name
}

# total resistance and capacitance per net, coupling counted as ground
proc spef_nets { file wanted } {
  set channel [open $file]
  set c_unit 1.0
  set r_unit 1.0
  set names {}
  set section header
  set current ""
  array set result {}
  while { [gets $channel line] >= 0 } {
    if { $section == "header" } {
      if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit] } {
        set c_unit [expr {$scale * ($unit == "FF" ? 1e-3 : 1.0)}]
      } elseif { [regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit] } {
        set r_unit [expr {$scale * ($unit == "KOHM" ? 1e3 : 1.0)}]
      } elseif { [string match {\*NAME_MAP*} $line] } {
        set section map
      } elseif { [string match {\*D_NET*} $line] } {
        set section nets
      }
    }
    if { $section == "map" } {
      if { [regexp {^(\*[0-9]+)\s+(\S+)} $line -> index name] } {
        dict set names $index [string map {\\ {}} $name]
        continue
      } elseif { [string match {\*D_NET*} $line] || [string match {\*PORTS*} $line] } {
        set section nets
      } else {
        continue
      }
    }
    if { $section != "nets" } {
      continue
    }
    if { [regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> index total] } {
      set name [string map {\\ {}} [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]]
      if { [dict exists $wanted $name] } {
        set current $name
        set result($name) [list [expr {$total * $c_unit}] 0.0 0.0]
      } else {
        set current ""
      }
      set kind ""
    } elseif { $current ne "" } {
      if { [string match {\*CAP*} $line] } {
        set kind cap
      } elseif { [string match {\*RES*} $line] } {
        set kind res
      } elseif { [string match {\*END*} $line] } {
        set current ""
      } elseif { [string match {\**} $line] } {
        set kind ""
      } elseif { $kind == "res" && [llength $line] == 4 } {
        lset result($current) 1 [expr {[lindex $result($current) 1] + [lindex $line 3] * $r_unit}]
      } elseif { $kind == "cap" && [llength $line] == 4 } {
        lset result($current) 2 [expr {[lindex $result($current) 2] + [lindex $line 3] * $c_unit}]
      }
    }
  }
  close $channel
  return [array get result]
}

# routed length by layer and vias by cut, from the routed database
proc wire_use { net } {
  set use {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $use
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          continue
        }
        set cuts 0
        foreach box [$via getBoxes] {
          if { [[$box getTechLayer] getType] == "CUT" } {
            set layer [[$box getTechLayer] getName]
            incr cuts
          }
        }
        set amount [expr {1.0 / $cuts}]
      } else {
        set layer [[$shape getTechLayer] getName]
        set amount [expr {[$shape getLength] / 1000.0}]
      }
      if { ![dict exists $use $layer] } {
        dict set use $layer 0.0
      }
      dict set use $layer [expr {[dict get $use $layer] + $amount}]
    }
  }
  return $use
}

# routed signal nets of the layer fit
set fit_length [expr {[info exists ::env(FIT_LENGTH)] ? $::env(FIT_LENGTH) : 200.0}]
set block [ord::get_db_block]
set fit_wanted {}
set fit_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] } {
    continue
  }
  set name [string map {\\ {}} [$net getName]]
  set use [wire_use $net]
  set length 0.0
  foreach layer $layers {
    if { [dict exists $use $layer] } {
      set length [expr {$length + [dict get $use $layer]}]
    }
  }
  if { $length > $fit_length } {
    dict set fit_wanted $name 1
    lappend fit_nets $name $use
  }
}

set wanted {}
foreach net $nets {
  dict set wanted $net 1
}
array set signoff_rc [spef_nets $signoff_spef [dict merge $fit_wanted $wanted]]
array set flow_rc [spef_nets $flow_spef $wanted]
set wanted {}
foreach net $nets {
  dict set wanted $estimate_name($net) 1
}
array set estimate_rc [spef_nets $out/estimate.spef $wanted]

set channel [open $out/correlation.txt w]
puts $channel "layer RC: $layer_rc"
puts $channel "flow SPEF: $flow_spef"
puts $channel "sign-off SPEF: $signoff_spef"
puts $channel "$paths word_clk setup paths miss at sign-off's slow corner, $writers of them from line writers"
puts $channel ""
puts $channel [format "%-44s %7s %7s | %7s %7s %7s %6s %6s | %7s %7s %7s %6s %6s %6s | %s" \
  net stage length "R est" "R flow" "R sign" est/so flow/so "C est" "C flow" "C sign" est/so flow/so cc layers]
puts $channel [format "%-44s %7s %7s | %7s %7s %7s %6s %6s | %7s %7s %7s %6s %6s %6s |" \
  "" ns um ohm ohm ohm "" "" fF fF fF "" "" %]
set worst_ratio 0.0
foreach net $nets {
  foreach source {signoff flow} {
    if { ![info exists ${source}_rc($net)] } {
      fail "$net is missing from the $source SPEF"
    }
  }
  if { ![info exists estimate_rc($estimate_name($net))] } {
    fail "$net is missing from the estimate"
  }
  lassign $estimate_rc($estimate_name($net)) c_estimate r_estimate
  lassign $flow_rc($net) c_flow r_flow
  lassign $signoff_rc($net) c_signoff r_signoff coupling
  set use [wire_use [sta::sta_to_db_net [sta::find_net $net]]]
  set length 0.0
  set spread {}
  foreach layer $layers {
    if { [dict exists $use $layer] } {
      set length [expr {$length + [dict get $use $layer]}]
      lappend spread [format "%s %.0f" [string map {Metal M} $layer] [dict get $use $layer]]
    }
  }
  set ratios {}
  foreach {estimate flow signoff} [list $r_estimate $r_flow $r_signoff $c_estimate $c_flow $c_signoff] {
    lappend ratios [expr {$estimate / $signoff}] [expr {$flow / $signoff}]
  }
  foreach ratio $ratios {
    set worst_ratio [expr {max($worst_ratio, abs($ratio - 1.0))}]
  }
  puts $channel [format "%-44s %7.3f %7.0f | %7.0f %7.0f %7.0f %6.2f %6.2f | %7.1f %7.1f %7.1f %6.2f %6.2f %6.0f | %s" \
    $net [expr {$delay($net) * 1e9}] $length $r_estimate $r_flow $r_signoff {*}[lrange $ratios 0 1] \
    [expr {$c_estimate * 1e3}] [expr {$c_flow * 1e3}] [expr {$c_signoff * 1e3}] {*}[lrange $ratios 2 3] \
    [expr {100.0 * $coupling / $c_signoff}] [join $spread ", "]]
}
puts $channel ""
puts $channel "worst path: [lindex $worst_path 0] to [lindex $worst_path end]"
foreach {source label} {estimate "global-route estimate" flow "flow's extraction" signoff "sign-off's extraction"} {
  lassign $path_delay($source) arrival slack
  puts $channel [format "  %-24s arrival %7.3f ns, slack %7.3f ns" $label [expr {$arrival * 1e9}] [expr {$slack * 1e9}]]
}
puts $channel [format "largest difference from sign-off on these nets: %.0f%%" [expr {$worst_ratio * 100}]]

set cuts {Via1 Via2 Via3 Via4}
set columns [concat $layers $cuts]

# least squares by normal equations, one unknown per layer (and per cut for resistance)
proc solve { matrix vector } {
  set n [llength $vector]
  for {set i 0} {$i < $n} {incr i} {
    lset matrix $i [concat [lindex $matrix $i] [lindex $vector $i]]
  }
  for {set i 0} {$i < $n} {incr i} {
    set pivot $i
    for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
      if { abs([lindex $matrix $j $i]) > abs([lindex $matrix $pivot $i]) } {
        set pivot $j
      }
    }
    set row [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $i]
    lset matrix $i $row
    if { abs([lindex $matrix $i $i]) < 1e-30 } {
      fail "the layer fit is singular"
    }
    for {set j 0} {$j < $n} {incr j} {
      if { $j == $i } {
        continue
      }
      set factor [expr {[lindex $matrix $j $i] / [lindex $matrix $i $i]}]
      for {set k $i} {$k <= $n} {incr k} {
        lset matrix $j $k [expr {[lindex $matrix $j $k] - $factor * [lindex $matrix $i $k]}]
      }
    }
  }
  return [lmap i [lsearch -all $vector *] { expr {[lindex $matrix $i $n] / [lindex $matrix $i $i]} }]
}

proc fit { rows unknowns } {
  set matrix [lrepeat $unknowns [lrepeat $unknowns 0.0]]
  set vector [lrepeat $unknowns 0.0]
  foreach {row value} $rows {
    for {set i 0} {$i < $unknowns} {incr i} {
      lset vector $i [expr {[lindex $vector $i] + [lindex $row $i] * $value}]
      for {set j 0} {$j < $unknowns} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + [lindex $row $i] * [lindex $row $j]}]
      }
    }
  }
  return [solve $matrix $vector]
}

set totals [lrepeat [llength $columns] 0.0]
foreach {net use} $fit_nets {
  if { ![info exists signoff_rc($net)] } {
    fail "$net is missing from the sign-off SPEF"
  }
  set totals [lmap total $totals column $columns { expr {$total + ([dict exists $use $column] ? [dict get $use $column] : 0.0)} }]
}

# a layer or cut with under 1 mm (or 1,000 cuts) in all is left out of the fit
set active {}
foreach column $columns total $totals {
  if { $total >= 1000.0 } {
    lappend active $column
  }
}
set active_layers {}
foreach column $active {
  if { $column in $layers } {
    lappend active_layers $column
  }
}
set c_rows {}
set r_rows {}
foreach {net use} $fit_nets {
  set row [lmap column $active { expr {[dict exists $use $column] ? [dict get $use $column] : 0.0} }]
  lappend c_rows [lrange $row 0 [llength $active_layers]-1] [lindex $signoff_rc($net) 0]
  lappend r_rows $row [lindex $signoff_rc($net) 1]
}
set c_fit [fit $c_rows [llength $active_layers]]
set r_fit [fit $r_rows [llength $active]]
puts $channel ""
puts $channel "layer fit on [expr {[llength $c_rows] / 2}] routed nets of over $fit_length um, sign-off's slow corner"
puts $channel [format "%-8s %12s %10s %14s" layer "length mm" "C fF/um" "R ohm/um|cut"]
foreach column $columns total $totals {
  set c ""
  set r ""
  set index [lsearch -exact $active $column]
  if { $index >= 0 } {
    set r [format %.3f [lindex $r_fit $index]]
    if { $column in $layers } {
      set c [format %.4f [expr {[lindex $c_fit $index] * 1e3}]]
    }
  }
  set amount [expr {$column in $layers ? [format "%.1f" [expr {$total / 1000.0}]] : "[format %.0f $total] cuts"}]
  puts $channel [format "%-8s %12s %10s %14s" $column $amount $c $r]
}
close $channel
puts [join [read_lines $out/correlation.txt] \n]
