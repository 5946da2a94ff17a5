# test controls
# test_mode puts scan_clk on every clock root and rst_n on every reset, and scan_en low lets each scan flop capture its D input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the tester holds spi_cs_n low through scan test, which keeps its synchronizer in the word_clk domain still
set_case_analysis 0 [get_ports spi_cs_n]

# word clock
# the front end keeps running in test mode and still launches samples and checks DAC codes from its own word_clk pin
create_clock -name word_clk -period 8.695 [get_pins u_frontend/word_clk]

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports out_clk]
create_generated_clock -name out_fwd_clk -source [get_ports out_clk] -divide_by 1 [get_ports out_fwd_clk]

# front end reference
create_clock -name ref_clk -period 17.391 [get_ports ref_clk]

# every clock
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the kit gives the analog pad one fixed arc at every corner, which makes it a typical-only view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {out_clk spi_sck ref_clk spi_cs_n spi_mosi rst_n fsync* test_mode scan_en}]
set_load 5.0 [get_ports {out_data* out_valid out_fwd_clk spi_miso irq}]

# tester inputs, scan inputs on fsync
set_input_delay -clock scan_clk -max 10.0 [get_ports fsync*]
set_input_delay -clock scan_clk -min 0.0 [get_ports fsync*]
# the tester forces spi_mosi after a load and holds it through the capture
# edge and the next load, so it is bounded to one scan_clk period like rst_n
set_max_delay -ignore_clock_latency -from [get_ports spi_mosi] 40.0
set_false_path -hold -from [get_ports spi_mosi]

# tester outputs, scan outputs on out_data[3:0]
set_output_delay -clock scan_clk -max 10.0 [get_ports {out_data[0] out_data[1] out_data[2] out_data[3]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {out_data[0] out_data[1] out_data[2] out_data[3]}]
# the other outputs carry no scan data, and the tester strobes them only once
# the capture edge has passed, so each is bounded to one scan_clk period from its register
set quiet_outputs {out_valid spi_miso irq}
for {set bit 4} {$bit < 32} {incr bit} {
  lappend quiet_outputs "out_data\[$bit\]"
}
set_max_delay -ignore_clock_latency -to [get_ports $quiet_outputs] 40.0
set_false_path -hold -to [get_ports $quiet_outputs]

# reset
# rst_n stays high through capture and reaches every register directly, so one scan_clk period bounds its release
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 40.0
# rst_n is asynchronous to scan_clk, so a removal check against it means nothing
set_false_path -hold -from [get_ports rst_n]

# word_clk and scan_clk crossings
# only front-end pins meet both clocks, and the pattern generator sees the front end as a black box whose outputs are unknown, so they keep the one word_clk period that the functional mode already meets
set_max_delay -ignore_clock_latency -from [get_clocks word_clk] -to [get_clocks scan_clk] 8.695
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks word_clk] 8.695
# the two clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks word_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks word_clk]

# capture masks
# each synchronizer's first stage is fed from another clock root or from a
# pin, and the roots' trees are balanced only within each root, so in capture
# it may take the new value. The pattern generator masks these flops, listed
# by instance and first-stage width, so their D hold checks are removed.
set capture_masks {
  {u_core.u_fsync_sync 4}
  {u_core.u_link*.u_line_writer.u_read_sync 11}
  {u_core.u_output_arbiter.reader*.u_line_reader.u_commit_sync 11}
  {u_core.u_output_arbiter.u_hold_sync 4}
  {u_core.u_output_arbiter.u_output_reset_sync 1}
  {u_core.u_ring_reset*.u_acknowledge_sync 1}
  {u_core.u_register_file.u_request_sync 1}
  {u_core.u_register_file.u_cs_n_sync 1}
  {u_core.u_spi_slave.u_acknowledge_sync 1}
}
set capture_mask_pins {}
foreach mask $capture_masks {
  lassign $mask instance width
  set stages 0
  foreach cell [get_cells -quiet $instance.stages*] {
    if {[regexp {\.stages\[([0-9]+)\]} [get_full_name $cell] -> bit] && $bit < $width} {
      lappend capture_mask_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
      incr stages
    }
  }
  if {$stages < $width} {
    error "capture mask $instance matches $stages first-stage flops, fewer than its width of $width"
  }
}
# the capture timing script sets CAPTURE_UNMASKED to keep the masked flops'
# D hold checks and list every miss
if {![info exists ::env(CAPTURE_UNMASKED)] || !$::env(CAPTURE_UNMASKED)} {
  # masked values are never compared, so their D hold checks go
  set_false_path -hold -to $capture_mask_pins
}
