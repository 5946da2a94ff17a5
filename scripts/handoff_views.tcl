# usage: VIEW=lef|lib|netlist DB=6_final.odb OUTPUT=FILE openroad -no_init -exit scripts/handoff_views.tcl
# a timing model also takes CORNER, LIBERTY (one corner's files), SPEF and SDC
set view $::env(VIEW)
set output $::env(OUTPUT)
file delete $output

if { $view == "lib" } {
  foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
  }
}
read_db $::env(DB)

# abstract
if { $view == "lef" } {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# every instance, fill and physical cells too, with the supplies
if { $view == "netlist" } {
  write_verilog -include_pwr_gnd $output
  exit
}

# timing model
read_spef $::env(SPEF)

# sign-off holds scan_en low in func, and the flow's switch would free it
unset -nocomplain ::env(LAYOUT_FLOW)
set ::clock_tree_built 1

# write_timing_model counts a port's driving cell into every arc from that
# port (0.3 ns on out_clk at the slow corner), and the reader adds its own
# driver, so the SDC is read with set_driving_cell disabled
rename set_driving_cell board_set_driving_cell
proc set_driving_cell { args } { }
source $::env(SDC)
rename set_driving_cell {}
rename board_set_driving_cell set_driving_cell

# a generated clock on an output port gives that port arcs related to itself,
# so out_fwd_clk is removed and its arcs refer to out_clk, with equal delays
delete_generated_clock [get_clocks out_fwd_clk]

write_timing_model -library_name mookaite_chip_$::env(CORNER) -cell_name mookaite_chip $output
