# repair puts the repeaters of a net that crosses a macro on the macro, and
# the legalizer's default reach of 500 sites does not get one out of the
# 640 um notch, so its reach is widened for this stage
rename detailed_placement detailed_placement_default
proc detailed_placement { args } {
  detailed_placement_default -max_displacement $::env(ROUTE_MAX_DISPLACEMENT) {*}$args
}
