# usage: ECO_DB=edit.odb ECO_ADDED=added.txt ECO_SPEF_DIR=folder ECO_HOLD_LIST=file
#        ECO_OUTPUT=5_route.odb openroad -no_init -threads N -exit eco/repair.tcl
# Setup, hold, load and slew repair after the functional edit, on the flow's
# extraction of the edited database, over every endpoint and net. Cells of
# the start database are held: only the edit's cells are sized, and new
# buffers go in front of the endpoints that need them.
set root [file dirname [file dirname [file normalize [info script]]]]
set output [file normalize $::env(ECO_OUTPUT)]
set output_dir [file dirname $output]
set start [clock seconds]

# slow corner only, as in the routed repair stage: with the fast one loaded
# too, out_fwd_clk's latency mixes the corners
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach file [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                   $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $root/views/coax_frontend_slow.lib] {
  read_liberty $file
}

# the edit's cells, which eco/apply.tcl listed; every other cell is held
set edit_cells {}
set file [open $::env(ECO_ADDED)]
while { [gets $file name] >= 0 } {
  dict set edit_cells $name 1
}
close $file

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
source $root/flow/layer_rc.tcl
read_spef $::env(ECO_SPEF_DIR)/slow.spef
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc summary { label } {
  puts [format "eco repair %s slow: setup %.3f ns (%d endpoints below 0), %d slew, %d capacitance violations" $label \
    [worst_slack -max] [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
summary before

source $root/flow/eco_route.tcl
set placed [eco_open]

# setup, by sizing the edit's cells alone
set held 0
foreach inst [$block getInsts] {
  if { ![dict exists $edit_cells [$inst getName]] } {
    $inst setDoNotTouch 1
    incr held
  }
}
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.05 -repair_tns 100 -verbose
foreach inst [$block getInsts] {
  if { ![dict exists $edit_cells [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}

# hold at the fast corner: sg13g2_buf_1 cells, about 0.04 ns each there, in
# front of each endpoint that eco/hold listed, where its setup slack leaves
# room for them (0.15 ns each at the slow corner, and 0.2 ns more)
set hold_list [open $::env(ECO_HOLD_LIST)]
set hold_count 0
while { [gets $hold_list line] >= 0 } {
  lassign $line name slack
  set pin [get_pins $name]
  set buffers [expr { max(1, int(ceil((0.03 - $slack) / 0.04))) }]
  set setup [get_property $pin slack_max]
  if { $setup < $buffers * 0.15 + 0.2 } {
    utl::warn FLW 1120 [format "eco: %s misses hold by %.3f ns at the fast corner, but its %.3f ns of setup leaves no room for %d buffers" $name $slack $setup $buffers]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set units [$block getDbUnitsPerMicron]
  for { set i 0 } { $i < $buffers } { incr i } {
    incr hold_count
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -buffer_name eco_bcd_hold_$hold_count -net_name eco_bcd_hold_${hold_count}_net
  }
  puts [format "eco repair: %d sg13g2_buf_1 in front of %s (hold %.3f ns fast, setup %.3f ns slow)" $buffers $name $slack $setup]
}
close $hold_list

# load and slew
source $root/flow/eco_split.tcl
eco_split_nets

set changed [eco_legalize $placed]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $edit_cells $name] && [dict exists $placed $name] && [lrange [dict get $placed $name] 1 2] ne [$inst getLocation] } {
    incr moved
  }
}
if { $moved } {
  utl::error FLW 1121 "eco repair: legalization moved $moved start cells"
}
puts "eco repair: [llength $changed] cells new or resized, $hold_count hold buffers"
eco_route $placed {} $output_dir repair
write_db $output
write_sdc [file rootname $output].sdc
puts "eco repair: wrote $output after [expr { [clock seconds] - $start }] s"
