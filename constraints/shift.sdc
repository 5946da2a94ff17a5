# test controls
# test_mode puts scan_clk on every clock root and rst_n on every reset, and scan_en selects the scan inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the tester holds spi_cs_n low through shift, which keeps its synchronizer in the word_clk domain still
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
# spi_mosi reaches only the SPI shift register's D input, which shift mode
# does not capture, so it is bounded to one scan_clk period like rst_n
set_max_delay -ignore_clock_latency -from [get_ports spi_mosi] 40.0
set_false_path -hold -from [get_ports spi_mosi]

# with scan_en high every scan flop's multiplexer passes SCD, so no D input is
# captured in this mode, while the kit's Liberty checks D without a condition
# on SCE; D's hold checks would otherwise compare the three roots' trees,
# which only the functional clocks have to balance
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == D"]

# tester outputs, scan outputs on out_data[3:0]
set_output_delay -clock scan_clk -max 10.0 [get_ports {out_data[0] out_data[1] out_data[2] out_data[3]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {out_data[0] out_data[1] out_data[2] out_data[3]}]
# the other outputs carry no scan data, and the tester strobes them only after
# a capture, so each is bounded to one scan_clk period from its register
set quiet_outputs {out_valid spi_miso irq}
for {set bit 4} {$bit < 32} {incr bit} {
  lappend quiet_outputs "out_data\[$bit\]"
}
set_max_delay -ignore_clock_latency -to [get_ports $quiet_outputs] 40.0
set_false_path -hold -to [get_ports $quiet_outputs]

# reset
# rst_n stays high through shift and reaches every register directly, so one scan_clk period bounds its release
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 40.0
# rst_n is asynchronous to scan_clk, so a removal check against it means nothing
set_false_path -hold -from [get_ports rst_n]

# word_clk and scan_clk crossings
# only front-end pins meet both clocks, and their values mean nothing while shifting, so they keep the one word_clk period that the functional mode already meets
set_max_delay -ignore_clock_latency -from [get_clocks word_clk] -to [get_clocks scan_clk] 8.695
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks word_clk] 8.695
# the two clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks word_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks word_clk]
