# the tree builder leaves some clock nets with up to 21 loads, past the
# kit's fanout limit of 8, so each is split under buffers of its driver's
# kind, every load one level deeper, which keeps the net's own balance
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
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
  if { [llength $loads] <= $::env(CLOCK_MAX_FANOUT) || $driver == "" } {
    continue
  }
  set master [[$driver getInst] getMaster]
  if { ![string match sg13g2_buf_* [$master getName]] } {
    set master [[ord::get_db] findMaster $::env(TAP_BUFFER)]
  }

  set groups [expr { int(ceil(double([llength $loads]) / $::env(CLOCK_MAX_FANOUT))) }]
  set size [expr { int(ceil(double([llength $loads]) / $groups)) }]
  set ordered [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] 0] }]]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lmap entry [lrange $ordered [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]] { lindex $entry 0 }]
    set xs [lmap iterm $members { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $members { lindex [[$iterm getInst] getLocation] 1 }]
    set name [$net getName]_split_$group
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $net
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $output
      }
    }
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 962 "clock net [$net getName]: [llength $loads] loads split under $groups [$master getName]"
  incr split
}
global_connect
utl::info FLW 963 "$split clock nets split to at most $::env(CLOCK_MAX_FANOUT) loads"
