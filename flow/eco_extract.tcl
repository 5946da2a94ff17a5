# usage: ECO_DB=routed.odb ECO_SPEF_DIR=folder openroad -no_init -threads 4 -exit flow/eco_extract.tcl
# extract_parasitics drops the router's patches from the block in memory, so
# a session must write its database before it sources this file
if { [ord::get_db_block] == "NULL" } {
  read_db $::env(ECO_DB)
}
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules"}]
file mkdir $::env(ECO_SPEF_DIR)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# the rules hold nominal RC only; sign-off's slow corner takes 1.12 times the
# capacitance, its typical corner the nominal values and its fast corner 0.88
# times, with the same resistance.
# adjust_rc scales the extracted values each time, not the last adjusted ones
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $::env(ECO_SPEF_DIR)/$corner.spef
}
