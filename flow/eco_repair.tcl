# The routed repair stage (make eco), on the flow's own extraction.
# usage: ECO_DB=5_3_fillcell.odb ECO_SPEF_DIR=folder ECO_OUTPUT=5_route.odb
#        openroad -no_init -threads N -exit flow/eco_repair.tcl
# ECO_SPEF_DIR holds slow.spef and fast.spef of ECO_DB (flow/eco_extract.tcl)
# ECO_SETUP_MARGIN (ns, default 0.25) is the goal's 0.2 ns of setup at the slow
# corner and 0.05 ns more, since the next extraction differs a little after the
# incremental route.
# ECO_HOLD_LIST names the hold endpoints and their deficits (flow/eco_hold.tcl).
# Nets over their load or slew limit are split (flow/eco_split.tcl).
# Cells move at most ECO_MAX_DISPLACEMENT (um, x and y, default 100 50) when
# they are legalized.
set root [file dirname [file dirname [file normalize [info script]]]]
set output [file normalize $::env(ECO_OUTPUT)]
set output_dir [file dirname $output]
set start [clock seconds]

# slow corner only: with the fast one in the same session, out_fwd_clk's
# latency mixes the corners and the bus outputs show false setup and hold misses
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries [dict create \
  slow [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
             $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $root/views/coax_frontend_slow.lib]]
define_corners {*}[dict keys $libraries]
dict for {corner files} $libraries {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set ::env(CORNERS) [dict keys $libraries]
source $root/flow/layer_rc.tcl
foreach corner [dict keys $libraries] {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) :
  "sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2"}]
set_dont_use $dont_use

