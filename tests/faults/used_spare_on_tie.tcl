# deliberate test bug: returns the inputs of the first used spare gate of release 2.1's final database to a tie-low net of its island, as a change file that forgot it would
set results build/flow/results/ihp-sg13g2/mookaite_chip/bc_control
read_db $results/6_final.odb
set block [ord::get_db_block]

set file [open build/metal/bc_control/edit/used_spares.txt]
set gate ""
foreach line [split [read $file] "\n"] {
  lassign [regexp -all -inline {\S+} $line] name function
  if { $function in {inv buf nand2 nor2 and2 or2 xor2 mux2 a21oi o21ai} } {
    set gate [$block findInst $name]
    break
  }
}
close $file
regexp {^(spare_[0-9]+)_} [$gate getName] -> island

# the island's tie-low net with the fewest loads
set tie ""
foreach net [$block getNets] {
  if { [regexp "^${island}_low_\[0-9\]+\$" [$net getName]] && ($tie == "" || [$net getITermCount] < [$tie getITermCount]) } {
    set tie $net
  }
}

$gate setDoNotTouch 0
$tie setDoNotTouch 0
foreach iterm [$gate getITerms] {
  if { [$iterm isInputSignal] } {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      $net setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $tie
  }
}
$gate setDoNotTouch 1
$tie setDoNotTouch 1
puts "[$gate getName] has its inputs on [$tie getName] again"
write_db $results/6_final.odb
exit
