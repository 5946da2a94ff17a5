# Hold endpoints for the routed repair stage, at the fast corner alone.
# usage: ECO_DB=5_3_fillcell.odb ECO_SPEF_DIR=folder ECO_HOLD_LIST=file
#        openroad -no_init -threads N -exit flow/eco_hold.tcl
# The fast corner gets a session of its own, since with the slow corner loaded
# too the forwarded clock's latency mixes the corners (R13). The constraints
# are read as the layout flow reads them, with scan_en free, so that the scan
# inputs' paths of shift mode are timed as well. Every register or macro input
# whose hold slack on the flow's extraction is below ECO_HOLD_MARGIN (ns,
# default 0.03) is written to ECO_HOLD_LIST with its slack, for
# flow/eco_repair.tcl to pad.
set root [file dirname [file dirname [file normalize [info script]]]]
if { ![info exists ::env(ECO_HOLD_MARGIN)] } {
  set ::env(ECO_HOLD_MARGIN) 0.03
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach file [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                   $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                   $root/views/coax_frontend_fast.lib] {
  read_liberty $file
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
set ::env(LAYOUT_FLOW) 1
read_sdc $root/constraints/func.sdc
read_spef $::env(ECO_SPEF_DIR)/fast.spef
set out [open $::env(ECO_HOLD_LIST) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [expr { $::env(ECO_HOLD_MARGIN) * 1e-9 }]] {
  set pin [$path pin]
  if { [get_ports -quiet [get_full_name $pin]] != "" } {
    continue
  }
  puts $out [format "%s %.4f" [get_full_name $pin] [expr { [$path slack] * 1e9 }]]
  incr count
}
close $out
puts [format "eco hold fast: %d endpoints under %.3f ns, worst %.3f ns" $count $::env(ECO_HOLD_MARGIN) [worst_slack -min]]
