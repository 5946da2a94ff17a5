# pad order on each side, in the direction of its I/O row (south and north
# from west to east, east and west from south to north); vdd, vss, iovdd and
# iovss take the next supply pad of that kind, analog the next analog pad in
# the order of its front-end pin
set ::pad_order(IO_SOUTH) {
  iovdd out_data[0] out_data[1] out_data[2] iovss out_data[3] out_data[4] out_data[5]
  vdd out_data[6] out_data[7] out_data[8] iovdd out_data[9] out_data[10] out_data[11]
  vss out_data[12] out_data[13] out_data[14] iovss out_data[15] iovdd out_fwd_clk
}
set ::pad_order(IO_EAST) {
  out_valid iovss out_data[16] out_data[17] out_data[18] iovdd out_data[19] out_data[20]
  out_data[21] vss out_data[22] out_data[23] out_data[24] iovss out_data[25] out_data[26]
  out_data[27] vdd out_data[28] out_data[29] out_data[30] iovdd out_data[31] iovss
}
set ::pad_order(IO_NORTH) {
  analog analog analog analog analog analog
  vss vdd spi_cs_n spi_sck vss spi_mosi spi_miso vdd irq vss vdd out_clk
}
set ::pad_order(IO_WEST) {
  vss fsync[3] fsync[2] vdd fsync[1] fsync[0] scan_en test_mode vss rst_n vdd ref_clk
  analog analog analog analog analog analog
}
