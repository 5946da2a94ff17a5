# every legalization of the flow reaches 700 um across and 500 um up or
# down, because repair puts the repeaters of a net that crosses a macro on the
# macro, and the legalizer's default reach of 500 sites does not get one out
# of the 640 um notch
if { [info commands detailed_placement_stock] == "" } {
  rename detailed_placement detailed_placement_stock
  proc detailed_placement { args } {
    detailed_placement_stock -max_displacement $::env(LEGALIZE_MAX_DISPLACEMENT) {*}$args
  }
}