proc summary { label } {
  foreach corner [dict keys $::libraries] {
    set worst {}
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set slacks [lmap end $ends { $end slack }]
      if { $slacks == {} } {
        set slacks [list [[lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]]
        set ends {}
      }
      lappend worst [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}] \
        [expr {[llength $ends] ? [tcl::mathop::+ 0.0 {*}$slacks] * 1e9 : 0.0}] [llength $ends]
    }
    puts [format "eco %s %s: setup %.3f ns (tns %.3f ns, %d endpoints), hold %.3f ns (tns %.3f ns, %d endpoints)" \
      $label $corner {*}$worst]
  }
  # sta::max_fanout_violation_count crashes here, so fanout is left to sign-off
  puts [format "eco %s: %d slew, %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
summary before

# repair on the extracted parasitics
# buffering moves and buffer removal crash or stop (RSZ-0074) on routes that
# the incremental router takes from a routed block (R13), so setup is repaired
# by sizing and pin swaps only
source $root/flow/eco_route.tcl
set placed [eco_open]
# Sizing and pin swaps only. The first form of this stage also ran
# repair_design here: on R17's routed database it inserted 35 buffers, mostly
# for the Liberty's fanout limit on nets that sign-off passes, the legalizer
# put some of them far from their nets, and after the new route setup at the
# slow corner went from -0.115 ns on 1 endpoint to -0.665 ns on 37.
if { ![info exists ::env(ECO_SETUP_MARGIN)] } {
  set ::env(ECO_SETUP_MARGIN) 0.25
}
repair_timing -setup -sequence "sizeup,swap" -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# hold
# Each endpoint that flow/eco_hold.tcl listed gets sg13g2_dlygate4sd3_1 cells
# beside its pin, enough for its largest deficit at either corner, where its
# setup slack at the slow corner leaves room for them (0.7 ns each, and 0.2 ns
# more). A cell is counted at 0.35 ns at the slow corner and 0.12 ns at the
# fast one, its delay less the rise of an SRAM's hold time as the cell
# sharpens the slew at the pin: the write port's hold time falls by about
# 0.08 ns for each 0.1 ns of data slew. Tried on R69's routed database, an
# sg13g2_buf_1 at the pin lost up to 0.024 ns at the fast corner, and one at
# the net's driver sharpened the slew at the net's other SRAM pins.
if { [info exists ::env(ECO_HOLD_LIST)] && [file exists $::env(ECO_HOLD_LIST)] } {
  set hold_step {slow 0.35 fast 0.12}
  set deficits {}
  set hold_list [open $::env(ECO_HOLD_LIST)]
  while { [gets $hold_list line] >= 0 } {
    lassign $line name corner deficit
    if { ![dict exists $hold_step $corner] } {
      utl::error FLW 988 "eco: hold list line \"$line\" names no corner of the repair"
    }
    dict set deficits $name $corner $deficit
  }
  close $hold_list

  # an SRAM pin is padded together with its net's other SRAM pins, from the
  # middle of them, since splitting the net would sharpen their slew
  set groups {}
  dict for {name corners} $deficits {
    set pin [get_pins $name]
    if { [llength $pin] != 1 } {
      utl::error FLW 977 "eco: hold endpoint $name not found"
    }
    set cells 1
    dict for {corner deficit} $corners {
      set cells [expr { max($cells, int(ceil($deficit / [dict get $hold_step $corner]))) }]
    }
    set iterm [sta::sta_to_db_pin $pin]
    set loads [list $iterm]
    if { [string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]] } {
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] && [string match RM_IHPSG13_* [[[$load getInst] getMaster] getName]] } {
          lappend loads $load
        }
      }
    }
    set key [lsort [lmap load $loads { string cat [[$load getInst] getName] / [[$load getMTerm] getName] }]]
    set text [join [lmap {corner deficit} $corners { format "%.3f ns at %s" $deficit $corner }] ", "]
    if { [dict exists $groups $key] } {
      dict set groups $key cells [expr { max($cells, [dict get $groups $key cells]) }]
      dict set groups $key text "[dict get $groups $key text]; $name $text"
    } else {
      dict set groups $key [dict create loads $loads cells $cells text "$name $text"]
    }
  }

  set hold_count 0
  set units [$block getDbUnitsPerMicron]
  dict for {key group} $groups {
    set cells [dict get $group cells]
    set pins {}
    set x 0.0
    set y 0.0
    foreach load [dict get $group loads] {
      lappend pins [get_pins [string map {\\ ""} [[$load getInst] getName]]/[[$load getMTerm] getName]]
      lassign [$load getAvgXY] found load_x load_y
      if { !$found } {
        lassign [[$load getInst] getLocation] load_x load_y
      }
      set x [expr { $x + double($load_x) / $units / [llength [dict get $group loads]] }]
      set y [expr { $y + double($load_y) / $units / [llength [dict get $group loads]] }]
    }
    set setup [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_max }]]
    if { $setup < $cells * 0.7 + 0.2 } {
      utl::warn FLW 978 [format "eco: %s under the hold margin, but %.3f ns of setup leaves no room for %d cells" [dict get $group text] $setup $cells]
      continue
    }
    for { set i 0 } { $i < $cells } { incr i } {
      incr hold_count
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins -location [list $x $y] \
        -buffer_name eco_hold_$hold_count -net_name eco_hold_${hold_count}_net
    }
    utl::info FLW 979 [format "eco: %d sg13g2_dlygate4sd3_1 in front of %d pins, %s under the hold margin, setup %.3f ns at the slow corner" \
      $cells [llength $pins] [dict get $group text] $setup]
  }
  puts "eco: $hold_count sg13g2_dlygate4sd3_1 for hold in front of [dict size $deficits] endpoints"
}

