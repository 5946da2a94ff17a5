# deliberate test bug: joins an unused spare flop into scan chain 0 of release 2.1's final database, about 100 flops from its input
set results build/flow/results/ihp-sg13g2/mookaite_chip/bc_control
read_db $results/6_final.odb
set block [ord::get_db_block]

# the flop or port behind a scan input, through buffers, delay cells and lock-up latches
proc scan_driver { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "" } {
      return {}
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_sdf* { return [list flop $driver] }
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$driver findITerm A] getNet] }
      sg13g2_dll* { set net [[$driver findITerm D] getNet] }
      sg13g2_IOPadIn { set net [[$driver findITerm pad] getNet] }
      default { return {} }
    }
  }
  return {}
}

# the first spare flop by name that is still clocked from its island's tie-low net
set names {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { [string match "spare_*" [$inst getName]] && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]
       && [$clock getNet] != "NULL" && [string match "spare_*_low_*" [[$clock getNet] getName]] } {
    lappend names [$inst getName]
  }
}
set spare [$block findInst [lindex [lsort $names] 0]]

# a pair of flops about 100 into chain 0, neither a synchronizer stage; the
# used spare flops count as chain flops
foreach inst [$block getInsts] {
  if { ![string match "sg13g2_sdf*" [[$inst getMaster] getName]] || $inst == $spare } {
    continue
  }
  lassign [scan_driver [$inst findITerm SCD]] kind source
  if { $kind == "port" && $source == "fsync\[0\]" } {
    set head $inst
  } elseif { $kind == "flop" } {
    set successor($source) $inst
  }
}
set launch $head
for { set index 0 } { $index < 100 || [regexp {\.stages} [$launch getName]] || [regexp {\.stages} [$successor($launch) getName]] } { incr index } {
  set launch $successor($launch)
}
set next $successor($launch)

# the spare flop takes the launching flop's clock, reset and scan enable
foreach pin {CLK SCE RESET_B SCD D} {
  [[$spare findITerm $pin] getNet] setDoNotTouch 0
}
foreach pin {CLK SCE RESET_B} {
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect [[$launch findITerm $pin] getNet]
}
set shift_in [$next findITerm SCD]
set shift_net [$shift_in getNet]
$shift_net setDoNotTouch 0
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $shift_net
set spare_q [odb::dbNet_create $block [$spare getName]_chain]
[$spare findITerm Q] connect $spare_q
$shift_in disconnect
$shift_in connect $spare_q
puts "[$spare getName] joined between [$launch getName] and [$next getName]"
write_db $results/6_final.odb
exit
