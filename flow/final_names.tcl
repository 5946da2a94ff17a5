# a net named as an instance makes the SPEF's name map ambiguous, so such a
# net takes a suffix before extraction
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] != "NULL" } {
    $net rename [$net getName]_out
    incr renamed
  }
}
utl::info FLW 980 "$renamed nets renamed apart from their drivers"

source [file join [file dirname [info script]] coax_wires.tcl]
