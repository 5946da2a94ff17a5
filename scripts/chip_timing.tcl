# libraries of one corner
proc corner_libraries { root corner } {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set libraries(slow) [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                            $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                            $root/views/coax_frontend_slow.lib]
  set libraries(fast) [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                            $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
                            $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                            $root/views/coax_frontend_fast.lib]
  return $libraries($corner)
}

# output bus against the forwarded clock, at the pads' outside pins

proc outside_pin { port } {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return $iterm
    }
  }
}

proc pad_pin { port } {
  return [get_pins [[[outside_pin $port] getInst] getName]/pad]
}

# the register that drives a bus pad through buffers only, or "" without a driver
proc bus_register { port } {
  set net [[[[outside_pin $port] getInst] findITerm c2p] getNet]
  while { 1 } {
    set driver ""
    foreach core_pin [$net getITerms] {
      if { [$core_pin isOutputSignal] } {
        set driver [$core_pin getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# lag of each data edge behind the forwarded clock's rising edge
proc bus_lags { port forward } {
  set pin [pad_pin $port]
  return [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    expr { [get_property $pin $property] - $forward }
  }]
}
