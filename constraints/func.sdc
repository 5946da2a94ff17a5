# test controls
# test_mode and scan_en are tied low on the board in functional operation
set_case_analysis 0 [get_ports test_mode]
# the layout flow leaves scan_en free, so that its hold repair also sees the
# scan inputs' paths that shift mode uses; sign-off holds it low
set layout_flow [expr {[info exists ::env(LAYOUT_FLOW)] && $::env(LAYOUT_FLOW)}]
if {!$layout_flow} {
  set_case_analysis 0 [get_ports scan_en]
}

# word clock
# word_clk starts at the front end's output pin, from which its Liberty launches the samples and checks the DAC codes
create_clock -name word_clk -period 8.695 [get_pins u_frontend/word_clk]

# output clock and forwarded clock
create_clock -name out_clk -period 10.0 [get_ports out_clk]
create_generated_clock -name out_fwd_clk -source [get_ports out_clk] -divide_by 1 [get_ports out_fwd_clk]

# spi clock
create_clock -name spi_clk -period 100.0 [get_ports spi_sck]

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

# output bus
set_output_delay -clock out_fwd_clk -max 4.5 [get_ports {out_data* out_valid}]
set_output_delay -clock out_fwd_clk -min -1.0 [get_ports {out_data* out_valid}]
# once the tree is built, the flow times the forwarded clock's latency from
# one corner against the data of the other, with both corners loaded, and
# then buffers the bus; the bus is balanced by hand and judged one corner at
# a time by sign-off
if {$layout_flow && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set_false_path -to [get_ports {out_data* out_valid}]
}

# spi
# the spi_cs_n delay also times the release of the frame clear as a recovery check against spi_sck
set_input_delay -clock spi_clk -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_clk -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# asynchronous inputs
# rst_n and fsync have no clock outside and reach only synchronizers, so one word_clk period bounds their skew
set_max_delay -ignore_clock_latency -from [get_ports {rst_n fsync*}] 8.695
# a synchronizer's first stage may go metastable, so a hold check on these inputs means nothing
set_false_path -hold -from [get_ports {rst_n fsync*}]

# interrupt
# irq has no clock outside, so it is bounded to one word_clk period from its register
set_max_delay -ignore_clock_latency -to [get_ports irq] 8.695
# the host samples irq asynchronously and needs no hold
set_false_path -hold -to [get_ports irq]

# word_clk and out_clk crossings
# pointers cross in Gray code and the ring-reset handshake as levels, each through a two-stage synchronizer, so one word_clk period (the shorter) keeps every bit of a pointer within one cycle of either side
set_max_delay -ignore_clock_latency -from [get_clocks word_clk] -to [get_clocks out_clk] 8.695
set_max_delay -ignore_clock_latency -from [get_clocks out_clk] -to [get_clocks word_clk] 8.695
# the two clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks word_clk] -to [get_clocks out_clk]
set_false_path -hold -from [get_clocks out_clk] -to [get_clocks word_clk]

# spi_clk and word_clk crossings
# request and acknowledge toggles cross through synchronizers with their fields held stable, and the frame clear is released only while spi_cs_n is high, so one word_clk period bounds each
set_max_delay -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks word_clk] 8.695
set_max_delay -ignore_clock_latency -from [get_clocks word_clk] -to [get_clocks spi_clk] 8.695
# spi_cs_n settles 40 ns after an spi_sck edge and must reach its word_clk synchronizer within one word_clk period after that
set_max_delay -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks word_clk] 48.695
# the two clocks are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks word_clk]
set_false_path -hold -from [get_clocks word_clk] -to [get_clocks spi_clk]
