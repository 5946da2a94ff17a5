# the revision tie pairs stay whole: the floorplan step deletes the unloaded
# cell of each pair and replaces the loaded one with a copy at its load, so
# both cells and their nets are dont_touch from here on
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {gen_revision\\?\[[0-9]+\\?\]\.u_bit\.u_tie_(hi|lo)$} [$inst getName]] } {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr revision_ties
}
if { $revision_ties != 32 } {
  utl::error FLW 904 "expected the 32 cells of the 16 revision tie pairs, found $revision_ties"
}
utl::info FLW 905 "16 revision tie pairs set dont_touch"
