# deliberate test bug: joins spare flop spare_00_flop_0 into scan chain 0 ahead of the chain's second flop in the placed database
set results build/flow/results/ihp-sg13g2/mookaite_chip/base
read_db $results/3_place.odb
set block [ord::get_db_block]
set spare [$block findInst spare_00_flop_0]

# the first flop of chain 0 takes its SCD from the fsync[0] pad through buffers and delay cells
set head ""
foreach inst [$block getInsts] {
  if { ![string match "sg13g2_sdf*" [[$inst getMaster] getName]] || [string match "spare_*" [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm SCD] getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      if { [[lindex [$net getBTerms] 0] getName] == "fsync\[0\]" } {
        set head $inst
      }
      break
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "" || ![regexp {^sg13g2_(buf|dlygate|IOPadIn)} [[$driver getMaster] getName]] } {
      break
    }
    set input [expr { [[$driver getMaster] getName] == "sg13g2_IOPadIn" ? "pad" : "A" }]
    set net [[$driver findITerm $input] getNet]
  }
  if { $head != "" } {
    break
  }
}

# the head's Q now feeds the spare flop, and the spare flop the old successor
set head_q [[$head findITerm Q] getNet]
set successor ""
foreach pin [$head_q getITerms] {
  if { [[$pin getMTerm] getName] == "SCD" } {
    set successor $pin
  }
}
foreach pin {CLK SCE RESET_B SCD} {
  [[$spare findITerm $pin] getNet] setDoNotTouch 0
}
foreach pin {CLK SCE RESET_B} {
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect [[$head findITerm $pin] getNet]
}
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $head_q
set spare_q [odb::dbNet_create $block spare_00_flop_0_chain]
[$spare findITerm Q] connect $spare_q
$successor disconnect
$successor connect $spare_q
puts "spare_00_flop_0 joined between [$head getName] and [[$successor getInst] getName]"
write_db $results/3_place.odb
exit
