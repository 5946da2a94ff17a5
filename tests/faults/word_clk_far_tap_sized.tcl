# deliberate test bug: the far word_clk tap sized after routing
set results build/flow/results/ihp-sg13g2/mookaite_chip/base
read_db $results/6_final.odb
set block [ord::get_db_block]

# the tap with the most trunk buffers ahead of it, the south-east one of equals
proc trunk_depth { inst } {
  set depth 0
  set iterm [$inst findITerm A]
  while { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match word_clk_trunk_* [$inst getName]] } {
      incr depth
    }
    set iterm [$inst findITerm A]
  }
  return $depth
}
set far ""
foreach inst [$block getInsts] {
  if { ![regexp {^word_clk_tap_[a-z]+[0-9]*(_[0-9]+)?$} [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set rank [list [trunk_depth $inst] [expr { $x - $y }]]
  if { $far == "" || [lindex $rank 0] > [lindex $best 0]
       || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] > [lindex $best 1]) } {
    set far $inst
    set best $rank
  }
}
# sized up as the removed routed repair did it: the tap drives the loads of
# the tree's first buffer below it, which goes, and the wires stay as routed
# a tap that the tree stage already drives with the largest buffer, as most
# are (R78: 12 of 13), is sized down one step, as a routed repair for power
# or hold would size it; on R75's database the upward sizing left
# word_clk_tap_band0_3 as it was and moved it by under 0.035 ns
if { [[$far getMaster] getName] == "sg13g2_buf_16" } {
  puts "sizing [$far getName] from sg13g2_buf_16 to sg13g2_buf_8"
  $far swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  write_db $results/6_final.odb
  exit
}
puts "sizing [$far getName] from [[$far getMaster] getName] to sg13g2_buf_16"
$far swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
set tap_net [[$far findITerm X] getNet]
foreach iterm [$tap_net getITerms] {
  if { [$iterm isInputSignal] } {
    set first [$iterm getInst]
  }
}
set first_net [[$first findITerm X] getNet]
set loads {}
foreach iterm [$first_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
puts "[$first getName] taken out, [llength $loads] loads moved to [$tap_net getName]"
foreach iterm $loads {
  $iterm disconnect
}
odb::dbInst_destroy $first
odb::dbNet_destroy $first_net
foreach iterm $loads {
  $iterm connect $tap_net
}
write_db $results/6_final.odb
exit
