# deliberate test bug: moves two flops from scan chain 1 into scan chain 0 in the placed database, so that the chains differ by 4
set results build/flow/results/ihp-sg13g2/mookaite_chip/base
read_db $results/3_place.odb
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

foreach inst [$block getInsts] {
  if { ![string match "sg13g2_sdf*" [[$inst getMaster] getName]] || [string match "spare_*" [$inst getName]] } {
    continue
  }
  lassign [scan_driver [$inst findITerm SCD]] kind source
  if { $kind == "flop" } {
    set successor($source) $inst
  } elseif { $kind == "port" } {
    set head($source) $inst
  }
}
proc chain_flop { port position } {
  set flop $::head($port)
  for { set index 0 } { $index < $position } { incr index } {
    set flop $::successor($flop)
  }
  return $flop
}

# chain 1: a, b, c, d becomes a, d; chain 0: h, s becomes h, b, c, s
set a [chain_flop "fsync\[1\]" 100]
set b $successor($a)
set c $successor($b)
set d $successor($c)
set h [chain_flop "fsync\[0\]" 100]
set s $successor($h)
foreach { sink source } [list $d $a $b $h $s $c] {
  set pin [$sink findITerm SCD]
  $pin disconnect
  $pin connect [[$source findITerm Q] getNet]
}
puts "moved [$b getName] and [$c getName] from chain 1 into chain 0 after [$h getName]"
write_db $results/3_place.odb
exit