# A driver whose standard-cell load comes within ECO_SLEW_MARGIN percent of
# the cells' slew limit is sized up one step, because the split below leaves a
# net with one load whole: in R48 a sg13g2_a21oi_1 drove one load 320 um away
# at 2.519 ns, with 2.507 ns allowed. The margin is the global route's, for
# the incremental route that follows.
if { ![info exists ::env(ECO_SLEW_MARGIN)] } {
  set ::env(ECO_SLEW_MARGIN) 20
}
set liberty [open [lindex [dict get $libraries slow] 0]]
set cell_slew_limit ""
while { [gets $liberty line] >= 0 } {
  if { [regexp {default_max_transition\s*:\s*([0-9.]+)} $line -> cell_slew_limit] } {
    break
  }
}
close $liberty
if { $cell_slew_limit == "" } {
  utl::error FLW 982 "eco: the standard cells' Liberty gives no default_max_transition"
}
set slew_bound [expr { $cell_slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0) }]
set sized 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] == "CLOCK" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] && [string match sg13g2_* [[$inst getMaster] getName]]
               && ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
      set pin [get_pins -quiet [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
      if { [llength $pin] == 1 } {
        set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      }
    }
  }
  if { $driver == "" || $worst <= $slew_bound } {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [$inst isDoNotTouch] || [string match sg13g2_IOPad* $master] || ![regexp {^(.*_)([0-9]+)$} $master -> family size] } {
    continue
  }
  set larger ""
  foreach cell [get_lib_cells -quiet $family*] {
    set candidate [get_name $cell]
    if { [regexp {_([0-9]+)$} $candidate -> candidate_size] && [string range $candidate 0 end-[string length $candidate_size]] == $family
         && $candidate_size > $size && ($larger == "" || $candidate_size < [lindex $larger 1]) } {
      set usable 1
      foreach pattern $dont_use {
        if { [string match $pattern $candidate] } {
          set usable 0
        }
      }
      if { $usable } {
        set larger [list $candidate $candidate_size]
      }
    }
  }
  if { $larger != "" } {
    $inst swapMaster [[ord::get_db] findMaster [lindex $larger 0]]
    utl::info FLW 981 [format "eco: %s from %s to %s, slew %.3f ns on %s" [$inst getName] $master [lindex $larger 0] $worst [$net getName]]
    incr sized
  }
}
puts [format "eco: %d drivers sized up for slew over %.3f ns" $sized $slew_bound]

# nets that still miss their load or slew limit are split (flow/eco_split.tcl)
source $root/flow/eco_split.tcl
eco_split_nets

# legalize only the new and resized cells
set changed [eco_legalize $placed]
puts "eco: [llength $changed] cells new or resized"

# R09's clock trunks came apart at buffer pins, and the router then stopped on
# them with DRT-0206, so R13 routed every trunk again along its own guides. The
# trunks now route whole at minimum width and double spacing (0 opens in R17),
# so they are routed again only with ECO_REROUTE_TRUNKS=1.
set touched {}
if { [info exists ::env(ECO_REROUTE_TRUNKS)] && $::env(ECO_REROUTE_TRUNKS) } {
  foreach net [$block getNets] {
    if { [string match *clk_trunk_* [$net getName]] } {
      dict set touched [$net getName] $net
    }
  }
}
eco_route $placed $touched $output_dir eco
write_db $output
write_sdc [file rootname $output].sdc
puts "eco: wrote $output after [expr {[clock seconds] - $start}] s"

# slack on the new extraction, which comes last because it drops the
# router's patches from the block in memory
set ::env(ECO_SPEF_DIR) $output_dir
source $root/flow/eco_extract.tcl
foreach corner [dict keys $libraries] {
  read_spef -corner $corner $output_dir/$corner.spef
}
summary after

# hold at both corners in every mode on the new extraction, against the margin
set log [exec env ECO_DB=$output ECO_SPEF_DIR=$output_dir ECO_HOLD_LIST=$output_dir/hold_after.txt \
           openroad -no_init -threads [ord::thread_count] -exit $root/flow/eco_hold.tcl 2>@1]
foreach line [split $log \n] {
  if { [regsub {^eco hold} $line "eco hold after" line] } {
    puts $line
  }
}
puts "eco: done after [expr {[clock seconds] - $start}] s"
