# usage: TRIM_DB=4_cts.odb TRIM_OUTPUT=trimmed.odb openroad -no_init -exit flow/clock_trim.tcl
# The word clock's leaves padded once more, on the clock report's own estimate.
#
# The tree stage pads its leaves on the estimate of its own session, which
# routes only the changed nets again after each step, and the later steps of
# that session (the output clock's padding, hold buffers, legalization) change
# the congestion that the route sees. A net that crosses an SRAM row is then
# routed differently: in R104 the net below link 1's RAM clock gate carried
# 122 fF of wire in one such route and 50 fF in another, and a register that
# the stage had seen within its 0.2 ns of the latest came 0.395 ns ahead of it
# on the clock report's fresh route, which the routed tree then followed
# (1.756 ns against 2.165 ns). So the finished tree stage is read again in a
# session of its own, with a fresh route as the clock report makes it, and
# its early leaves and registers get the same padding as in the tree stage.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/chip_timing.tcl
foreach library [corner_libraries $root slow] {
  read_liberty $library
}
read_db $::env(TRIM_DB)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

# tree-stage settings, as the flow's configuration gives them
foreach {name value} {TAP_PAD_BUFFER sg13g2_buf_2 TAP_PAD_DELAY 0.11 LEAF_PAD_PIN_BUFFER sg13g2_buf_1
                      WORD_CLK_LEAF_SKEW 0.20 ECO_MAX_DISPLACEMENT {100 50}} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $value
  }
}

# pad cells are numbered on from the tree stage's last one
set ::clock_pad_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_pad_([0-9]+)$} [$inst getName] -> number] } {
    set ::clock_pad_count [expr { max($::clock_pad_count, $number) }]
  }
}
set first_pad $::clock_pad_count

source $root/flow/clock_pads.tcl
source $root/flow/clock_estimate.tcl
source $root/flow/eco_route.tcl
set placed [eco_snapshot]
estimate_clock_parasitics
source $root/flow/clock_leaf_balance.tcl

set changed [eco_legalize $placed]
utl::info FLW 1261 [format "word_clk trim: %d pad cells from %s_pad_%d on, %d cells legalized" \
  [expr { $::clock_pad_count - $first_pad }] word_clk_leaf [expr { $first_pad + 1 }] [llength $changed]]
write_db $::env(TRIM_OUTPUT)
